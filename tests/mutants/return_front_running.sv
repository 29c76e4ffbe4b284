module return_front_running (
  input  logic             clk,
  input  logic [11:0]      adc_data0,
  input  logic [11:0]      adc_data1,
  input  logic [3:0][2:0]  rx_bin,
  output logic [3:0][15:0] z_re,
  output logic [3:0][15:0] z_im,
  output logic [3:0][2:0]  z_bin,
  output logic [3:0]       z_changed,
  output logic [10:0]      z_block,
  output logic             z_strobe
);

  return_front u_front (
    .clk       (clk),
    .rst_n     (1'b1),
    .adc_data0 (adc_data0),
    .adc_data1 (adc_data1),
    .rx_bin    (rx_bin),
    .z_re      (z_re),
    .z_im      (z_im),
    .z_bin     (z_bin),
    .z_changed (z_changed),
    .z_block   (z_block),
    .z_strobe  (z_strobe)
  );

endmodule
