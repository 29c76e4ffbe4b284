module transmit_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_word,
  input  logic [9:0]  delay,
  input  logic        scan_en,
  output logic [31:0] out_word,
  output logic        filling
);

  logic [2:0]  fc;
  logic [15:0] frame_index;

  frame_timer u_frame_timer (
    .clk         (clk),
    .rst_n       (rst_n),
    .fc          (fc),
    .frame_index (frame_index)
  );

  delay_line #(
`ifdef INVERT_BYPASS
    .INVERT_BYPASS (1'b1),
`endif
    .SLOT          (3'd0)
  ) u_delay_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .fc         (fc),
    .in_word    (in_word),
    .in_changed (1'b0),
    .delay      (delay),
    .scan_en    (scan_en),
    .out_word   (out_word),
    .filling    (filling)
  );

endmodule
