module return_front (
  input  logic             clk,
  input  logic             rst_n,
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

  logic [2:0]  fc;
  logic [15:0] frame_index;
  logic [11:0] adc_sample0;
  logic [11:0] adc_sample1;
  logic [15:0] u0;
  logic [15:0] u1;
  logic [2:0]  u_pair;

  frame_timer u_frame_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .fc          (fc),
    .frame_index (frame_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_sample0 <= 12'd0;
      adc_sample1 <= 12'd0;
    end else begin
      adc_sample0 <= adc_data0;
      adc_sample1 <= adc_data1;
    end
  end

  rx_analysis #(
    .TAPS (3)
  ) u_rx_analysis (
    .clk      (clk),
    .rst_n    (rst_n),
    .x0       (adc_sample0),
    .x1       (adc_sample1),
    .pair_in  (fc - 3'd1),
    .u0       (u0),
    .u1       (u1),
    .pair_out (u_pair)
  );

  rx_bin_dft u_rx_bin_dft (
    .clk         (clk),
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

endmodule
