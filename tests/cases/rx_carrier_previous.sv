module rx_carrier (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][15:0] z_re,
  input  logic [3:0][15:0] z_im,
  input  logic [3:0][2:0]  z_bin,
  input  logic [3:0]       z_changed,
  input  logic [10:0]      z_block,
  input  logic             z_strobe,
  input  logic [2:0]       pilot_len,
  input  logic [3:0]       freeze_lo,
  input  logic [3:0]       freeze_gs,
  input  logic [3:0][3:0]  dstep,
  input  logic [3:0][4:0]  gstep,
  input  logic [3:0][4:0]  kstep,
  input  logic [3:0][15:0] gmin,
  input  logic [3:0][15:0] gmax,
  input  logic [3:0][13:0] kmax,
  input  logic [3:0][23:0] gain_target,
  input  logic [3:0][23:0] alarm_level,
  input  logic [3:0]       gain_we,
  input  logic [3:0]       slope_we,
  input  logic [15:0]      host_wdata,
  output logic             y_strobe,
  output logic [1:0]       y_carrier,
  output logic             y_valid,
  output logic             y_changed,
  output logic [13:0]      y_re,
  output logic [13:0]      y_im,
  output logic [3:0][15:0] gain,
  output logic [3:0][15:0] slope,
  output logic [3:0][15:0] lo_re,
  output logic [3:0][15:0] lo_im,
  output logic [3:0][23:0] pilot_upper,
  output logic [3:0][23:0] pilot_lower,
  (* keep *)
  output logic [3:0]       rx_alarm,
  output logic [3:0]       alarm_raised,
  output logic [3:0]       saturated,
  input  logic             scan_en
);

  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value[31:15] == {17{value[31]}})
      saturate16 = value[15:0];
    else
      saturate16 = value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [26:0] value);
    if (value[26:11] == {16{value[26]}})
      saturate12 = value[11:0];
    else
      saturate12 = value[26] ? 12'h800 : 12'h7ff;
  endfunction

  function automatic logic [25:0] saturate26(input logic signed [31:0] value);
    if (value[31:25] == {7{value[31]}})
      saturate26 = value[25:0];
    else
      saturate26 = value[31] ? 26'h2000000 : 26'h1ffffff;
  endfunction

  // freeze nets come from local flops so that each stays a net of its own after
  // flattening, which is where A1 ORs the alarm into the gain and slope freeze
  (* keep *) logic [3:0] freeze_gs_net;
  (* keep *) logic [3:0] freeze_lo_net;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_gs_net <= 4'hf;
      freeze_lo_net <= 4'hf;
    end else begin
      freeze_gs_net <= freeze_gs;
      freeze_lo_net <= freeze_lo;
    end
  end

  // carrier bank contents, gathered for the shared datapath
  logic signed [25:0] bank_d_re [4];
  logic signed [25:0] bank_d_im [4];
  logic signed [15:0] bank_wp_re [4];
  logic signed [15:0] bank_wp_im [4];
  logic signed [26:0] bank_upper_re [4];
  logic signed [26:0] bank_upper_im [4];
  logic signed [26:0] bank_lower_re [4];
  logic signed [26:0] bank_lower_im [4];
  logic [23:0]        bank_power_upper [4];
  logic [23:0]        bank_power_lower [4];
  logic [15:0]        bank_gain_used [4];
  logic signed [15:0] bank_slope_used [4];

  // gain and slope stay outside the gated banks because host writes land in any cycle
  logic [3:0][15:0] gain_state;
  logic [3:0][15:0] slope_state;
  logic [3:0]       pending_gain;
  logic [3:0]       pending_slope;

  // carrier sequence
  logic [1:0] entry_count;
  logic       entry_busy;
  logic       entry_active;
  logic [1:0] entry_carrier;

  assign entry_active = z_strobe | entry_busy;
  assign entry_carrier = entry_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      entry_busy <= 1'b0;
    end else begin
      entry_count <= entry_active ? entry_count + 2'd1 : 2'd0;
      entry_busy <= entry_active && entry_count != 2'd3;
    end
  end

  // block settings, one sample per block
  logic [1:0] block_phase;
  logic [2:0] block_length;
  logic       block_dump;
  logic [6:0] dump_mask;

  always_comb begin
    for (int i = 0; i < 7; i++)
      dump_mask[i] = 3'(i) < pilot_len;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= 2'd0;
      block_length <= 3'd0;
      block_dump <= 1'b0;
    end else if (z_strobe) begin
      block_phase <= z_block[1:0];
      block_length <= pilot_len;
      block_dump <= z_block[3:0] == 4'hf && (z_block[10:4] & dump_mask) == dump_mask;
    end
  end

  // stage control
  logic [7:1]      stage_active;
  logic [7:1]      stage_valid;
  logic [7:1]      stage_changed;
  logic [7:1][1:0] stage_carrier;
  logic [7:5]      stage_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_valid <= '0;
      stage_changed <= '0;
      stage_carrier <= '0;
      stage_dump <= '0;
    end else begin
      stage_active <= {stage_active[6:1], entry_active};
      stage_valid <= {stage_valid[6:1], entry_active && z_bin[entry_carrier] != 3'd0};
      stage_changed <= {stage_changed[6:1], entry_active && z_changed[entry_carrier]};
      stage_carrier <= {stage_carrier[6:1], entry_carrier};
      stage_dump <= {stage_dump[6:5], block_dump};
    end
  end

  // stage 1: leakage removal
  logic signed [15:0] entry_z_re;
  logic signed [15:0] entry_z_im;
  logic signed [15:0] entry_d_re;
  logic signed [15:0] entry_d_im;
  logic signed [15:0] w_re [1:7];
  logic signed [15:0] w_im [1:7];

  assign entry_z_re = z_re[entry_carrier];
  assign entry_z_im = z_im[entry_carrier];
  assign entry_d_re = bank_d_re[entry_carrier][25:10];
  assign entry_d_im = bank_d_im[entry_carrier][25:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_re[1] <= '0;
      w_im[1] <= '0;
    end else begin
      w_re[1] <= saturate16(32'(entry_z_re) - 32'(entry_d_re));
      w_im[1] <= saturate16(32'(entry_z_im) - 32'(entry_d_im));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 2; i <= 7; i++) begin
        w_re[i] <= '0;
        w_im[i] <= '0;
      end
    end else begin
      for (int i = 2; i <= 7; i++) begin
        w_re[i] <= w_re[i-1];
        w_im[i] <= w_im[i-1];
      end
    end
  end

  // stage 2: tilt partial products
  logic signed [15:0] tilt_slope;
  logic signed [15:0] tilt_wp_re;
  logic signed [15:0] tilt_wp_im;
  logic signed [7:0]  tilt_wp_re_high;
  logic signed [8:0]  tilt_wp_re_low;
  logic signed [7:0]  tilt_wp_im_high;
  logic signed [8:0]  tilt_wp_im_low;
  logic signed [23:0] tilt_re_high;
  logic signed [15:0] tilt_re_low;
  logic signed [23:0] tilt_im_high;
  logic signed [15:0] tilt_im_low;

  assign tilt_slope = slope_state[stage_carrier[1]];
  assign tilt_wp_re = bank_wp_re[stage_carrier[1]];
  assign tilt_wp_im = bank_wp_im[stage_carrier[1]];
  assign tilt_wp_re_high = tilt_wp_re[15:8];
  assign tilt_wp_re_low = {1'b0, tilt_wp_re[7:0]};
  assign tilt_wp_im_high = tilt_wp_im[15:8];
  assign tilt_wp_im_low = {1'b0, tilt_wp_im[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_re_high <= '0;
      tilt_re_low <= '0;
      tilt_im_high <= '0;
      tilt_im_low <= '0;
    end else begin
      tilt_re_high <= 24'(tilt_slope) * 24'(tilt_wp_im_high);
      tilt_re_low <= 16'((24'(tilt_slope) * 24'(tilt_wp_im_low)) >>> 8);
      tilt_im_high <= 24'(tilt_slope) * 24'(tilt_wp_re_high);
      tilt_im_low <= 16'((24'(tilt_slope) * 24'(tilt_wp_re_low)) >>> 8);
    end
  end

  // stage 3: tilt product sum and rounding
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

  // stage 4: equalizer output
  logic signed [15:0] e_re;
  logic signed [15:0] e_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_re <= '0;
      e_im <= '0;
    end else begin
      e_re <= saturate16(32'(w_re[3]) - 32'(tilt_re));
      e_im <= saturate16(32'(w_im[3]) + 32'(tilt_im));
    end
  end

  // stage 5: gain partial products
  logic [15:0]        gain_factor;
  logic signed [8:0]  gain_factor_high;
  logic signed [8:0]  gain_factor_low;
  logic signed [23:0] gain_re_high;
  logic signed [15:0] gain_re_low;
  logic signed [23:0] gain_im_high;
  logic signed [15:0] gain_im_low;

  assign gain_factor = gain_state[stage_carrier[4]];
  assign gain_factor_high = {1'b0, gain_factor[15:8]};
  assign gain_factor_low = {1'b0, gain_factor[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_re_high <= '0;
      gain_re_low <= '0;
      gain_im_high <= '0;
      gain_im_low <= '0;
    end else begin
      gain_re_high <= 24'(e_re) * 24'(gain_factor_high);
      gain_re_low <= 16'((24'(e_re) * 24'(gain_factor_low)) >>> 8);
      gain_im_high <= 24'(e_im) * 24'(gain_factor_high);
      gain_im_low <= 16'((24'(e_im) * 24'(gain_factor_low)) >>> 8);
    end
  end

  // stage 5: pilot detectors
  logic               upper_re_negate;
  logic               upper_im_negate;
  logic               lower_re_negate;
  logic               lower_im_negate;
  logic signed [26:0] detect_re_operand;
  logic signed [26:0] detect_im_operand;
  logic signed [26:0] upper_re_sum;
  logic signed [26:0] upper_im_sum;
  logic signed [26:0] lower_re_sum;
  logic signed [26:0] lower_im_sum;
  logic signed [26:0] upper_re [5:7];
  logic signed [26:0] upper_im [5:7];
  logic signed [26:0] lower_re [5:7];
  logic signed [26:0] lower_im [5:7];
  logic signed [11:0] level_upper_re;
  logic signed [11:0] level_upper_im;
  logic signed [11:0] level_lower_re;
  logic signed [11:0] level_lower_im;

  // upper rotates by (-j)^n and lower by j^n, odd n swaps the components.
  // a level is saturated to 12 bits, which only matters when a window runs longer than
  // 2^L samples (pilot_len lowered mid-window, or a dump block missed while disabled).
  assign detect_re_operand = block_phase[0] ? 27'(e_im) : 27'(e_re);
  assign detect_im_operand = block_phase[0] ? 27'(e_re) : 27'(e_im);
  assign upper_re_negate = block_phase[1];
  assign upper_im_negate = block_phase[1] ^ block_phase[0];
  assign lower_re_negate = block_phase[1] ^ block_phase[0];
  assign lower_im_negate = block_phase[1];

  assign upper_re_sum = bank_upper_re[stage_carrier[4]] + (detect_re_operand ^ {27{upper_re_negate}}) + 27'(upper_re_negate);
  assign upper_im_sum = bank_upper_im[stage_carrier[4]] + (detect_im_operand ^ {27{upper_im_negate}}) + 27'(upper_im_negate);
  assign lower_re_sum = bank_lower_re[stage_carrier[4]] + (detect_re_operand ^ {27{lower_re_negate}}) + 27'(lower_re_negate);
  assign lower_im_sum = bank_lower_im[stage_carrier[4]] + (detect_im_operand ^ {27{lower_im_negate}}) + 27'(lower_im_negate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_re[5] <= '0;
      upper_im[5] <= '0;
      lower_re[5] <= '0;
      lower_im[5] <= '0;
      level_upper_re <= '0;
      level_upper_im <= '0;
      level_lower_re <= '0;
      level_lower_im <= '0;
    end else begin
      upper_re[5] <= upper_re_sum;
      upper_im[5] <= upper_im_sum;
      lower_re[5] <= lower_re_sum;
      lower_im[5] <= lower_im_sum;
      level_upper_re <= saturate12((upper_re_sum >>> 8) >>> block_length);
      level_upper_im <= saturate12((upper_im_sum >>> 8) >>> block_length);
      level_lower_re <= saturate12((lower_re_sum >>> 8) >>> block_length);
      level_lower_im <= saturate12((lower_im_sum >>> 8) >>> block_length);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 6; i <= 7; i++) begin
        upper_re[i] <= '0;
        upper_im[i] <= '0;
        lower_re[i] <= '0;
        lower_im[i] <= '0;
      end
    end else begin
      for (int i = 6; i <= 7; i++) begin
        upper_re[i] <= upper_re[i-1];
        upper_im[i] <= upper_im[i-1];
        lower_re[i] <= lower_re[i-1];
        lower_im[i] <= lower_im[i-1];
      end
    end
  end

  // stage 6: gain sum and rounding
  logic signed [19:0] gain_re;
  logic signed [19:0] gain_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_re <= '0;
      gain_im <= '0;
    end else begin
      gain_re <= 20'((25'(gain_re_high) + 25'(gain_re_low) + 25'sd8) >>> 4);
      gain_im <= 20'((25'(gain_im_high) + 25'(gain_im_low) + 25'sd8) >>> 4);
    end
  end

  // stage 6: pilot power partial products
  logic signed [5:0]  level_upper_re_high;
  logic signed [6:0]  level_upper_re_low;
  logic signed [5:0]  level_upper_im_high;
  logic signed [6:0]  level_upper_im_low;
  logic signed [5:0]  level_lower_re_high;
  logic signed [6:0]  level_lower_re_low;
  logic signed [5:0]  level_lower_im_high;
  logic signed [6:0]  level_lower_im_low;
  logic signed [19:0] power_upper_high;
  logic signed [19:0] power_upper_low;
  logic signed [19:0] power_lower_high;
  logic signed [19:0] power_lower_low;

  assign level_upper_re_high = level_upper_re[11:6];
  assign level_upper_re_low = {1'b0, level_upper_re[5:0]};
  assign level_upper_im_high = level_upper_im[11:6];
  assign level_upper_im_low = {1'b0, level_upper_im[5:0]};
  assign level_lower_re_high = level_lower_re[11:6];
  assign level_lower_re_low = {1'b0, level_lower_re[5:0]};
  assign level_lower_im_high = level_lower_im[11:6];
  assign level_lower_im_low = {1'b0, level_lower_im[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_upper_high <= '0;
      power_upper_low <= '0;
      power_lower_high <= '0;
      power_lower_low <= '0;
    end else begin
      power_upper_high <= 20'(level_upper_re) * 20'(level_upper_re_high) + 20'(level_upper_im) * 20'(level_upper_im_high);
      power_upper_low <= 20'(level_upper_re) * 20'(level_upper_re_low) + 20'(level_upper_im) * 20'(level_upper_im_low);
      power_lower_high <= 20'(level_lower_re) * 20'(level_lower_re_high) + 20'(level_lower_im) * 20'(level_lower_im_high);
      power_lower_low <= 20'(level_lower_re) * 20'(level_lower_re_low) + 20'(level_lower_im) * 20'(level_lower_im_low);
    end
  end

  // stage 7: output saturation and pilot powers
  logic [23:0]        power_upper;
  logic [23:0]        power_lower;
  logic               y_saturated;
  logic               gain_re_fits;
  logic               gain_im_fits;

  assign gain_re_fits = gain_re[19:13] == {7{gain_re[19]}};
  assign gain_im_fits = gain_im[19:13] == {7{gain_im[19]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
      y_saturated <= 1'b0;
      power_upper <= '0;
      power_lower <= '0;
    end else begin
      if (!stage_valid[6])
        y_re <= '0;
      else if (gain_re_fits)
        y_re <= gain_re[13:0];
      else
        y_re <= gain_re[19] ? 14'h2000 : 14'h1fff;
      if (!stage_valid[6])
        y_im <= '0;
      else if (gain_im_fits)
        y_im <= gain_im[13:0];
      else
        y_im <= gain_im[19] ? 14'h2000 : 14'h1fff;
      y_saturated <= stage_valid[6] && !(gain_re_fits && gain_im_fits);
      power_upper <= 24'((26'(power_upper_high) <<< 6) + 26'(power_upper_low));
      power_lower <= 24'((26'(power_lower_high) <<< 6) + 26'(power_lower_low));
    end
  end

  assign y_strobe = stage_active[7];
  assign y_carrier = stage_carrier[7];
  assign y_valid = stage_valid[7];
  assign y_changed = stage_changed[7];

  always_comb begin
    for (int c = 0; c < 4; c++)
      saturated[c] = y_saturated && y_carrier == 2'(c);
  end

  // loop update of the last dump, computed during the next enabled block from the bank
  logic [15:0]        loop_gain_used;
  logic [23:0]        loop_gain_square_high;
  logic [15:0]        loop_gain_square_low;
  logic [19:0]        loop_gain_square;
  logic [23:0]        loop_power_mean;
  logic [31:0]        loop_measure_high;
  logic [19:0]        loop_measure_low;
  logic [31:0]        loop_measure_sum;
  logic [23:0]        loop_measure;
  logic signed [24:0] loop_error;
  logic signed [24:0] loop_slope_error;
  logic signed [24:0] loop_gain_step;
  logic signed [24:0] loop_slope_step;
  logic signed [25:0] loop_gain_sum;
  logic signed [25:0] loop_slope_sum;
  logic signed [25:0] loop_gain_min;
  logic signed [25:0] loop_gain_max;
  logic signed [25:0] loop_slope_max;
  logic [15:0]        loop_gain_next;
  logic [15:0]        loop_slope_next;
  logic [15:0]        loop_gain_new;
  logic [15:0]        loop_slope_new;

  assign loop_gain_used = bank_gain_used[entry_carrier];
  assign loop_measure_sum = loop_measure_high + 32'(loop_measure_low);
  assign loop_error = 25'(gain_target[stage_carrier[4]]) - 25'(loop_measure);
  assign loop_slope_error = 25'(bank_power_lower[stage_carrier[4]]) - 25'(bank_power_upper[stage_carrier[4]]);

  // clamp compares run in parallel, and a lower bound above the upper one gives the upper one
  assign loop_gain_min = 26'(gmin[stage_carrier[6]]);
  assign loop_gain_max = 26'(gmax[stage_carrier[6]]);
  assign loop_slope_max = 26'(kmax[stage_carrier[6]]);

  always_comb begin
    if (loop_gain_sum > loop_gain_max || loop_gain_min > loop_gain_max)
      loop_gain_next = loop_gain_max[15:0];
    else if (loop_gain_sum < loop_gain_min)
      loop_gain_next = loop_gain_min[15:0];
    else
      loop_gain_next = loop_gain_sum[15:0];
    if (loop_slope_sum > loop_slope_max)
      loop_slope_next = loop_slope_max[15:0];
    else if (loop_slope_sum < -loop_slope_max)
      loop_slope_next = 16'(-loop_slope_max);
    else
      loop_slope_next = loop_slope_sum[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gain_square_high <= '0;
      loop_gain_square_low <= '0;
      loop_gain_square <= '0;
      loop_power_mean <= '0;
      loop_measure_high <= '0;
      loop_measure_low <= '0;
      loop_measure <= '0;
      loop_gain_step <= '0;
      loop_slope_step <= '0;
      loop_gain_sum <= '0;
      loop_slope_sum <= '0;
      loop_gain_new <= '0;
      loop_slope_new <= '0;
    end else begin
      loop_gain_square_high <= 24'(loop_gain_used) * 24'(loop_gain_used[15:8]);
      loop_gain_square_low <= 16'((24'(loop_gain_used) * 24'(loop_gain_used[7:0])) >> 8);
      loop_gain_square <= 20'((25'(loop_gain_square_high) + 25'(loop_gain_square_low)) >> 4);
      loop_power_mean <= 24'((25'(bank_power_upper[stage_carrier[1]]) + 25'(bank_power_lower[stage_carrier[1]])) >> 1);
      loop_measure_high <= 32'(loop_gain_square) * 32'(loop_power_mean[23:12]);
      loop_measure_low <= 20'((32'(loop_gain_square) * 32'(loop_power_mean[11:0])) >> 12);
      loop_measure <= loop_measure_sum[31:24] != 8'd0 ? 24'hffffff : loop_measure_sum[23:0];
      loop_gain_step <= loop_error >>> gstep[stage_carrier[4]];
      loop_slope_step <= loop_slope_error >>> kstep[stage_carrier[4]];
      loop_gain_sum <= 26'(bank_gain_used[stage_carrier[5]]) + 26'(loop_gain_step);
      loop_slope_sum <= 26'(bank_slope_used[stage_carrier[5]]) + 26'(loop_slope_step);
      loop_gain_new <= loop_gain_next;
      loop_slope_new <= loop_slope_next;
    end
  end

  // stage 7 turn: leakage integrator and alarm
  logic [1:0]         turn_carrier;
  logic signed [25:0] turn_d_re;
  logic signed [25:0] turn_d_im;
  logic signed [25:0] turn_step_re;
  logic signed [25:0] turn_step_im;
  logic [25:0]        turn_d_re_next;
  logic [25:0]        turn_d_im_next;
  logic               turn_alarm;
  logic               turn_alarm_next;
  logic [23:0]        turn_power_upper_next;
  logic [23:0]        turn_power_lower_next;
  logic [3:0]         turn_enable;

  assign turn_carrier = stage_carrier[7];
  assign turn_d_re = bank_d_re[turn_carrier];
  assign turn_d_im = bank_d_im[turn_carrier];
  assign turn_step_re = (26'(w_re[7]) <<< 10) >>> dstep[turn_carrier];
  assign turn_step_im = (26'(w_im[7]) <<< 10) >>> dstep[turn_carrier];
  assign turn_d_re_next = freeze_lo_net[turn_carrier] ? turn_d_re : saturate26(32'(turn_d_re) + 32'(turn_step_re));
  assign turn_d_im_next = freeze_lo_net[turn_carrier] ? turn_d_im : saturate26(32'(turn_d_im) + 32'(turn_step_im));

  // (pu + pl) >> 1 < level is compared as pu + pl < 2 level
  assign turn_alarm = 25'(power_upper) + 25'(power_lower) < {alarm_level[turn_carrier], 1'b0};
  assign turn_alarm_next = stage_dump[7] ? turn_alarm : rx_alarm[turn_carrier];
  assign turn_power_upper_next = stage_dump[7] ? power_upper : bank_power_upper[turn_carrier];
  assign turn_power_lower_next = stage_dump[7] ? power_lower : bank_power_lower[turn_carrier];

  always_comb begin
    for (int c = 0; c < 4; c++)
      turn_enable[c] = stage_valid[7] && turn_carrier == 2'(c);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alarm_raised <= '0;
    else
      alarm_raised <= turn_enable & {4{stage_dump[7] && turn_alarm}} & ~rx_alarm;
  end

  // gain and slope state with host writes
  for (genvar c = 0; c < 4; c++) begin : loop_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_state[c] <= 16'd4096;
        slope_state[c] <= 16'd0;
        pending_gain[c] <= 1'b0;
        pending_slope[c] <= 1'b0;
      end else begin
        if (gain_we[c])
          gain_state[c] <= host_wdata;
        else if (turn_enable[c] && pending_gain[c] && !freeze_gs_net[c])
          gain_state[c] <= loop_gain_new;
        if (slope_we[c])
          slope_state[c] <= host_wdata;
        else if (turn_enable[c] && pending_slope[c] && !freeze_gs_net[c])
          slope_state[c] <= loop_slope_new;
        if (gain_we[c])
          pending_gain[c] <= 1'b0;
        else if (turn_enable[c])
          pending_gain[c] <= stage_dump[7];
        if (slope_we[c])
          pending_slope[c] <= 1'b0;
        else if (turn_enable[c])
          pending_slope[c] <= stage_dump[7];
      end
    end
  end

  assign gain = gain_state;
  assign slope = slope_state;

  // carrier banks, clocked once per enabled block
  for (genvar c = 0; c < 4; c++) begin : loop_bank
    logic               bank_clock;
    logic signed [25:0] d_re;
    logic signed [25:0] d_im;
    logic signed [15:0] wp_re;
    logic signed [15:0] wp_im;
    logic signed [26:0] acc_upper_re;
    logic signed [26:0] acc_upper_im;
    logic signed [26:0] acc_lower_re;
    logic signed [26:0] acc_lower_im;
    logic [23:0]        pilot_power_upper;
    logic [23:0]        pilot_power_lower;
    logic               alarm;
    logic [15:0]        gain_used;
    logic signed [15:0] slope_used;

    clock_gate bank_gate (
      .clk         (clk),
      .enable      (turn_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock or negedge rst_n) begin
      if (!rst_n) begin
        d_re <= '0;
        d_im <= '0;
        wp_re <= '0;
        wp_im <= '0;
        acc_upper_re <= '0;
        acc_upper_im <= '0;
        acc_lower_re <= '0;
        acc_lower_im <= '0;
        pilot_power_upper <= '0;
        pilot_power_lower <= '0;
        alarm <= 1'b0;
        gain_used <= '0;
        slope_used <= '0;
      end else begin
        d_re <= turn_d_re_next;
        d_im <= turn_d_im_next;
        wp_re <= w_re[7];
        wp_im <= w_im[7];
        acc_upper_re <= stage_dump[7] ? '0 : upper_re[7];
        acc_upper_im <= stage_dump[7] ? '0 : upper_im[7];
        acc_lower_re <= stage_dump[7] ? '0 : lower_re[7];
        acc_lower_im <= stage_dump[7] ? '0 : lower_im[7];
        pilot_power_upper <= turn_power_upper_next;
        pilot_power_lower <= turn_power_lower_next;
        alarm <= turn_alarm_next;
        gain_used <= gain_state[c];
        slope_used <= slope_state[c];
      end
    end

    assign bank_d_re[c] = d_re;
    assign bank_d_im[c] = d_im;
    assign bank_wp_re[c] = wp_re;
    assign bank_wp_im[c] = wp_im;
    assign bank_upper_re[c] = acc_upper_re;
    assign bank_upper_im[c] = acc_upper_im;
    assign bank_lower_re[c] = acc_lower_re;
    assign bank_lower_im[c] = acc_lower_im;
    assign bank_power_upper[c] = pilot_power_upper;
    assign bank_power_lower[c] = pilot_power_lower;
    assign bank_gain_used[c] = gain_used;
    assign bank_slope_used[c] = slope_used;
    assign rx_alarm[c] = alarm;
    assign lo_re[c] = d_re[25:10];
    assign lo_im[c] = d_im[25:10];
    assign pilot_upper[c] = pilot_power_upper;
    assign pilot_lower[c] = pilot_power_lower;
  end

endmodule
