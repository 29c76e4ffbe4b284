module rx_bin_dft (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     u0,
  input  logic [15:0]     u1,
  input  logic [2:0]      pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     frame_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][2:0] bin_cfg,
  output logic [3:0][15:0] z_re,
  output logic [3:0][15:0] z_im,
  output logic [3:0][2:0] z_bin,
  output logic [3:0]      z_changed,
  output logic [10:0]     z_block,
  output logic            z_strobe
);

  localparam int CARRIERS = 4;
  localparam int PAIRS = 8;
  localparam int LANES = 2;
  localparam int PARTS = 2;
  localparam int MAGNITUDES = 4;
  localparam int CODE_WIDTH = MAGNITUDES + 1;
  localparam int PRODUCT_WIDTH = 30;
  localparam int ACCUMULATOR_WIDTH = 34;
  localparam int SHIFT = 16;

  // twiddle magnitudes 16384, 15137, 11585 and 6270
  localparam int MAGNITUDE [MAGNITUDES] = '{
    ifmux_coeffs_pkg::COSINE[0],
    ifmux_coeffs_pkg::COSINE[1],
    ifmux_coeffs_pkg::COSINE[2],
    ifmux_coeffs_pkg::COSINE[3]
  };

  // code per bin, pair, lane and part: one-hot magnitude select below a negate bit
  function automatic logic [CODE_WIDTH-1:0] twiddle_code(int bin, int branch, int part);
    logic [3:0] index;
    int value;
    int size;
    logic [CODE_WIDTH-1:0] code;
    index = 4'(bin * branch);
    value = (part == 0) ? ifmux_coeffs_pkg::COSINE[index] : ifmux_coeffs_pkg::SINE[index];
    size = (value < 0) ? -value : value;
    code = '0;
    if (bin != 0) begin
      for (int magnitude = 0; magnitude < MAGNITUDES; magnitude++)
        if (size == MAGNITUDE[magnitude])
          code[magnitude] = 1'b1;
      code[MAGNITUDES] = (value < 0);
    end
    return code;
  endfunction

  function automatic logic [8*PAIRS*LANES*PARTS*CODE_WIDTH-1:0] twiddle_table();
    logic [8*PAIRS*LANES*PARTS*CODE_WIDTH-1:0] table_bits;
    table_bits = '0;
    for (int bin = 0; bin < 8; bin++)
      for (int pair_index = 0; pair_index < PAIRS; pair_index++)
        for (int lane = 0; lane < LANES; lane++)
          for (int part = 0; part < PARTS; part++)
            table_bits[(((bin * PAIRS + pair_index) * LANES + lane) * PARTS + part) * CODE_WIDTH +: CODE_WIDTH] = twiddle_code(bin, 15 - 2 * pair_index - lane, part);
    return table_bits;
  endfunction

  localparam logic [8*PAIRS*LANES*PARTS*CODE_WIDTH-1:0] TWIDDLES = twiddle_table();
  localparam logic signed [ACCUMULATOR_WIDTH-1:0] ROUNDING = ACCUMULATOR_WIDTH'(1) <<< (SHIFT - 1);

  // block settings, sampled as pair 0 arrives
  logic [3:0][2:0] block_bin;
  logic [10:0]     block_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_bin <= '0;
      block_index <= '0;
    end else if (pair == 3'd0) begin
      block_bin <= bin_cfg;
      block_index <= frame_index[10:0];
    end
  end

  // stage 1: branch values and their products with the twiddle magnitudes
  logic signed [15:0]              branch_value [LANES];
  logic signed [PRODUCT_WIDTH-1:0] branch_product [LANES][1:MAGNITUDES-1];
  logic [2:0]                      product_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        branch_value[lane] <= '0;
        for (int magnitude = 1; magnitude < MAGNITUDES; magnitude++)
          branch_product[lane][magnitude] <= '0;
      end
      product_pair <= '0;
    end else begin
      branch_value[0] <= $signed(u0);
      branch_value[1] <= $signed(u1);
      for (int magnitude = 1; magnitude < MAGNITUDES; magnitude++) begin
        branch_product[0][magnitude] <= $signed(u0) * PRODUCT_WIDTH'(MAGNITUDE[magnitude]);
        branch_product[1][magnitude] <= $signed(u1) * PRODUCT_WIDTH'(MAGNITUDE[magnitude]);
      end
      product_pair <= pair;
    end
  end

  // stage 2: select and sign per carrier, accumulate over the block
  logic signed [PRODUCT_WIDTH-1:0]     scaled [LANES][MAGNITUDES];
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_next [CARRIERS][PARTS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane][0] = PRODUCT_WIDTH'(branch_value[lane]) * PRODUCT_WIDTH'(MAGNITUDE[0]);
      for (int magnitude = 1; magnitude < MAGNITUDES; magnitude++)
        scaled[lane][magnitude] = branch_product[lane][magnitude];
    end
  end

  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator [CARRIERS][PARTS];
  logic [2:0]                          sum_pair;
  logic [3:0][2:0]                     finished_bin;
  logic [10:0]                         finished_index;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++)
      for (int part = 0; part < PARTS; part++) begin
        logic signed [ACCUMULATOR_WIDTH-1:0] sum;
        sum = (product_pair == 3'd0) ? ROUNDING : accumulator[carrier][part];
        for (int lane = 0; lane < LANES; lane++) begin
          logic [CODE_WIDTH-1:0]           code;
          logic signed [PRODUCT_WIDTH-1:0] selected;
          logic                            negate;
          code = TWIDDLES[(((int'(block_bin[carrier]) * PAIRS + int'(product_pair)) * LANES + lane) * PARTS + part) * CODE_WIDTH +: CODE_WIDTH];
          selected = '0;
          for (int magnitude = 0; magnitude < MAGNITUDES; magnitude++)
            selected = selected | (scaled[lane][magnitude] & {PRODUCT_WIDTH{code[magnitude]}});
          negate = code[MAGNITUDES];
          // negation as inverted bits plus a carry into the same sum
          sum = sum + (ACCUMULATOR_WIDTH'(selected) ^ {ACCUMULATOR_WIDTH{negate}}) + ACCUMULATOR_WIDTH'(negate);
        end
        accumulator_next[carrier][part] = sum;
      end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++)
        for (int part = 0; part < PARTS; part++)
          accumulator[carrier][part] <= '0;
      sum_pair <= '0;
      finished_bin <= '0;
      finished_index <= '0;
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++)
        for (int part = 0; part < PARTS; part++)
          accumulator[carrier][part] <= accumulator_next[carrier][part];
      sum_pair <= product_pair;
      if (product_pair == 3'd7) begin
        finished_bin <= block_bin;
        finished_index <= block_index;
      end
    end
  end

  // stage 3: scale, saturate and hold for the frame
  function automatic logic [15:0] saturate(logic signed [ACCUMULATOR_WIDTH-1:0] value);
    logic signed [ACCUMULATOR_WIDTH-SHIFT-1:0] scaled_value;
    scaled_value = (ACCUMULATOR_WIDTH - SHIFT)'(value >>> SHIFT);
    if (scaled_value > 32767)
      return 16'sh7fff;
    else if (scaled_value < -32768)
      return 16'sh8000;
    else
      return 16'(scaled_value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
      z_im <= '0;
      z_bin <= '0;
      z_changed <= '0;
      z_block <= '0;
      z_strobe <= 1'b0;
    end else begin
      z_strobe <= (sum_pair == 3'd7);
      if (sum_pair == 3'd7) begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          z_re[carrier] <= saturate(accumulator[carrier][0]);
          z_im[carrier] <= saturate(accumulator[carrier][1]);
          z_changed[carrier] <= (finished_bin[carrier] != z_bin[carrier]);
        end
        z_bin <= finished_bin;
        z_block <= finished_index;
      end
    end
  end

endmodule
