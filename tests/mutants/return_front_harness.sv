module return_front_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data0,
  input  logic [11:0] adc_data1,
  input  logic [11:0] rx_bin,
  input  logic [2:0]  fc,
  input  logic [15:0] frame_index
);

  // the registers agree again from the fifth cycle after a reset, and SETTLED leaves a margin of one
  localparam logic [2:0] SETTLED = 3'd6;

  logic        reset;
  logic [2:0]  since_reset = 3'd0;
  logic [63:0] gold_z_re, gate_z_re, gold_z_im, gate_z_im;
  logic [11:0] gold_z_bin, gate_z_bin;
  logic [3:0]  gold_z_changed, gate_z_changed;
  logic [10:0] gold_z_block, gate_z_block;
  logic        gold_z_strobe, gate_z_strobe;
  logic        state_differ;

  // the first cycle is a reset, later ones are free
  assign reset = !rst_n || since_reset == 3'd0;

  always_ff @(posedge clk)
    if (reset)
      since_reset <= 3'd1;
    else if (since_reset != SETTLED)
      since_reset <= since_reset + 3'd1;

  miter_state u_miter (
    .in_clk         (clk),
    .in_rst_n       (!reset),
    .in_adc_data0   (adc_data0),
    .in_adc_data1   (adc_data1),
    .in_rx_bin      (rx_bin),
    .in_fc          (fc),
    .in_frame_index (frame_index),
    .gold_z_re      (gold_z_re),
    .gate_z_re      (gate_z_re),
    .gold_z_im      (gold_z_im),
    .gate_z_im      (gate_z_im),
    .gold_z_bin     (gold_z_bin),
    .gate_z_bin     (gate_z_bin),
    .gold_z_changed (gold_z_changed),
    .gate_z_changed (gate_z_changed),
    .gold_z_block   (gold_z_block),
    .gate_z_block   (gate_z_block),
    .gold_z_strobe  (gold_z_strobe),
    .gate_z_strobe  (gate_z_strobe),
    .trigger        (state_differ)
  );

  always @(posedge clk) begin
    assert ({gold_z_re, gold_z_im, gold_z_bin, gold_z_changed, gold_z_block, gold_z_strobe} ==
            {gate_z_re, gate_z_im, gate_z_bin, gate_z_changed, gate_z_block, gate_z_strobe});
    if (since_reset == SETTLED && !reset)
      assert (!state_differ);
  end

endmodule
