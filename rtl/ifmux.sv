module ifmux #(
  parameter int TAPS = 3
) (
  input  logic        cclk,
  input  logic        crst_n,
  input  logic [11:0] adc_data0,
  input  logic [11:0] adc_data1,
  output logic [11:0] dac_data0,
  output logic [11:0] dac_data1,

  output logic        car_frame,
  output logic        car_rx0_valid,
  output logic [13:0] car_rx0_i,
  output logic [13:0] car_rx0_q,
  output logic        car_rx1_valid,
  output logic [13:0] car_rx1_i,
  output logic [13:0] car_rx1_q,
  output logic        car_rx2_valid,
  output logic [13:0] car_rx2_i,
  output logic [13:0] car_rx2_q,
  output logic        car_rx3_valid,
  output logic [13:0] car_rx3_i,
  output logic [13:0] car_rx3_q,
  input  logic        car_tx0_valid,
  input  logic [13:0] car_tx0_i,
  input  logic [13:0] car_tx0_q,
  input  logic        car_tx1_valid,
  input  logic [13:0] car_tx1_i,
  input  logic [13:0] car_tx1_q,
  input  logic        car_tx2_valid,
  input  logic [13:0] car_tx2_i,
  input  logic [13:0] car_tx2_q,
  input  logic        car_tx3_valid,
  input  logic [13:0] car_tx3_i,
  input  logic [13:0] car_tx3_q,

  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // also the disable condition of the timing assertions below
  /* verilator lint_off SYNCASYNCNET */
  logic             rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             rclk_rst_n;
  logic [2:0]       fc;
  logic [15:0]      frame_index;

  logic [11:0]      adc_sample0;
  logic [11:0]      adc_sample1;
  logic [2:0]       adc_pair;
  logic [15:0]      u0;
  logic [15:0]      u1;
  logic [2:0]       u_pair;
  logic [3:0][15:0] z_re;
  logic [3:0][15:0] z_im;
  logic [3:0][2:0]  z_bin;
  logic [3:0]       z_changed;
  logic [10:0]      z_block;
  logic             z_strobe;
  logic             y_strobe;
  logic [1:0]       y_carrier;
  logic             y_valid;
  logic             y_changed;
  logic [13:0]      y_re;
  logic [13:0]      y_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] rx_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       rx_valid_out;
  logic [3:0][13:0] rx_i_out;
  logic [3:0][13:0] rx_q_out;

  logic [3:0]       tx_valid_in;
  logic [3:0][13:0] tx_i_in;
  logic [3:0][13:0] tx_q_in;
  logic [3:0][31:0] tx_word;
  logic [3:0][31:0] tx_word_delayed;
  logic [3:0]       tx_frame_error;
  logic [1:0]       block_phase;
  logic             Z_strobe;
  logic [1:0]       Z_carrier;
  logic [15:0]      Z_re;
  logic [15:0]      Z_im;
  logic [2:0]       Z_bin;
  logic [15:0]      v0;
  logic [15:0]      v1;
  logic [2:0]       v_pair;
  logic [11:0]      dac_sample0;
  logic [11:0]      dac_sample1;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic             dac_sat0;
  (* keep *)
  logic             dac_sat1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             access;
  logic             access_we;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;

  logic [2:0]       pilot_len;
  logic [3:0][2:0]  rx_bin;
  logic [3:0]       freeze_lo;
  logic [3:0]       freeze_gs;
  logic [3:0][9:0]  rx_delay;
  logic [3:0][3:0]  dstep;
  logic [3:0][23:0] gain_target;
  logic [3:0][15:0] gmin;
  logic [3:0][15:0] gmax;
  logic [3:0][4:0]  gstep;
  logic [3:0][4:0]  kstep;
  logic [3:0][13:0] kmax;
  logic [3:0][23:0] alarm_level;
  logic [3:0]       gain_we;
  logic [3:0]       slope_we;
  logic [3:0][15:0] gain;
  logic [3:0][15:0] slope;
  logic [3:0][15:0] lo_re;
  logic [3:0][15:0] lo_im;
  logic [3:0][23:0] pilot_upper;
  logic [3:0][23:0] pilot_lower;
  logic [3:0]       rx_alarm;
  logic [3:0]       alarm_raised;
  logic [3:0]       rx_saturated;
  logic [3:0]       rx_filling;
  logic [3:0]       tx_filling;
  logic [3:0][2:0]  tx_bin;
  logic [3:0][9:0]  tx_delay;
  logic [3:0][15:0] tx_gain;
  logic [3:0][15:0] tx_tilt;
  logic [3:0][13:0] pilot_upper_level;
  logic [3:0][13:0] pilot_lower_level;

  // resets and frame
  reset_sync u_cclk_reset (
    .clk       (cclk),
    .arst_n    (crst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  reset_sync u_rclk_reset (
    .clk       (rclk),
    .arst_n    (rrst_n),
    .scan_mode (scan_mode),
    .rst_n     (rclk_rst_n)
  );

  frame_timer u_frame_timer (
    .clk         (cclk),
    .rst_n       (rst_n),
    .fc          (fc),
    .frame_index (frame_index)
  );

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n)
      car_frame <= 1'b0;
    else
      car_frame <= fc == 3'd6;
  end

  // return path
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      adc_sample0 <= 12'd0;
      adc_sample1 <= 12'd0;
    end else begin
      adc_sample0 <= adc_data0;
      adc_sample1 <= adc_data1;
    end
  end

  assign adc_pair = fc - 3'd1;

  rx_analysis #(
    .TAPS (TAPS)
  ) u_rx_analysis (
    .clk      (cclk),
    .rst_n    (rst_n),
    .x0       (adc_sample0),
    .x1       (adc_sample1),
    .pair_in  (adc_pair),
    .u0       (u0),
    .u1       (u1),
    .pair_out (u_pair)
  );

  rx_bin_dft u_rx_bin_dft (
    .clk         (cclk),
    .rst_n       (rst_n),
    .u0          (u0),
    .u1          (u1),
    .pair        (u_pair),
    .frame_index (frame_index),
    .bin_cfg     (rx_bin),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_bin       (z_bin),
    .z_changed   (z_changed),
    .z_block     (z_block),
    .z_strobe    (z_strobe)
  );

  rx_carrier u_rx_carrier (
    .clk          (cclk),
    .rst_n        (rst_n),
    .z_re         (z_re),
    .z_im         (z_im),
    .z_bin        (z_bin),
    .z_changed    (z_changed),
    .z_block      (z_block),
    .z_strobe     (z_strobe),
    .pilot_len    (pilot_len),
    .freeze_lo    (freeze_lo),
    .freeze_gs    (freeze_gs),
    .dstep        (dstep),
    .gstep        (gstep),
    .kstep        (kstep),
    .gmin         (gmin),
    .gmax         (gmax),
    .kmax         (kmax),
    .gain_target  (gain_target),
    .alarm_level  (alarm_level),
    .gain_we      (gain_we),
    .slope_we     (slope_we),
    .host_wdata   (access_wdata[15:0]),
    .y_strobe     (y_strobe),
    .y_carrier    (y_carrier),
    .y_valid      (y_valid),
    .y_changed    (y_changed),
    .y_re         (y_re),
    .y_im         (y_im),
    .gain         (gain),
    .slope        (slope),
    .lo_re        (lo_re),
    .lo_im        (lo_im),
    .pilot_upper  (pilot_upper),
    .pilot_lower  (pilot_lower),
    .rx_alarm     (rx_alarm),
    .alarm_raised (alarm_raised),
    .saturated    (rx_saturated),
    .scan_en      (scan_en)
  );

  // carrier c leaves the shared datapath in frame cycle 5 + c
  for (genvar c = 0; c < 4; c++) begin : g_rx_delay
    delay_line #(
      .SLOT (3'(5 + c))
    ) u_delay_line (
      .clk        (cclk),
      .rst_n      (rst_n),
      .fc         (fc),
      .in_word    ({3'd0, y_valid, y_im, y_re}),
      .in_changed (y_changed),
      .delay      (rx_delay[c]),
      .scan_en    (scan_en),
      .out_word   (rx_word[c]),
      .filling    (rx_filling[c])
    );
  end

  // return carrier outputs, valid in frame cycle 7 only
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_out <= 4'd0;
      rx_i_out <= '0;
      rx_q_out <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fc == 3'd6) begin
          rx_valid_out[c] <= rx_word[c][28];
          rx_i_out[c] <= rx_word[c][13:0];
          rx_q_out[c] <= rx_word[c][27:14];
        end else begin
          rx_valid_out[c] <= 1'b0;
          rx_i_out[c] <= 14'd0;
          rx_q_out[c] <= 14'd0;
        end
      end
    end
  end

  assign car_rx0_valid = rx_valid_out[0];
  assign car_rx0_i = rx_i_out[0];
  assign car_rx0_q = rx_q_out[0];
  assign car_rx1_valid = rx_valid_out[1];
  assign car_rx1_i = rx_i_out[1];
  assign car_rx1_q = rx_q_out[1];
  assign car_rx2_valid = rx_valid_out[2];
  assign car_rx2_i = rx_i_out[2];
  assign car_rx2_q = rx_q_out[2];
  assign car_rx3_valid = rx_valid_out[3];
  assign car_rx3_i = rx_i_out[3];
  assign car_rx3_q = rx_q_out[3];

  // transmit capture in frame cycle 7
  assign tx_valid_in = {car_tx3_valid, car_tx2_valid, car_tx1_valid, car_tx0_valid};
  assign tx_i_in = {car_tx3_i, car_tx2_i, car_tx1_i, car_tx0_i};
  assign tx_q_in = {car_tx3_q, car_tx2_q, car_tx1_q, car_tx0_q};

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word <= '0;
    end else if (fc == 3'd7) begin
      for (int c = 0; c < 4; c++) begin
        if (tx_valid_in[c])
          tx_word[c] <= {tx_bin[c], 1'b1, tx_q_in[c], tx_i_in[c]};
        else
          tx_word[c] <= 32'd0;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_tx_frame_error
    assign tx_frame_error[c] = tx_valid_in[c] && fc != 3'd7;
  end

  for (genvar c = 0; c < 4; c++) begin : g_tx_delay
    delay_line #(
      .SLOT (3'd0)
    ) u_delay_line (
      .clk        (cclk),
      .rst_n      (rst_n),
      .fc         (fc),
      .in_word    (tx_word[c]),
      .in_changed (1'b0),
      .delay      (tx_delay[c]),
      .scan_en    (scan_en),
      .out_word   (tx_word_delayed[c]),
      .filling    (tx_filling[c])
    );
  end

  // pilot phase of the block leaving the delay lines, from frame cycle 3 on
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n)
      block_phase <= 2'd0;
    else if (fc == 3'd2)
      block_phase <= frame_index[1:0] - 2'd1;
  end

  tx_carrier u_tx_carrier (
    .clk               (cclk),
    .rst_n             (rst_n),
    .word              (tx_word_delayed),
    .fc                (fc),
    .block_phase       (block_phase),
    .tx_gain           (tx_gain),
    .tx_tilt           (tx_tilt),
    .pilot_upper_level (pilot_upper_level),
    .pilot_lower_level (pilot_lower_level),
    .scan_en           (scan_en),
    .Z_strobe          (Z_strobe),
    .Z_carrier         (Z_carrier),
    .Z_re              (Z_re),
    .Z_im              (Z_im),
    .Z_bin             (Z_bin)
  );

  tx_bin_idft u_tx_bin_idft (
    .clk       (cclk),
    .rst_n     (rst_n),
    .Z_strobe  (Z_strobe),
    .Z_carrier (Z_carrier),
    .Z_re      (Z_re),
    .Z_im      (Z_im),
    .Z_bin     (Z_bin),
    .v0        (v0),
    .v1        (v1),
    .pair_out  (v_pair)
  );

  tx_synthesis #(
    .TAPS (TAPS)
  ) u_tx_synthesis (
    .clk      (cclk),
    .rst_n    (rst_n),
    .v0       (v0),
    .v1       (v1),
    .pair_in  (v_pair),
    .y0       (dac_sample0),
    .y1       (dac_sample1),
    .dac_sat0 (dac_sat0),
    .dac_sat1 (dac_sat1)
  );

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data0 <= 12'd0;
      dac_data1 <= 12'd0;
    end else begin
      dac_data0 <= dac_sample0;
      dac_data1 <= dac_sample1;
    end
  end

  // register port
  reg_bridge u_reg_bridge (
    .rclk         (rclk),
    .rrst_n       (rclk_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .clk          (cclk),
    .rst_n        (rst_n),
    .access       (access),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  reg_file #(
    .TAPS (TAPS)
  ) u_reg_file (
    .clk               (cclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .access            (access),
    .we                (access_we),
    .addr              (access_addr),
    .wdata             (access_wdata),
    .rdata_next        (access_rdata),
    .frame_index       (frame_index),
    .rx_alarm          (rx_alarm),
    .rx_filling        (rx_filling),
    .tx_filling        (tx_filling),
    .alarm_raised      (alarm_raised),
    .tx_frame_error    (tx_frame_error),
    .rx_saturated      (rx_saturated),
    .gain              (gain),
    .slope             (slope),
    .lo_re             (lo_re),
    .lo_im             (lo_im),
    .pilot_upper       (pilot_upper),
    .pilot_lower       (pilot_lower),
    .pilot_len         (pilot_len),
    .rx_bin            (rx_bin),
    .freeze_lo         (freeze_lo),
    .freeze_gs         (freeze_gs),
    .rx_delay          (rx_delay),
    .dstep             (dstep),
    .gain_target       (gain_target),
    .gmin              (gmin),
    .gmax              (gmax),
    .gstep             (gstep),
    .kstep             (kstep),
    .kmax              (kmax),
    .alarm_level       (alarm_level),
    .gain_we           (gain_we),
    .slope_we          (slope_we),
    .tx_bin            (tx_bin),
    .tx_delay          (tx_delay),
    .tx_gain           (tx_gain),
    .tx_tilt           (tx_tilt),
    .pilot_upper_level (pilot_upper_level),
    .pilot_lower_level (pilot_lower_level)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // unit timing at the frame
  rx_bins_at_cycle_6: assert property (@(posedge cclk) disable iff (!rst_n) z_strobe !== 1'b1 || fc == 3'd6);
  rx_carrier_at_slot: assert property (@(posedge cclk) disable iff (!rst_n) y_strobe !== 1'b1 || fc == 3'd5 + 3'(y_carrier));
  tx_carrier_in_turn: assert property (@(posedge cclk) disable iff (!rst_n) Z_strobe !== 1'b1 || fc == 3'd2 + 3'(Z_carrier));
  tx_pairs_with_frame: assert property (@(posedge cclk) disable iff (!rst_n) v_pair === fc);

endmodule
