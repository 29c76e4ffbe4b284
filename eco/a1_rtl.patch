diff -ru a/rtl/ifmux.sv b/rtl/ifmux.sv
--- a/rtl/ifmux.sv
+++ b/rtl/ifmux.sv
@@ -101,12 +101,10 @@
   logic [2:0]       v_pair;
   logic [11:0]      dac_sample0;
   logic [11:0]      dac_sample1;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *)
   logic             dac_sat0;
   (* keep *)
   logic             dac_sat1;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic             access;
   logic             access_we;
@@ -448,6 +446,8 @@
     .alarm_raised      (alarm_raised),
     .tx_frame_error    (tx_frame_error),
     .rx_saturated      (rx_saturated),
+    .dac_sat0          (dac_sat0),
+    .dac_sat1          (dac_sat1),
     .gain              (gain),
     .slope             (slope),
     .lo_re             (lo_re),
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -20,6 +20,8 @@
   input  logic [3:0]       alarm_raised,
   input  logic [3:0]       tx_frame_error,
   input  logic [3:0]       rx_saturated,
+  input  logic             dac_sat0,
+  input  logic             dac_sat1,
   input  logic [3:0][15:0] gain,
   input  logic [3:0][15:0] slope,
   input  logic [3:0][15:0] lo_re,
@@ -98,6 +100,7 @@
   logic [31:0] scratch;
   logic [11:0] sticky;
   logic [11:0] sticky_events;
+  logic        tx_clip;
   (* keep *)
   logic        sticky_we;
   (* keep *)
@@ -170,10 +173,13 @@
   assign sticky_events = {rx_saturated, tx_frame_error, alarm_raised};
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+    if (!rst_n) begin
       sticky <= 12'd0;
-    else
+      tx_clip <= 1'b0;
+    end else begin
       sticky <= (sticky & ~(wdata[11:0] & {12{sticky_we}})) | sticky_events;
+      tx_clip <= (tx_clip & ~(wdata[31] & sticky_we)) | dac_sat0 | dac_sat1;
+    end
   end
 
   // return carrier registers
@@ -350,8 +356,8 @@
     end
   end
 
-  // bit 31 of the sticky word is reserved and reads 0
+  // sticky word, with the clip flag in bit 31
   assign sticky_rd_sel = addr == STICKY_ADDR;
-  assign rdata_next = global_rdata | rx_rdata | tx_rdata | {20'd0, sticky & {12{sticky_rd_sel}}};
+  assign rdata_next = global_rdata | rx_rdata | tx_rdata | {tx_clip & sticky_rd_sel, 19'd0, sticky & {12{sticky_rd_sel}}};
 
 endmodule
diff -ru a/rtl/rx_carrier.sv b/rtl/rx_carrier.sv
--- a/rtl/rx_carrier.sv
+++ b/rtl/rx_carrier.sv
@@ -71,7 +71,7 @@
       freeze_gs_net <= 4'hf;
       freeze_lo_net <= 4'hf;
     end else begin
-      freeze_gs_net <= freeze_gs;
+      freeze_gs_net <= freeze_gs | rx_alarm;
       freeze_lo_net <= freeze_lo;
     end
   end
