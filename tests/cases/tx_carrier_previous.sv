module tx_carrier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][31:0] word,
  input  logic [2:0]       fc,
  input  logic [1:0]       block_phase,
  input  logic [3:0][15:0] tx_gain,
  input  logic [3:0][15:0] tx_tilt,
  input  logic [3:0][13:0] pilot_upper_level,
  input  logic [3:0][13:0] pilot_lower_level,
  input  logic             scan_en,
  output logic             Z_strobe,
  output logic [1:0]       Z_carrier,
  output logic [15:0]      Z_re,
  output logic [15:0]      Z_im,
  output logic [2:0]       Z_bin
);

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value[31:15] == {17{value[31]}})
      saturate16 = value[15:0];
    else
      saturate16 = value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  // previous gain output of each carrier, gathered for the shared datapath
  logic signed [15:0] bank_ap_re [4];
  logic signed [15:0] bank_ap_im [4];

  // carriers 0 to 3 enter in frame cycles 3 to 6
  logic               entry_active;
  logic [1:0]         entry_carrier;
  logic [31:0]        entry_word;
  logic               entry_on;
  logic signed [13:0] entry_s_re;
  logic signed [13:0] entry_s_im;

  assign entry_active = fc >= 3'd3 && fc <= 3'd6;
  assign entry_carrier = fc[1:0] + 2'd1;
  assign entry_word = word[entry_carrier];
  assign entry_on = entry_active && entry_word[28] && entry_word[31:29] != 3'd0;
  assign entry_s_re = entry_word[13:0];
  assign entry_s_im = entry_word[27:14];

  // stage control
  logic [7:1]      stage_active;
  logic [6:1]      stage_on;
  logic [7:1][1:0] stage_carrier;
  logic [6:1][2:0] stage_bin;
  logic [6:1][1:0] stage_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_on <= '0;
      stage_carrier <= '0;
      stage_bin <= '0;
      stage_phase <= '0;
    end else begin
      stage_active <= {stage_active[6:1], entry_active};
      stage_on <= {stage_on[5:1], entry_on};
      stage_carrier <= {stage_carrier[6:1], entry_carrier};
      stage_bin <= {stage_bin[5:1], entry_word[31:29]};
      stage_phase <= {stage_phase[5:1], block_phase};
    end
  end

  // stage 1: gain partial products
  logic [15:0]        gain_factor;
  logic signed [8:0]  gain_factor_high;
  logic signed [8:0]  gain_factor_low;
  logic signed [21:0] gain_re_high;
  logic signed [13:0] gain_re_low;
  logic signed [21:0] gain_im_high;
  logic signed [13:0] gain_im_low;

  assign gain_factor = tx_gain[entry_carrier];
  assign gain_factor_high = {1'b0, gain_factor[15:8]};
  assign gain_factor_low = {1'b0, gain_factor[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_re_high <= '0;
      gain_re_low <= '0;
      gain_im_high <= '0;
      gain_im_low <= '0;
    end else begin
      gain_re_high <= 22'(entry_s_re) * 22'(gain_factor_high);
      gain_re_low <= 14'((22'(entry_s_re) * 22'(gain_factor_low)) >>> 8);
      gain_im_high <= 22'(entry_s_im) * 22'(gain_factor_high);
      gain_im_low <= 14'((22'(entry_s_im) * 22'(gain_factor_low)) >>> 8);
    end
  end

  // stage 2: gain sum and rounding
  logic signed [18:0] gain_re;
  logic signed [18:0] gain_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_re <= '0;
      gain_im <= '0;
    end else begin
      gain_re <= 19'((23'(gain_re_high) + 23'(gain_re_low) + 23'sd8) >>> 4);
      gain_im <= 19'((23'(gain_im_high) + 23'(gain_im_low) + 23'sd8) >>> 4);
    end
  end

  // stage 3: gain saturation
  logic signed [15:0] a_re [3:5];
  logic signed [15:0] a_im [3:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 3; i <= 5; i++) begin
        a_re[i] <= '0;
        a_im[i] <= '0;
      end
    end else begin
      a_re[3] <= saturate16(32'(gain_re));
      a_im[3] <= saturate16(32'(gain_im));
      for (int i = 4; i <= 5; i++) begin
        a_re[i] <= a_re[i-1];
        a_im[i] <= a_im[i-1];
      end
    end
  end

  // stage 4: tilt partial products, previous a read before the bank takes this one
  logic signed [15:0] tilt_slope;
  logic signed [15:0] tilt_ap_re;
  logic signed [15:0] tilt_ap_im;
  logic signed [7:0]  tilt_ap_re_high;
  logic signed [8:0]  tilt_ap_re_low;
  logic signed [7:0]  tilt_ap_im_high;
  logic signed [8:0]  tilt_ap_im_low;
  logic signed [23:0] tilt_re_high;
  logic signed [15:0] tilt_re_low;
  logic signed [23:0] tilt_im_high;
  logic signed [15:0] tilt_im_low;

  assign tilt_slope = tx_tilt[stage_carrier[3]];
  assign tilt_ap_re = bank_ap_re[stage_carrier[3]];
  assign tilt_ap_im = bank_ap_im[stage_carrier[3]];
  assign tilt_ap_re_high = tilt_ap_re[15:8];
  assign tilt_ap_re_low = {1'b0, tilt_ap_re[7:0]};
  assign tilt_ap_im_high = tilt_ap_im[15:8];
  assign tilt_ap_im_low = {1'b0, tilt_ap_im[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_re_high <= '0;
      tilt_re_low <= '0;
      tilt_im_high <= '0;
      tilt_im_low <= '0;
    end else begin
      tilt_re_high <= 24'(tilt_slope) * 24'(tilt_ap_im_high);
      tilt_re_low <= 16'((24'(tilt_slope) * 24'(tilt_ap_im_low)) >>> 8);
      tilt_im_high <= 24'(tilt_slope) * 24'(tilt_ap_re_high);
      tilt_im_low <= 16'((24'(tilt_slope) * 24'(tilt_ap_re_low)) >>> 8);
    end
  end

  // stage 5: tilt sum and rounding
  logic signed [17:0] tilt_re;
  logic signed [17:0] tilt_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_re <= '0;
      tilt_im <= '0;
    end else begin
      tilt_re <= 18'((25'(tilt_re_high) + 25'(tilt_re_low) + 25'sd32) >>> 6);
      tilt_im <= 18'((25'(tilt_im_high) + 25'(tilt_im_low) + 25'sd32) >>> 6);
    end
  end

  // stage 6: pre-emphasis
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= saturate16(32'(a_re[5]) - 32'(tilt_re));
      p_im <= saturate16(32'(a_im[5]) + 32'(tilt_im));
    end
  end

  // stage 7: pilots, upper at j^n and lower at (-j)^n
  logic signed [13:0] pilot_upper;
  logic signed [13:0] pilot_lower;
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;

  assign pilot_upper = pilot_upper_level[stage_carrier[6]];
  assign pilot_lower = pilot_lower_level[stage_carrier[6]];

  always_comb begin
    case (stage_phase[6])
      2'd0: begin
        pilot_re = 16'(pilot_upper) + 16'(pilot_lower);
        pilot_im = 16'sd0;
      end
      2'd1: begin
        pilot_re = 16'sd0;
        pilot_im = 16'(pilot_upper) - 16'(pilot_lower);
      end
      2'd2: begin
        pilot_re = -16'(pilot_upper) - 16'(pilot_lower);
        pilot_im = 16'sd0;
      end
      default: begin
        pilot_re = 16'sd0;
        pilot_im = 16'(pilot_lower) - 16'(pilot_upper);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      Z_re <= '0;
      Z_im <= '0;
      Z_bin <= '0;
    end else begin
      Z_re <= stage_on[6] ? saturate16(32'(p_re) + 32'(pilot_re)) : '0;
      Z_im <= stage_on[6] ? saturate16(32'(p_im) + 32'(pilot_im)) : '0;
      Z_bin <= stage_on[6] ? stage_bin[6] : '0;
    end
  end

  assign Z_strobe = stage_active[7];
  assign Z_carrier = stage_carrier[7];

  // carrier banks, clocked once per block while the carrier is on
  for (genvar c = 0; c < 4; c++) begin : carrier_bank
    logic               bank_clock;
    logic               bank_enable;
    logic signed [15:0] ap_re;
    logic signed [15:0] ap_im;

    assign bank_enable = stage_on[3] && stage_carrier[3] == 2'(c);

    clock_gate bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock or negedge rst_n) begin
      if (!rst_n) begin
        ap_re <= '0;
        ap_im <= '0;
      end else begin
        ap_re <= a_re[3];
        ap_im <= a_im[3];
      end
    end

    assign bank_ap_re[c] = ap_re;
    assign bank_ap_im[c] = ap_im;
  end

endmodule
