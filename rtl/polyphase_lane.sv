module polyphase_lane #(
  parameter int TAPS = 4,
  parameter int INPUT_WIDTH = 12,
  parameter int OUTPUT_WIDTH = 16,
  parameter int SHIFT = 11,
  parameter int FIRST_BRANCH = 15,
  parameter int BRANCH_STEP = -2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [INPUT_WIDTH-1:0]  sample,
  input  logic [2:0]                     pair,
  output logic signed [OUTPUT_WIDTH-1:0] result,
  output logic                           clipped
);

  localparam int BRANCHES = 16;
  localparam int PAIRS = 8;
  localparam int DEPTH = PAIRS * (TAPS - 1);

  function automatic int coefficient_value(int tap, int pair_index);
    int branch;
    branch = (FIRST_BRANCH + BRANCH_STEP * pair_index + BRANCHES * PAIRS) % BRANCHES;
    return ifmux_coeffs_pkg::coeff(TAPS, 7'(branch + BRANCHES * tap));
  endfunction

  function automatic int signed_width(longint magnitude);
    int width;
    width = 1;
    while ((longint'(1) <<< (width - 1)) <= magnitude)
      width++;
    return width;
  endfunction

  function automatic longint largest_coefficient();
    longint largest;
    largest = 0;
    for (int tap = 0; tap < TAPS; tap++)
      for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
        longint value;
        value = longint'(coefficient_value(tap, pair_index));
        if (value < 0)
          value = -value;
        if (value > largest)
          largest = value;
      end
    return largest;
  endfunction

  function automatic longint largest_branch_gain();
    longint largest;
    largest = 0;
    for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
      longint gain;
      gain = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        longint value;
        value = longint'(coefficient_value(tap, pair_index));
        gain += (value < 0) ? -value : value;
      end
      if (gain > largest)
        largest = gain;
    end
    return largest;
  endfunction

  // sizes from the coefficient set
  localparam int COEFF_WIDTH = signed_width(largest_coefficient());
  localparam int LOW_WIDTH = COEFF_WIDTH / 2;
  localparam int HIGH_WIDTH = COEFF_WIDTH - LOW_WIDTH;
  localparam longint ROUNDING = longint'(1) <<< (SHIFT - 1);
  localparam int PRODUCT_WIDTH = signed_width((longint'(1) <<< (INPUT_WIDTH - 1)) * largest_coefficient() + ROUNDING);
  localparam int SUM_WIDTH = signed_width((longint'(1) <<< (INPUT_WIDTH - 1)) * largest_branch_gain() + ROUNDING);
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

  function automatic logic [TAPS*PAIRS*COEFF_WIDTH-1:0] coefficient_table();
    logic [TAPS*PAIRS*COEFF_WIDTH-1:0] table_bits;
    table_bits = '0;
    for (int tap = 0; tap < TAPS; tap++)
      for (int pair_index = 0; pair_index < PAIRS; pair_index++)
        table_bits[(tap * PAIRS + pair_index) * COEFF_WIDTH +: COEFF_WIDTH] = COEFF_WIDTH'(coefficient_value(tap, pair_index));
    return table_bits;
  endfunction

  localparam logic [TAPS*PAIRS*COEFF_WIDTH-1:0] COEFFICIENTS = coefficient_table();

  // sample history, one frame per tap
  logic signed [INPUT_WIDTH-1:0] history [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        history[i] <= '0;
    end else begin
      history[0] <= sample;
      for (int i = 1; i < DEPTH; i++)
        history[i] <= history[i-1];
    end
  end

  logic signed [INPUT_WIDTH-1:0] tap_sample [TAPS];
  logic signed [COEFF_WIDTH-1:0] coefficient [TAPS];

  always_comb begin
    tap_sample[0] = sample;
    for (int tap = 1; tap < TAPS; tap++)
      tap_sample[tap] = history[PAIRS*tap-1];
    for (int tap = 0; tap < TAPS; tap++)
      coefficient[tap] = COEFFICIENTS[(tap * PAIRS + int'(pair)) * COEFF_WIDTH +: COEFF_WIDTH];
  end

  // stage 1: partial products on the coefficient halves
  logic signed [INPUT_WIDTH+LOW_WIDTH-1:0]  partial_low [TAPS];
  logic signed [INPUT_WIDTH+HIGH_WIDTH-1:0] partial_high [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        partial_low[tap] <= '0;
        partial_high[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        partial_low[tap] <= tap_sample[tap] * $signed({1'b0, coefficient[tap][LOW_WIDTH-1:0]});
        partial_high[tap] <= tap_sample[tap] * $signed(coefficient[tap][COEFF_WIDTH-1:LOW_WIDTH]);
      end
    end
  end

  // stage 2: products, rounding constant carried on tap 0
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++)
        product[tap] <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++)
        product[tap] <= PRODUCT_WIDTH'(partial_low[tap]) + (PRODUCT_WIDTH'(partial_high[tap]) <<< LOW_WIDTH) + PRODUCT_WIDTH'((tap == 0) ? ROUNDING : 0);
    end
  end

  // stage 3: tap sum, scale, saturate
  logic signed [SUM_WIDTH-1:0]    total;
  logic signed [SCALED_WIDTH-1:0] scaled;

  always_comb begin
    total = '0;
    for (int tap = 0; tap < TAPS; tap++)
      total += SUM_WIDTH'(product[tap]);
    scaled = SCALED_WIDTH'(total >>> SHIFT);
  end

  if (SCALED_WIDTH > OUTPUT_WIDTH) begin : saturation
    localparam logic signed [SCALED_WIDTH-1:0] HIGHEST = SCALED_WIDTH'((longint'(1) <<< (OUTPUT_WIDTH - 1)) - 1);
    localparam logic signed [SCALED_WIDTH-1:0] LOWEST = -SCALED_WIDTH'(longint'(1) <<< (OUTPUT_WIDTH - 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
        clipped <= 1'b0;
      end else if (scaled > HIGHEST) begin
        result <= OUTPUT_WIDTH'(HIGHEST);
        clipped <= 1'b1;
      end else if (scaled < LOWEST) begin
        result <= OUTPUT_WIDTH'(LOWEST);
        clipped <= 1'b1;
      end else begin
        result <= OUTPUT_WIDTH'(scaled);
        clipped <= 1'b0;
      end
    end
  end else begin : no_saturation
    // the coefficient set bounds the result inside the output range, so no clamp is built
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        result <= '0;
      else
        result <= OUTPUT_WIDTH'(scaled);
    end

    assign clipped = 1'b0;
  end

endmodule
