module tx_synthesis #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] v0,
  input  logic [15:0] v1,
  input  logic [2:0]  pair_in,
  output logic [11:0] y0,
  output logic [11:0] y1,
  (* keep *) output logic dac_sat0,
  (* keep *) output logic dac_sat1
);

  // lane 0 carries s = 2j, lane 1 s = 2j + 1
  polyphase_lane #(
    .TAPS         (TAPS),
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (12),
    .SHIFT        (14),
    .FIRST_BRANCH (0),
    .BRANCH_STEP  (2)
  ) lane0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (v0),
    .pair    (pair_in),
    .result  (y0),
    .clipped (dac_sat0)
  );

  polyphase_lane #(
    .TAPS         (TAPS),
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (12),
    .SHIFT        (14),
    .FIRST_BRANCH (1),
    .BRANCH_STEP  (2)
  ) lane1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (v1),
    .pair    (pair_in),
    .result  (y1),
    .clipped (dac_sat1)
  );

endmodule
