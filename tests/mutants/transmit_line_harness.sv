module transmit_line_harness (
  input  logic        rst_n,
  input  logic [31:0] in_word,
  input  logic [9:0]  delay,
  input  logic        scan_en,
  input  logic [31:0] read_word,
  output logic        differ
);

  logic clk = 1'b0;
  logic reset_seen = 1'b0;

  // one clock phase a step, and a reset held over the first rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (!clk)
      reset_seen <= 1'b1;
  end

  miter_ports u_miter (
    .in_clk                     (clk),
    .in_rst_n                   (rst_n && reset_seen),
    .in_in_word                 (in_word),
    .in_delay                   (delay),
    .in_scan_en                 (scan_en),
    .\in_u_delay_line.read_word (read_word),
    .trigger                    (differ)
  );

endmodule
