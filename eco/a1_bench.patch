--- a/tb/ifmux_model_pkg.sv
+++ b/tb/ifmux_model_pkg.sv
@@ -1,5 +1,12 @@
 package ifmux_model_pkg;
 
+  // stepping under test
+`ifdef IFMUX_A1
+  localparam bit STEPPING_A1 = 1;
+`else
+  localparam bit STEPPING_A1 = 0;
+`endif
+
   // register map
   localparam int ADDR_ID          = 10'h000;
   localparam int ADDR_CONTROL     = 10'h001;
@@ -288,6 +295,7 @@
     // results of the last steps
     bit [31:0] rx_out [4];
     int dac [16];
+    bit dac_clip [16];
     bit ambiguous_stimulus;
 
     function new(int taps);
@@ -359,7 +367,10 @@
         fill_vague[l] = 0;
         line_hash[l] = 0;
       end
-      for (int s = 0; s < 16; s++) dac[s] = 0;
+      for (int s = 0; s < 16; s++) begin
+        dac[s] = 0;
+        dac_clip[s] = 0;
+      end
       rx_index = 0;
       tx_index = 0;
       ambiguous_stimulus = 0;
@@ -410,6 +421,7 @@
 
     function bit same_state(ifmux_model other);
       if (applied != other.applied || rx_out != other.rx_out || dac != other.dac) return 0;
+      if (dac_clip != other.dac_clip) return 0;
       if (rx_index != other.rx_index || tx_index != other.tx_index) return 0;
       if (pilot_len != other.pilot_len) return 0;
       if (rx_bin != other.rx_bin || freeze_lo != other.freeze_lo || freeze_gs != other.freeze_gs) return 0;
@@ -700,7 +712,8 @@
           if (apply_now && dump) ambiguous_stimulus = 1;
 
           if (apply_now) begin
-            if (!freeze_gs[c]) begin
+            // in A1 the alarm of the last dump holds both loops too
+            if (!freeze_gs[c] && !(STEPPING_A1 && alarm[c])) begin
               g[c] = g_new[c];
               k[c] = k_new[c];
             end
@@ -806,6 +819,7 @@
         for (int kk = 0; kk < taps; kk++)
           if (q - kk >= 0) sum += longint'(coeff[s + 16 * kk]) * v_history[(q - kk) % 8][s];
         dac[s] = int'(sat(rnd(sum, 14), 12));
+        dac_clip[s] = clips(rnd(sum, 14), 12);
       end
       take_tx_snapshot(q);
       tx_index++;
--- a/tb/ifmux_tb.sv
+++ b/tb/ifmux_tb.sv
@@ -136,6 +136,34 @@
   bit judge_register_port = 0;
   int taps = 0;
 
+  // cclk edges, so that an access can be placed in the cycle in which it is performed
+  localparam int EDGE_HISTORY = 64;
+  realtime edge_time [EDGE_HISTORY];
+  longint edge_cycle [EDGE_HISTORY];
+  int edge_timeline [EDGE_HISTORY];
+  realtime last_rclk_rise = 0;
+  longint last_access_cycle = -1;
+
+  // The A1 clip flag is followed cycle by cycle from the clips that the model puts on the pins, because a
+  // clearing write that meets a clip must be placed to the cycle. dac_sat is registered with y, one cycle
+  // ahead of the DAC output register. Each state is a set of values: bit 0 may be 0, bit 1 may be 1.
+  typedef struct {
+    longint first;
+    longint last;
+    bit sure;
+  } clear_t;
+  localparam int CLIP_HISTORY = 256;
+  localparam int CLIP_LAG = 40;
+  bit [1:0] clip_seen [CLIP_HISTORY];
+  longint clip_seen_cycle [CLIP_HISTORY];
+  clear_t clip_clears [$];
+  bit [1:0] clip_state = 2'b01;
+  longint clip_state_cycle = 0;
+  bit clip_unsure = 0;
+  longint last_clip_cycle = -1;
+  int clip_cycles = 0;
+  bit [1:0] clip_lanes = 0;
+
   ifmux_regs regs;
   // the return and transmit halves never meet, so each keeps its own candidates
   ifmux_model cands [$];
@@ -179,6 +207,8 @@
   } tone_t;
   tone_t tones [$];
   real group_level [8] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};
+  real level_next [8];
+  longint level_switch_block [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
   int adc_noise = 0;
   int adc_mode = 0;
   longint adc_start_sample = 0;
@@ -194,6 +224,7 @@
   localparam int TX_EXTREME = 3;
   localparam int TX_MARKER = 4;
   localparam int TX_SPARSE = 5;
+  localparam int TX_PULSE = 6;
   int tx_mode [4] = '{0, 0, 0, 0};
   int tx_amp [4] = '{4000, 4000, 4000, 4000};
   int tx_const_i [4] = '{0, 0, 0, 0};
@@ -235,9 +266,11 @@
       ADC_RANDOM: return ((hash32(n) & 1) != 0) ? 2047 - (hash32(n + 7) & 3) : -2048 + (hash32(n + 7) & 3);
       default: ;
     endcase
-    foreach (tones[t])
-      sum += tones[t].amp * group_level[tones[t].group] *
-             $cos(2.0 * 3.14159265358979323846 * tones[t].freq * n + tones[t].phase);
+    foreach (tones[t]) begin
+      int g = tones[t].group;
+      real level = (level_switch_block[g] >= 0 && n >= 16 * level_switch_block[g]) ? level_next[g] : group_level[g];
+      sum += tones[t].amp * level * $cos(2.0 * 3.14159265358979323846 * tones[t].freq * n + tones[t].phase);
+    end
     value = int'(sum);
     if (adc_noise > 0) value += (hash32(n ^ 64'h5A5A) % (adc_noise + 1));
     if (value > 2047) value = 2047;
@@ -245,6 +278,13 @@
     return value;
   endfunction
 
+  // a level that takes effect from a given return block, so that it can fall on a window boundary
+  function automatic void schedule_level(int group, real level, longint block);
+    if (level_switch_block[group] >= 0) group_level[group] = level_next[group];
+    level_next[group] = level;
+    level_switch_block[group] = block;
+  endfunction
+
   function automatic void add_tone(real freq, real amp, real phase, int group);
     tone_t t;
     t.freq = freq;
@@ -282,6 +322,11 @@
         q = valid ? 0 : q;
       end
       TX_SPARSE: valid = (h2 & 3) != 0;
+      TX_PULSE: begin
+        valid = m == tx_marker_block[c];
+        i = valid ? tx_const_i[c] : i;
+        q = valid ? tx_const_q[c] : q;
+      end
       default: ;
     endcase
   endfunction
@@ -447,6 +492,9 @@
     tx_cands.push_back(t);
     changes.delete();
     timeline_count++;
+    clip_state = 2'b01;
+    clip_state_cycle = 0;
+    clip_clears.delete();
   endfunction
 
   function automatic void converter_reset_asserted();
@@ -506,6 +554,9 @@
     end else begin
       drive_idle();
     end
+    edge_time[abs_cycle % EDGE_HISTORY] = $realtime;
+    edge_cycle[abs_cycle % EDGE_HISTORY] = running ? cycle : -1;
+    edge_timeline[abs_cycle % EDGE_HISTORY] = timeline_count;
   end
 
   // pins against the candidates
@@ -586,6 +637,75 @@
       tx_latency_seen.push_back(int'(cycle - tx_probe_origin));
       tx_probe = 0;
     end
+    note_clip();
+  endfunction
+
+  // clips of the pair on the pins in this cycle
+  function automatic void note_clip();
+    int h = int'(cycle % CLIP_HISTORY);
+    int j = int'((cycle + 4) % 8);
+    bit [1:0] seen = 0;
+    bit [1:0] lanes = 0;
+    if (cycle < 28) seen = 2'b01;
+    else
+      foreach (tx_cands[n]) begin
+        bit [1:0] pair = {tx_cands[n].dac_clip[2 * j + 1], tx_cands[n].dac_clip[2 * j]};
+        seen[pair != 0] = 1;
+        lanes |= pair;
+      end
+    clip_seen[h] = seen;
+    clip_seen_cycle[h] = cycle;
+    if (seen == 2'b10) begin
+      last_clip_cycle = cycle;
+      clip_cycles++;
+      clip_lanes |= lanes;
+    end
+    if (STEPPING_A1 && cycle >= CLIP_LAG) void'(clip_flag_at(cycle - CLIP_LAG, 1));
+  endfunction
+
+  // values of the flag during a cycle of this timeline; commit moves the followed state up to it
+  function automatic bit [1:0] clip_flag_at(longint target, bit commit);
+    bit [1:0] state = clip_state;
+    if (target < clip_state_cycle) return 2'b11;
+    for (longint c = clip_state_cycle; c < target; c++) begin
+      int h = int'((c + 1) % CLIP_HISTORY);
+      bit [1:0] seen = (clip_seen_cycle[h] == c + 1) ? clip_seen[h] : 2'b11;
+      bit clear_sure = 0;
+      bit clear_maybe = 0;
+      bit [1:0] next = 0;
+      foreach (clip_clears[i])
+        if (c >= clip_clears[i].first && c <= clip_clears[i].last) begin
+          if (clip_clears[i].sure) clear_sure = 1;
+          else clear_maybe = 1;
+        end
+      // dac_sat of the sample on the pins in the next cycle sets the flag, and wins over a clear
+      if (seen[1]) next[1] = 1;
+      if (seen[0]) begin
+        if (clear_sure) next[0] = 1;
+        else next |= state | {1'b0, clear_maybe};
+      end
+      state = next;
+    end
+    if (commit) begin
+      clip_state = state;
+      clip_state_cycle = target;
+      while (clip_clears.size() > 0 && clip_clears[0].last < target) void'(clip_clears.pop_front());
+    end
+    return state;
+  endfunction
+
+  // the cycle that ends at the third cclk edge after the acceptance edge, in which the access is performed
+  function automatic longint access_cycle(realtime accepted);
+    longint first = -1;
+    int h;
+    for (longint n = abs_cycle; n > abs_cycle - EDGE_HISTORY + 1 && n > 0; n--) begin
+      if (edge_time[n % EDGE_HISTORY] <= accepted + 0.0005) break;
+      first = n;
+    end
+    if (first < 0 || first + 2 > abs_cycle) return -1;
+    h = int'((first + 2) % EDGE_HISTORY);
+    if (edge_cycle[h] < 1 || edge_timeline[h] != timeline_count) return -1;
+    return edge_cycle[h] - 1;
   endfunction
 
   function automatic void check_quiet();
@@ -615,6 +735,7 @@
     else rclk_reset_edges = 0;
     if (!crst_n) crst_low_rclk_edges++;
     else crst_low_rclk_edges = 0;
+    last_rclk_rise = $realtime;
   end
 
   always @(negedge rclk) begin
@@ -654,10 +775,44 @@
     longint t_req;
     longint t_ack;
     int timeline;
+    realtime accepted;
   } access_t;
 
   longint host_timeout_cycles = 400;
 
+  // a write of one to STICKY bit 31
+  function automatic void follow_clip_clear(access_t a);
+    clear_t w;
+    if (a.crossed_reset) begin
+      clip_unsure = 1;
+      return;
+    end
+    w.first = a.completed ? access_cycle(a.accepted) : -1;
+    w.last = w.first;
+    w.sure = w.first >= 0;
+    if (!w.sure) begin
+      w.first = a.t_req;
+      w.last = cycle;
+    end
+    if (w.first < clip_state_cycle) begin
+      w.first = clip_state_cycle;
+      w.sure = 0;
+      clip_state[0] = 1;
+    end
+    if (w.sure) clip_unsure = 0;
+    clip_clears.push_back(w);
+  endfunction
+
+  // values that bit 31 of a STICKY read may return
+  function automatic bit [1:0] clip_read_value(access_t a);
+    longint at;
+    if (!STEPPING_A1) return 2'b01;
+    if (a.crossed_reset || clip_unsure) return 2'b11;
+    at = access_cycle(a.accepted);
+    if (at < 0) return 2'b11;
+    return clip_flag_at(at, 0);
+  endfunction
+
   // one access as the host sees it; cut short when the host's own domain is reset
   task automatic bus_access(inout access_t a);
     int waited = 0;
@@ -699,6 +854,7 @@
       if (reg_ack === 1) begin
         a.rdata = reg_rdata;
         a.completed = 1;
+        a.accepted = last_rclk_rise - 3 * 40.0;
         a.ack_in_reset = !crst_n;
         resets_at_ack = converter_resets;
         break;
@@ -709,6 +865,8 @@
     a.t_ack = running ? cycle : -1;
     if (timeline_count != timeline_start) a.crossed_reset = 1;
     a.timeline = timeline_count;
+    last_access_cycle = (a.completed && !a.crossed_reset) ? access_cycle(a.accepted) : -1;
+    if (STEPPING_A1 && a.we && a.addr == ADDR_STICKY && a.wdata[31]) follow_clip_clear(a);
     if (!a.completed) begin
       reg_req <= 0;
       host_waiting = 0;
@@ -756,6 +914,7 @@
     bit [31:0] value;
     longint t_req;
     longint t_ack;
+    bit [1:0] clip;
   } pending_read_t;
   pending_read_t pending_reads [$];
   int live_reads_checked = 0;
@@ -780,6 +939,10 @@
     end
     may_one = 0;
     may_zero = ~(rx_mask | tx_mask);
+    if (r.addr == ADDR_STICKY) begin
+      may_one[31] = r.clip[1];
+      may_zero[31] = r.clip[0];
+    end
     foreach (set[n]) begin
       for (longint m = m_lo; m <= m_hi; m++) begin
         bit [31:0] v;
@@ -863,6 +1026,7 @@
         r.value = a.rdata;
         r.t_req = -8;
         r.t_ack = -8;
+        r.clip = STEPPING_A1 ? 2'b11 : 2'b01;
         if (!live_read_matches(r, fresh, fresh, 0) && !live_read_matches(r, rx_cands, tx_cands, 1))
           fail($sformatf("read of %h across a converter reset returned %h", addr, a.rdata));
         return;
@@ -871,6 +1035,7 @@
       r.value = a.rdata;
       r.t_req = a.t_req;
       r.t_ack = a.t_ack;
+      r.clip = clip_read_value(a);
       pending_reads.push_back(r);
       return;
     end
@@ -1132,7 +1297,10 @@
     adc_mode = ADC_TONES;
     adc_noise = 0;
     adc_start_sample = 64'h7FFF_FFFF_FFFF_FFFF;
-    for (int g = 0; g < 8; g++) group_level[g] = 1.0;
+    for (int g = 0; g < 8; g++) begin
+      group_level[g] = 1.0;
+      level_switch_block[g] = -1;
+    end
     for (int c = 0; c < 4; c++) tx_mode[c] = TX_OFF;
   endfunction
 
@@ -1373,7 +1541,7 @@
 
   task automatic test_loops();
     int carrier_bin [4] = '{1, 3, 5, 7};
-    bit [31:0] pu, pl, d1, d2, d3, status, sticky, g_before, g_after, lo_a, lo_b, lo_frozen;
+    bit [31:0] pu, pl, d1, d2, d3, status, sticky, g_before, g_after, g_held, lo_a, lo_b, lo_frozen;
     longint target3, pm;
     power_up();
     silence();
@@ -1485,19 +1653,22 @@
     gain_settled(3, target3, 5);
     gain_settled(2, 15000, 6);
 
-    // 9 dB down: the alarm stays raised while the gain loop compensates
+    // 9 dB down: the alarm stays raised, and the gain loop compensates in A0 and holds in A1
     group_level[3] = 0.3548;
     group_level[7] = 0.3548;
     wait_frames(40);
     reg_read(ADDR_STICKY, sticky);
     if (!sticky[3]) fail("carrier 3 alarm did not rise on a 9 dB step");
+    if (STEPPING_A1) reg_read(rx_addr(3, GAIN), g_held);
     for (int n = 0; n < 6; n++) begin
       wait_frames(40);
       reg_read(ADDR_STATUS, status);
       if (!status[3]) fail("carrier 3 alarm follows the gain, not the pilot level");
+      if (STEPPING_A1) expect_register(rx_addr(3, GAIN), g_held);
     end
     reg_read(rx_addr(3, GAIN), g_after);
-    if (g_after < 2 * g_before) fail($sformatf("carrier 3 gain %0d did not follow a 9 dB step", g_after));
+    if (!STEPPING_A1 && g_after < 2 * g_before)
+      fail($sformatf("carrier 3 gain %0d did not follow a 9 dB step", g_after));
 
     // 9 dB up again: alarm clears and the loops settle where they were
     group_level[3] = 1.0;
@@ -2227,6 +2398,406 @@
     finish_test();
   endtask
 
+  // stepping A1, pilot-loss hold
+  function automatic longint next_window();
+    longint size = longint'(1) << 4;
+    return ((cycle / 8 + 2 + size - 1) / size) * size;
+  endfunction
+
+  task automatic wait_block(longint block);
+    do @(posedge cclk); while (!(running && cycle / 8 >= block));
+  endtask
+
+  // The slope loop dithers by one step of the pilot levels, (Pl - Pu) >>> kstep, about 20 at kstep 3 with
+  // these pilots, so two steps are allowed between dumps.
+  task automatic slope_steady(int c);
+    bit [31:0] k1, k2, pu, pl;
+    reg_read(rx_addr(c, SLOPE), k1);
+    wait_frames(16);
+    reg_read(rx_addr(c, SLOPE), k2);
+    reg_read(rx_addr(c, PILOT_UPPER), pu);
+    reg_read(rx_addr(c, PILOT_LOWER), pl);
+    $display("carrier %0d: k %0d then %0d, pilots %0d %0d", c, $signed(k1[15:0]), $signed(k2[15:0]), pu, pl);
+    if ($signed(k1[15:0]) - $signed(k2[15:0]) > 40 || $signed(k2[15:0]) - $signed(k1[15:0]) > 40)
+      fail($sformatf("carrier %0d slope loop still moving", c));
+    if (pu > pl + pl / 10 + 64 || pl > pu + pu / 10 + 64) fail($sformatf("carrier %0d pilots left unequal", c));
+  endtask
+
+  task automatic loop_values(int c, output bit [31:0] gain, output bit [31:0] slope);
+    reg_read(rx_addr(c, GAIN), gain);
+    reg_read(rx_addr(c, SLOPE), slope);
+  endtask
+
+  // Pilots muted for two windows and restored for two, on window boundaries. Muted windows raise the alarm
+  // and change nothing. A restored window starts while the analysis bank still holds TAPS - 1 muted blocks,
+  // so its pilots sum over at least 2^L - TAPS + 1 of its 2^L blocks and its power is at least
+  // ((2^L - TAPS + 1) / 2^L)^2 of the full one. No update can then ask for more than 2^L / (2^L - TAPS + 1)
+  // times the settled gain, 1.143 at L = 4 and TAPS = 3, and none for less. The settled gain itself is known
+  // to 2.5%, half the 5% to which the loop settles its level, which widens the band on both sides.
+  task automatic alternate_pilots(int c, longint start, int periods, bit [31:0] settled);
+    real upper_bound = 16.0 / (16 - (taps - 1)) * 1.025;
+    real lower_bound = 0.975;
+    bit [31:0] gain;
+    real lowest = 1.0e9;
+    real highest = 0.0;
+    for (int p = 0; p <= periods; p++) begin
+      longint first = start + 64 * p;
+      if (p < periods) schedule_level(c, 0.0, first);
+      wait_block(first + 4);
+      reg_read(rx_addr(c, GAIN), gain);
+      if (gain < lowest) lowest = gain;
+      if (gain > highest) highest = gain;
+      if (p == periods) break;
+      schedule_level(c, 1.0, first + 32);
+      wait_block(first + 52);
+      reg_read(rx_addr(c, GAIN), gain);
+      if (gain < lowest) lowest = gain;
+      if (gain > highest) highest = gain;
+    end
+    $display("carrier %0d: gain %0.0f to %0.0f over %0d mute and restore periods, settled %0d, band %0.3f to %0.3f",
+             c, lowest, highest, periods, settled, lower_bound, upper_bound);
+    if (lowest < lower_bound * settled || highest > upper_bound * settled)
+      fail($sformatf("carrier %0d gain left its band while the pilots were muted and restored", c));
+  endtask
+
+  // loops released on a target 1.44 times the pilot power, alarm at a fraction of it
+  task automatic release_loops(int c, int bin, int gain_step, int alarm_divider, output longint target);
+    bit [31:0] pu, pl;
+    longint pm;
+    reg_read(rx_addr(c, PILOT_UPPER), pu);
+    reg_read(rx_addr(c, PILOT_LOWER), pl);
+    pm = (longint'(pu) + pl) >> 1;
+    $display("carrier %0d pilot power %0d", c, pm);
+    if (pm < 2000) fail($sformatf("bench: carrier %0d pilots too weak for the hold test", c));
+    target = pm * 144 / 100;
+    reg_write(rx_addr(c, GAIN_TARGET), 32'(target));
+    reg_write(rx_addr(c, GAIN_LIMITS), {16'hFFFF, 16'd1000});
+    reg_write(rx_addr(c, LOOP_STEPS), {19'b0, 5'd3, 3'b0, 5'(gain_step)});
+    reg_write(rx_addr(c, SLOPE_LIMIT), 4000);
+    reg_write(rx_addr(c, ALARM_LEVEL), 32'(pm / alarm_divider));
+    rx_config(c, bin, 0, 0);
+  endtask
+
+  // Two carriers at a time, each of about 1,000 peak, so that the sum of the tones never reaches full scale
+  // at the converter. Clipped tones would move the pilot levels of every carrier.
+  task automatic test_pilot_hold();
+    int carrier_bin [4] = '{1, 3, 5, 7};
+    longint target [4];
+    bit [31:0] status, sticky, lo_a, lo_b, power_a, power_b;
+    bit [31:0] gain [4];
+    bit [31:0] slope [4];
+    bit [31:0] held_gain [4];
+    bit [31:0] held_slope [4];
+    longint start, restore;
+    power_up();
+    silence();
+    adc_start_sample = 0;
+    reg_write(ADDR_CONTROL, 0);
+    carrier_tones(0, carrier_bin[0], 450.0, 380.0, 120.0);
+    add_tone(carrier_bin[3] / 16.0 + 1.0 / 64.0, 500.0, 3.3, 3);
+    add_tone(carrier_bin[3] / 16.0 - 1.0 / 64.0, 420.0, 3.2, 7);
+    for (int c = 0; c < 4; c++) begin
+      reg_write(rx_addr(c, LO_STEP), 4);
+      rx_config(c, carrier_bin[c], 0, 1);
+    end
+    wait_frames(40);
+    release_loops(0, carrier_bin[0], 3, 4, target[0]);
+    release_loops(3, carrier_bin[3], 3, 4, target[3]);
+    wait_frames(200);
+    for (int c = 0; c < 4; c += 3) begin
+      gain_settled(c, target[c], 5);
+      slope_steady(c);
+      loop_values(c, gain[c], slope[c]);
+    end
+    reg_write(ADDR_STICKY, 32'hF);
+    reg_read(ADDR_STATUS, status);
+    if (status[3:0] !== 0) fail($sformatf("alarms %b with every pilot present", status[3:0]));
+
+    // carrier 0 muted, carrier 3 dropped under its alarm level with a tilt, both at a window boundary
+    start = next_window();
+    schedule_level(0, 0.0, start);
+    schedule_level(3, 0.3, start);
+    schedule_level(7, 0.15, start);
+    wait_block(start + 18);
+    reg_read(ADDR_STATUS, status);
+    if (status[3:0] !== 4'b1001) fail($sformatf("alarms %b after the pilots of carriers 0 and 3 fell", status[3:0]));
+    for (int c = 0; c < 4; c += 3) begin
+      loop_values(c, held_gain[c], held_slope[c]);
+      if (held_gain[c] > gain[c] + gain[c] / 40 || gain[c] > held_gain[c] + held_gain[c] / 40)
+        fail($sformatf("carrier %0d gain %0d moved from %0d when its pilots fell", c, held_gain[c], gain[c]));
+    end
+
+    // during the hold: a leakage step on carrier 0, host writes on carrier 3
+    reg_read(rx_addr(0, LO_LEAKAGE), lo_a);
+    schedule_level(4, 1.6, cycle / 8 + 2);
+    reg_write(rx_addr(3, GAIN), 5200);
+    reg_write(rx_addr(3, SLOPE), 32'hFED4);
+    held_gain[3] = 5200;
+    held_slope[3] = 32'hFED4;
+    for (int n = 0; n < 8; n++) begin
+      wait_frames(16);
+      reg_read(ADDR_STATUS, status);
+      if (status[3:0] !== 4'b1001)
+        fail($sformatf("alarms %b while carriers 0 and 3 have lost their pilots", status[3:0]));
+      for (int c = 0; c < 4; c += 3) begin
+        expect_register(rx_addr(c, GAIN), held_gain[c]);
+        expect_register(rx_addr(c, SLOPE), held_slope[c]);
+      end
+    end
+    reg_read(rx_addr(0, LO_LEAKAGE), lo_b);
+    $display("carrier 0: leakage estimate %0.1f before the step and %0.1f during the hold", lo_magnitude(lo_a),
+             lo_magnitude(lo_b));
+    if (lo_magnitude(lo_b) < 1.45 * lo_magnitude(lo_a) || lo_magnitude(lo_b) > 1.75 * lo_magnitude(lo_a))
+      fail("carrier 0 leakage estimate did not follow its step during the hold");
+
+    // pilots back: the first restored window clears the alarm and the loops settle again
+    restore = next_window();
+    schedule_level(0, 1.0, restore);
+    schedule_level(3, 1.0, restore);
+    schedule_level(7, 1.0, restore);
+    wait_block(restore + 18);
+    reg_read(ADDR_STATUS, status);
+    if (status[3:0] !== 0) fail($sformatf("alarms %b after the pilots returned", status[3:0]));
+    wait_frames(200);
+    for (int c = 0; c < 4; c += 3) begin
+      gain_settled(c, target[c], 5);
+      slope_steady(c);
+    end
+
+    // carriers 0 and 3 fall silent, carriers 1 and 2 take over
+    silence();
+    adc_start_sample = 0;
+    carrier_tones(1, carrier_bin[1], 480.0, 480.0, 80.0);
+    carrier_tones(2, carrier_bin[2], 450.0, 400.0, 100.0);
+    wait_frames(40);
+    release_loops(1, carrier_bin[1], 5, 4, target[1]);
+    release_loops(2, carrier_bin[2], 3, 16, target[2]);
+    wait_frames(200);
+    for (int c = 1; c < 3; c++) begin
+      gain_settled(c, target[c], 5);
+      slope_steady(c);
+      loop_values(c, gain[c], slope[c]);
+    end
+
+    // carrier 1 muted and restored in pairs of windows, carrier 2 down by 9 dB above its alarm level
+    start = next_window();
+    schedule_level(2, 0.3548, start);
+    schedule_level(6, 0.3548, start);
+    fork
+      alternate_pilots(1, start, 7, gain[1]);
+      begin
+        wait_block(start + 34);
+        reg_read(rx_addr(2, PILOT_UPPER), power_a);
+      end
+    join
+    gain_settled(2, target[2], 5);
+    reg_read(rx_addr(2, PILOT_UPPER), power_b);
+    reg_read(rx_addr(2, GAIN), held_gain[2]);
+
+    // carrier 2: its pilot power fell by 9 dB whatever its gain did, and the gain made up for it
+    $display("carrier 2: gain %0d before the 9 dB step and %0d after, upper pilot power %0d then %0d", gain[2],
+             held_gain[2], power_a, power_b);
+    if (held_gain[2] < 2.6 * gain[2] || held_gain[2] > 3.05 * gain[2])
+      fail("carrier 2 gain did not make up for the 9 dB step");
+    if (power_b > power_a + power_a / 10 + 16 || power_a > power_b + power_b / 10 + 16)
+      fail("carrier 2 pilot power changed with its gain");
+    reg_read(ADDR_STATUS, status);
+    if (status[2] !== 0) fail("carrier 2 alarm raised by a 9 dB step above its alarm level");
+    reg_read(ADDR_STICKY, sticky);
+    if (sticky[3:0] !== 4'b1011) fail($sformatf("alarm_raised %b, the test expects 1011", sticky[3:0]));
+    read_all_registers();
+    finish_test();
+  endtask
+
+  // stepping A1, transmit clip flag; in A0 the bit reads 0 throughout
+  // A sample on bin 4 drives only the even DAC samples when it is real and only the odd ones when it is
+  // imaginary. Its amplitude is chosen so that exactly one DAC sample clips, on the lane asked for.
+  function automatic int single_clip_sample(int lane, int gain);
+    ifmux_model m = tx_cands[0];
+    for (int s = 4096; s < 8192; s++) begin
+      longint a = sat(rnd(longint'(gain) * s, 12), 16);
+      int clipped = 0;
+      bit right_lane = 1;
+      for (int k = 0; k < taps; k++)
+        for (int n = 0; n < 16; n++) begin
+          longint v = (lane == 0) ? sat(rnd(a * m.cosine[(4 * n) % 16], 16), 16)
+                                  : sat(rnd(-a * m.sine[(4 * n) % 16], 16), 16);
+          if (clips(rnd(longint'(m.coeff[n + 16 * k]) * v, 14), 12)) begin
+            clipped++;
+            if (n % 2 != lane) right_lane = 0;
+          end
+        end
+      if (clipped == 1 && right_lane) return s;
+      if (clipped > 0) return -1;
+    end
+    return -1;
+  endfunction
+
+  localparam int PULSE_GAIN = 16384;
+
+  // one clipped DAC sample; returns the cycle in which it is on the pins
+  task automatic clip_pulse(int lane, int sample, longint block, output longint at);
+    clip_cycles = 0;
+    clip_lanes = 0;
+    tx_const_i[0] = (lane == 0) ? sample : 0;
+    tx_const_q[0] = (lane == 1) ? sample : 0;
+    tx_marker_block[0] = block;
+    tx_mode[0] = TX_PULSE;
+    wait_block(block + taps + 5);
+    tx_mode[0] = TX_OFF;
+    if (clip_cycles != 1 || clip_lanes != 2'(1 << lane))
+      fail($sformatf("bench: pulse on lane %0d clipped %0d cycles on lanes %b", lane, clip_cycles, clip_lanes));
+    at = last_clip_cycle;
+  endtask
+
+  task automatic expect_clip(bit value);
+    bit [31:0] sticky;
+    reg_read(ADDR_STICKY, sticky);
+    if (sticky[31] !== value) fail($sformatf("STICKY reads %h, the test expects bit 31 at %0d", sticky, value));
+  endtask
+
+  task automatic clip_traffic(bit on);
+    for (int c = 0; c < 4; c++) begin
+      reg_write(tx_addr(c, TX_GAIN), on ? 32'hFFFF : 32'h1000);
+      tx_config(c, on ? 1 + 2 * c : 0);
+      tx_mode[c] = on ? TX_EXTREME : TX_OFF;
+    end
+  endtask
+
+  task automatic test_clip();
+    int sample [2];
+    longint delay [2];
+    longint at;
+    bit met [3] = '{0, 0, 0};
+    bit met_read [2] = '{0, 0};
+    int seen_offsets [2][17];
+    bit set = STEPPING_A1;
+    power_up();
+    silence();
+    for (int lane = 0; lane < 2; lane++) begin
+      sample[lane] = single_clip_sample(lane, PULSE_GAIN);
+      if (sample[lane] < 0) fail($sformatf("bench: no sample clips exactly one DAC sample on lane %0d", lane));
+    end
+    $display("single clips from samples %0d (lane 0) and %0d (lane 1)", sample[0], sample[1]);
+    reg_write(tx_addr(0, TX_GAIN), PULSE_GAIN);
+    tx_config(0, 4);
+    expect_clip(0);
+
+    // each lane alone sets the flag, which only a write of one to STICKY bit 31 clears
+    for (int lane = 0; lane < 2; lane++) begin
+      longint block = cycle / 8 + 2;
+      clip_pulse(lane, sample[lane], block, at);
+      delay[lane] = at - 8 * block;
+      expect_clip(set);
+      wait_frames(20);
+      expect_clip(set);
+      reg_write(ADDR_STICKY, 32'h7FFF_FFFF);
+      expect_clip(set);
+      reg_write(ADDR_SCRATCH, 32'h8000_0000 | lane);
+      reg_write(rx_addr(lane, GAIN_LIMITS), 32'hFFFF_FFFF);
+      reg_write(ADDR_CONTROL, 32'hFFFF_FFF8);
+      expect_clip(set);
+      reg_check(ADDR_SCRATCH);
+      reg_check(rx_addr(lane, GAIN_LIMITS));
+      if (lane == 0)
+        for (int b = 0; b < 10; b++) reg_check(ADDR_STICKY ^ (1 << b));
+      reg_check(ADDR_ID);
+      reg_write(ADDR_STICKY, 32'h8000_0000);
+      expect_clip(0);
+      reg_check(ADDR_SCRATCH);
+    end
+
+    // continuous clipping on both lanes outlasts a clearing write
+    clip_traffic(1);
+    wait_frames(8);
+    reg_write(ADDR_STICKY, 32'h8000_0000);
+    expect_clip(set);
+    clip_traffic(0);
+    wait_frames(taps + 6);
+    expect_clip(set);
+    reg_write(ADDR_STICKY, 32'h8000_0000);
+    expect_clip(0);
+    reg_write(tx_addr(0, TX_GAIN), PULSE_GAIN);
+    tx_config(0, 4);
+
+    // A clipped sample reaches the pins one cycle after its dac_sat, so the flag is set at the edge that puts
+    // the sample on the pins. A read in that cycle returns it, and a clearing write one cycle before it meets
+    // the saturation and loses to it.
+    for (int k = 0; k < 96; k++) begin
+      int lane = k % 2;
+      bit write = met_read[0] && met_read[1];
+      longint block, offset;
+      bit [31:0] sticky;
+      repeat (k % 5) @(posedge rclk);
+      wait_fc(0);
+      block = cycle / 8 + 2;
+      fork
+        clip_pulse(lane, sample[lane], block, at);
+        begin
+          do @(posedge cclk); while (!(running && cycle >= 8 * block + delay[lane] - 4 - (3 * k) % 7));
+          if (write) reg_write(ADDR_STICKY, 32'h8000_0000);
+          else reg_read(ADDR_STICKY, sticky);
+          offset = 8 * block + delay[lane] - last_access_cycle;
+        end
+      join
+      if (at != 8 * block + delay[lane]) fail("bench: the pulse clipped in another cycle than before");
+      if (offset >= -8 && offset <= 8) seen_offsets[write][offset + 8]++;
+      if (write) begin
+        if (offset >= 0 && offset <= 2) met[offset] = 1;
+        expect_clip(set && offset >= 1);
+      end else begin
+        if (offset >= 0 && offset <= 1) met_read[offset] = 1;
+        if (sticky[31] !== (set && offset <= 0))
+          fail($sformatf("STICKY read %0d cycles before a clip returns %h", offset, sticky));
+      end
+      reg_write(ADDR_STICKY, 32'h8000_0000);
+      if (met[0] && met[1] && met[2]) break;
+    end
+    for (int w = 0; w < 2; w++) begin
+      string line = "reads";
+      if (w) line = "clearing writes";
+      line = {line, ": cycles before the clip and count"};
+      for (int n = 0; n < 17; n++)
+        if (seen_offsets[w][n] > 0) line = {line, $sformatf(" %0d:%0d", n - 8, seen_offsets[w][n])};
+      $display("%s", line);
+    end
+    if (!(met[0] && met[1] && met[2] && met_read[0] && met_read[1]))
+      fail("bench: a clip never fell in or next to the cycle of a clearing write or a read");
+
+    // the register-port reset keeps the flag, the converter reset clears it
+    clip_pulse(0, sample[0], cycle / 8 + 2, at);
+    @(posedge rclk);
+    #(13.0);
+    rrst_n = 0;
+    #(120.0);
+    rrst_n = 1;
+    expect_clip(set);
+    converter_pulse(120.0);
+    expect_clip(0);
+
+    // each reset in the middle of clipping traffic, the register-port one across a read of STICKY
+    clip_traffic(1);
+    wait_frames(8);
+    expect_clip(set);
+    cut_access(0, ADDR_STICKY, 0, 3);
+    expect_clip(set);
+    clip_traffic(0);
+    wait_frames(taps + 6);
+    cut_access(0, ADDR_STICKY, 0, 5);
+    expect_clip(set);
+    clip_traffic(1);
+    wait_frames(8);
+    converter_pulse(120.0);
+    expect_clip(0);
+    clip_traffic(1);
+    wait_frames(8);
+    expect_clip(set);
+    clip_traffic(0);
+    wait_frames(taps + 6);
+    read_all_registers();
+    finish_test();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2239,6 +2810,8 @@
       "reset_register": test_reset_register();
       "reset_both": test_reset_both();
       "scan_mode": test_scan_mode();
+      "pilot_hold": test_pilot_hold();
+      "clip": test_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
