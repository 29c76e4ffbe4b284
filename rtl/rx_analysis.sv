module rx_analysis #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] x0,
  input  logic [11:0] x1,
  input  logic [2:0]  pair_in,
  output logic [15:0] u0,
  output logic [15:0] u1,
  output logic [2:0]  pair_out
);

  // lane 0 carries branch 15 - 2j, lane 1 branch 14 - 2j
  polyphase_lane #(
    .TAPS         (TAPS),
    .INPUT_WIDTH  (12),
    .OUTPUT_WIDTH (16),
    .SHIFT        (11),
    .FIRST_BRANCH (15),
    .BRANCH_STEP  (-2)
  ) lane0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (x0),
    .pair    (pair_in),
    .result  (u0),
    /* verilator lint_off PINCONNECTEMPTY */
    .clipped ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  polyphase_lane #(
    .TAPS         (TAPS),
    .INPUT_WIDTH  (12),
    .OUTPUT_WIDTH (16),
    .SHIFT        (11),
    .FIRST_BRANCH (14),
    .BRANCH_STEP  (-2)
  ) lane1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (x1),
    .pair    (pair_in),
    .result  (u1),
    /* verilator lint_off PINCONNECTEMPTY */
    .clipped ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // pair index alongside the data
  // The reset values continue the count from pair_in = 7 in the first cycle after reset,
  // so pair_out never shows a false block start while the pipeline fills.
  logic [2:0] pair_stage1;
  logic [2:0] pair_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_stage1 <= 3'd6;
      pair_stage2 <= 3'd5;
      pair_out <= 3'd4;
    end else begin
      pair_stage1 <= pair_in;
      pair_stage2 <= pair_stage1;
      pair_out <= pair_stage2;
    end
  end

endmodule
