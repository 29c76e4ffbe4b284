// revision before the pipeline rebalancing, kept as the reference of the re-pipelining proof
module tx_bin_idft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        Z_strobe,
  input  logic [1:0]  Z_carrier,
  input  logic [15:0] Z_re,
  input  logic [15:0] Z_im,
  input  logic [2:0]  Z_bin,
  output logic [15:0] v0,
  output logic [15:0] v1,
  output logic [2:0]  pair_out
);

  localparam int CARRIERS = 4;
  localparam int LANES = 2;
  localparam int PARTS = 2;
  localparam int MAGNITUDES = 4;
  localparam int CODE_WIDTH = MAGNITUDES + 1;
  localparam int OPERAND_WIDTH = 17;
  localparam int SHIFT = 16;
  localparam logic signed [OPERAND_WIDTH-1:0] ZERO = '0;

  // twiddle magnitudes 16384, 15137, 11585 and 6270
  localparam int MAGNITUDE [MAGNITUDES] = '{
    ifmux_coeffs_pkg::COSINE[0],
    ifmux_coeffs_pkg::COSINE[1],
    ifmux_coeffs_pkg::COSINE[2],
    ifmux_coeffs_pkg::COSINE[3]
  };

  function automatic int signed_width(longint magnitude);
    int width;
    width = 1;
    while ((longint'(1) <<< (width - 1)) <= magnitude)
      width++;
    return width;
  endfunction

  // code per bin, sample and part: one-hot magnitude select below a negate bit
  // The imaginary part enters as -Z_im * S, so its negate bit is set for positive S.
  function automatic logic [CODE_WIDTH-1:0] twiddle_code(int bin, int sample, int part);
    logic [3:0] index;
    int value;
    int size;
    logic [CODE_WIDTH-1:0] code;
    index = 4'(bin * sample);
    value = (part == 0) ? ifmux_coeffs_pkg::COSINE[index] : -ifmux_coeffs_pkg::SINE[index];
    size = absolute(value);
    code = '0;
    if (bin != 0) begin
      for (int magnitude = 0; magnitude < MAGNITUDES; magnitude++)
        if (size == MAGNITUDE[magnitude])
          code[magnitude] = 1'b1;
      code[MAGNITUDES] = (value < 0);
    end
    return code;
  endfunction

  function automatic logic [8*16*PARTS*CODE_WIDTH-1:0] twiddle_table();
    logic [8*16*PARTS*CODE_WIDTH-1:0] table_bits;
    table_bits = '0;
    for (int bin = 0; bin < 8; bin++)
      for (int sample = 0; sample < 16; sample++)
        for (int part = 0; part < PARTS; part++)
          table_bits[((bin * 16 + sample) * PARTS + part) * CODE_WIDTH +: CODE_WIDTH] = twiddle_code(bin, sample, part);
    return table_bits;
  endfunction

  // a magnitude that both parts of one carrier can select at once needs two operands per carrier
  function automatic bit shared_magnitude(logic [2:0] magnitude);
    logic [CODE_WIDTH-1:0] real_code;
    logic [CODE_WIDTH-1:0] imaginary_code;
    bit shared;
    shared = 1'b0;
    for (int bin = 0; bin < 8; bin++)
      for (int sample = 0; sample < 16; sample++) begin
        real_code = twiddle_code(bin, sample, 0);
        imaginary_code = twiddle_code(bin, sample, 1);
        if (real_code[magnitude] && imaginary_code[magnitude])
          shared = 1'b1;
      end
    return shared;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint largest_gain();
    longint largest;
    largest = 0;
    for (int index = 0; index < 16; index++) begin
      longint gain;
      gain = longint'(absolute(ifmux_coeffs_pkg::COSINE[index])) + longint'(absolute(ifmux_coeffs_pkg::SINE[index]));
      if (gain > largest)
        largest = gain;
    end
    return largest;
  endfunction

  localparam logic [8*16*PARTS*CODE_WIDTH-1:0] TWIDDLES = twiddle_table();
  localparam longint ROUNDING = longint'(1) <<< (SHIFT - 1);

  // The weighted sum is formed modulo 2^TOTAL_WIDTH, which is exact because the true sum fits.
  localparam int TOTAL_WIDTH = signed_width(longint'(CARRIERS) * 32768 * largest_gain() + ROUNDING);
  localparam int SCALED_WIDTH = TOTAL_WIDTH - SHIFT;

  // pair counter, free running with the frame
  logic [2:0] work_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_out <= '0;
    else
      pair_out <= pair_out + 3'd1;
  end

  assign work_pair = pair_out + 3'd3;

  // carrier collection
  // Carriers 0 and 1 wait in the collection registers. Carrier 2 arrives in the cycle of the
  // last pair of the running block, so all three move to the working registers then, and
  // carrier 3 is taken from its input for pair 0 and held from the next cycle on.
  logic signed [15:0] collect_re [2];
  logic signed [15:0] collect_im [2];
  logic [2:0]         collect_bin [2];
  logic signed [15:0] work_re [CARRIERS];
  logic signed [15:0] work_im [CARRIERS];
  logic [2:0]         work_bin [CARRIERS];
  logic               start;

  assign start = Z_strobe && (Z_carrier == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        collect_re[carrier] <= '0;
        collect_im[carrier] <= '0;
        collect_bin[carrier] <= '0;
      end
    end else if (Z_strobe && !Z_carrier[1]) begin
      collect_re[Z_carrier[0]] <= $signed(Z_re);
      collect_im[Z_carrier[0]] <= $signed(Z_im);
      collect_bin[Z_carrier[0]] <= Z_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        work_re[carrier] <= '0;
        work_im[carrier] <= '0;
        work_bin[carrier] <= '0;
      end
    end else if (Z_strobe && (Z_carrier == 2'd2)) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        work_re[carrier] <= collect_re[carrier];
        work_im[carrier] <= collect_im[carrier];
        work_bin[carrier] <= collect_bin[carrier];
      end
      work_re[2] <= $signed(Z_re);
      work_im[2] <= $signed(Z_im);
      work_bin[2] <= Z_bin;
    end else if (start) begin
      work_re[3] <= $signed(Z_re);
      work_im[3] <= $signed(Z_im);
      work_bin[3] <= Z_bin;
    end
  end

  logic signed [15:0] source_re [CARRIERS];
  logic signed [15:0] source_im [CARRIERS];
  logic [2:0]         source_bin [CARRIERS];

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS - 1; carrier++) begin
      source_re[carrier] = work_re[carrier];
      source_im[carrier] = work_im[carrier];
      source_bin[carrier] = work_bin[carrier];
    end
    source_re[3] = start ? $signed(Z_re) : work_re[3];
    source_im[3] = start ? $signed(Z_im) : work_im[3];
    source_bin[3] = start ? Z_bin : work_bin[3];
  end

  // carrier 3 must arrive in the cycle of pair 0
  always_ff @(posedge clk)
    if (start)
      assert (work_pair == 3'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_path
    logic [3:0]            sample;
    logic [CODE_WIDTH-1:0] real_code [CARRIERS];
    logic [CODE_WIDTH-1:0] imaginary_code [CARRIERS];

    assign sample = {work_pair, 1'(lane)};

    always_comb begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        real_code[carrier] = TWIDDLES[((int'(source_bin[carrier]) * 16 + int'(sample)) * PARTS + 0) * CODE_WIDTH +: CODE_WIDTH];
        imaginary_code[carrier] = TWIDDLES[((int'(source_bin[carrier]) * 16 + int'(sample)) * PARTS + 1) * CODE_WIDTH +: CODE_WIDTH];
      end
    end

    // stage 1: signed sum of the carrier parts that share each twiddle magnitude
    for (genvar magnitude = 0; magnitude < MAGNITUDES; magnitude++) begin : magnitude_path
      localparam bit SHARED = shared_magnitude(3'(magnitude));
      localparam int OPERANDS = SHARED ? 2 * CARRIERS : CARRIERS;
      localparam int WIDTH = signed_width(longint'(OPERANDS) * 32768);

      logic signed [WIDTH-1:0] sum_next;
      logic signed [WIDTH-1:0] sum;

      always_comb begin
        sum_next = '0;
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          logic                             real_select;
          logic                             imaginary_select;
          logic signed [OPERAND_WIDTH-1:0] real_value;
          logic signed [OPERAND_WIDTH-1:0] imaginary_value;
          logic signed [OPERAND_WIDTH-1:0] real_operand;
          logic signed [OPERAND_WIDTH-1:0] imaginary_operand;
          logic                             real_carry;
          logic                             imaginary_carry;
          real_select = real_code[carrier][magnitude];
          imaginary_select = imaginary_code[carrier][magnitude];
          real_value = OPERAND_WIDTH'(source_re[carrier]) ^ {OPERAND_WIDTH{real_code[carrier][MAGNITUDES]}};
          imaginary_value = OPERAND_WIDTH'(source_im[carrier]) ^ {OPERAND_WIDTH{imaginary_code[carrier][MAGNITUDES]}};
          real_operand = real_select ? real_value : ZERO;
          imaginary_operand = imaginary_select ? imaginary_value : ZERO;
          real_carry = real_select & real_code[carrier][MAGNITUDES];
          imaginary_carry = imaginary_select & imaginary_code[carrier][MAGNITUDES];
          // inverted operands take their +1 as a single-bit addend
          if (SHARED) begin
            sum_next = sum_next + WIDTH'(real_operand) + WIDTH'(real_carry);
            sum_next = sum_next + WIDTH'(imaginary_operand) + WIDTH'(imaginary_carry);
          end else begin
            sum_next = sum_next + WIDTH'(real_select ? real_operand : imaginary_operand);
            sum_next = sum_next + WIDTH'(real_select ? real_carry : imaginary_carry);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          sum <= '0;
        else
          sum <= sum_next;
      end
    end

    // stage 2: weight the magnitude sums in two halves
    logic signed [TOTAL_WIDTH-1:0] partial_outer;
    logic signed [TOTAL_WIDTH-1:0] partial_inner;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_outer <= '0;
        partial_inner <= '0;
      end else begin
        partial_outer <= TOTAL_WIDTH'(magnitude_path[0].sum) * TOTAL_WIDTH'(MAGNITUDE[0]) + TOTAL_WIDTH'(magnitude_path[1].sum) * TOTAL_WIDTH'(MAGNITUDE[1]) + TOTAL_WIDTH'(ROUNDING);
        partial_inner <= TOTAL_WIDTH'(magnitude_path[2].sum) * TOTAL_WIDTH'(MAGNITUDE[2]) + TOTAL_WIDTH'(magnitude_path[3].sum) * TOTAL_WIDTH'(MAGNITUDE[3]);
      end
    end

    // stage 3: add, scale, saturate
    logic signed [TOTAL_WIDTH-1:0]  total;
    logic signed [SCALED_WIDTH-1:0] scaled;
    logic signed [15:0]             value;

    always_comb begin
      total = partial_outer + partial_inner;
      scaled = SCALED_WIDTH'(total >>> SHIFT);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else if (scaled > 32767)
        value <= 16'sh7fff;
      else if (scaled < -32768)
        value <= 16'sh8000;
      else
        value <= 16'(scaled);
    end
  end

  assign v0 = lane_path[0].value;
  assign v1 = lane_path[1].value;

endmodule
