module rx_carrier_harness (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0][15:0] z_re,
  input logic [3:0][15:0] z_im,
  input logic [3:0][2:0]  z_bin,
  input logic [3:0]       z_changed,
  input logic [10:0]      z_block,
  input logic             z_strobe,
  input logic [2:0]       pilot_len,
  input logic [3:0]       freeze_lo,
  input logic [3:0]       freeze_gs,
  input logic [3:0][3:0]  dstep,
  input logic [3:0][4:0]  gstep,
  input logic [3:0][4:0]  kstep,
  input logic [3:0][15:0] gmin,
  input logic [3:0][15:0] gmax,
  input logic [3:0][13:0] kmax,
  input logic [3:0][23:0] gain_target,
  input logic [3:0][23:0] alarm_level,
  input logic [3:0]       gain_we,
  input logic [3:0]       slope_we,
  input logic [15:0]      host_wdata
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  rx_carrier_previous previous (
    .*,
    .scan_en      (1'b0),
    .y_strobe     (),
    .y_carrier    (),
    .y_valid      (),
    .y_changed    (),
    .y_re         (),
    .y_im         (),
    .gain         (),
    .slope        (),
    .lo_re        (),
    .lo_im        (),
    .pilot_upper  (),
    .pilot_lower  (),
    .rx_alarm     (),
    .alarm_raised (),
    .saturated    ()
  );

  rx_carrier revised (
    .*,
    .scan_en      (1'b0),
    .y_strobe     (),
    .y_carrier    (),
    .y_valid      (),
    .y_changed    (),
    .y_re         (),
    .y_im         (),
    .gain         (),
    .slope        (),
    .lo_re        (),
    .lo_im        (),
    .pilot_upper  (),
    .pilot_lower  (),
    .rx_alarm     (),
    .alarm_raised (),
    .saturated    ()
  );

  // outputs
  always_comb begin
    assert (previous.y_strobe == revised.y_strobe);
    assert (previous.y_carrier == revised.y_carrier);
    assert (previous.y_valid == revised.y_valid);
    assert (previous.y_changed == revised.y_changed);
    assert (previous.y_re == revised.y_re);
    assert (previous.y_im == revised.y_im);
    assert (previous.gain == revised.gain);
    assert (previous.slope == revised.slope);
    assert (previous.lo_re == revised.lo_re);
    assert (previous.lo_im == revised.lo_im);
    assert (previous.pilot_upper == revised.pilot_upper);
    assert (previous.pilot_lower == revised.pilot_lower);
    assert (previous.rx_alarm == revised.rx_alarm);
    assert (previous.alarm_raised == revised.alarm_raised);
    assert (previous.saturated == revised.saturated);
  end

`ifndef OUTPUTS_ONLY
  // control, loop state and banks, equal in every cycle
  always_comb begin
    assert (previous.freeze_gs_net == revised.freeze_gs_net);
    assert (previous.freeze_lo_net == revised.freeze_lo_net);
    assert (previous.entry_count == revised.entry_count);
    assert (previous.entry_busy == revised.entry_busy);
    assert (previous.block_phase == revised.block_phase);
    assert (previous.block_length == revised.block_length);
    assert (previous.block_dump == revised.block_dump);
    assert (previous.stage_active == revised.stage_active);
    assert (previous.stage_valid == revised.stage_valid);
    assert (previous.stage_changed == revised.stage_changed);
    assert (previous.stage_carrier == revised.stage_carrier);
    assert (previous.stage_dump == revised.stage_dump);
    assert (previous.gain_state == revised.gain_state);
    assert (previous.slope_state == revised.slope_state);
    assert (previous.pending_gain == revised.pending_gain);
    assert (previous.pending_slope == revised.pending_slope);
    assert (previous.bank_d_re == revised.bank_d_re);
    assert (previous.bank_d_im == revised.bank_d_im);
    assert (previous.bank_wp_re == revised.bank_wp_re);
    assert (previous.bank_wp_im == revised.bank_wp_im);
    assert (previous.bank_upper_re == revised.bank_upper_re);
    assert (previous.bank_upper_im == revised.bank_upper_im);
    assert (previous.bank_lower_re == revised.bank_lower_re);
    assert (previous.bank_lower_im == revised.bank_lower_im);
    assert (previous.bank_power_upper == revised.bank_power_upper);
    assert (previous.bank_power_lower == revised.bank_power_lower);
    assert (previous.bank_gain_used == revised.bank_gain_used);
    assert (previous.bank_slope_used == revised.bank_slope_used);
  end

  // A valid sample is also an active one, and the output registers of the previous revision are clear
  // unless stage 7 holds a valid sample.
  always_comb begin
    assert ((previous.stage_valid & ~previous.stage_active) == '0);
    if (!previous.stage_valid[7]) begin
      assert (previous.y_re == '0);
      assert (previous.y_im == '0);
      assert (!previous.y_saturated);
    end
    assert (previous.y_saturated == revised.y_saturated);
  end

  // stage registers, equal while their stage holds a sample
  always_comb begin
    for (int k = 1; k <= 7; k++)
      if (previous.stage_active[k]) begin
        assert (previous.w_re[k] == revised.w_re[k]);
        assert (previous.w_im[k] == revised.w_im[k]);
      end

    for (int k = 5; k <= 7; k++)
      if (previous.stage_active[k]) begin
        assert (previous.upper_re[k] == revised.upper_re[k]);
        assert (previous.upper_im[k] == revised.upper_im[k]);
        assert (previous.lower_re[k] == revised.lower_re[k]);
        assert (previous.lower_im[k] == revised.lower_im[k]);
      end

    if (previous.stage_active[1]) begin
      assert (previous.loop_gain_square_high == revised.loop_gain_square_high);
      assert (previous.loop_gain_square_low == revised.loop_gain_square_low);
    end

    if (previous.stage_active[2]) begin
      assert (previous.tilt_re_high == revised.tilt_re_high);
      assert (previous.tilt_re_low == revised.tilt_re_low);
      assert (previous.tilt_im_high == revised.tilt_im_high);
      assert (previous.tilt_im_low == revised.tilt_im_low);
      assert (previous.loop_gain_square == revised.loop_gain_square);
      assert (previous.loop_power_mean == revised.loop_power_mean);
    end

    if (previous.stage_active[3]) begin
      assert (previous.tilt_re == revised.tilt_re);
      assert (previous.tilt_im == revised.tilt_im);
      assert (previous.loop_measure_high == revised.loop_measure_high);
      assert (previous.loop_measure_low == revised.loop_measure_low);
    end

    if (previous.stage_active[4]) begin
      assert (previous.e_re == revised.e_re);
      assert (previous.e_im == revised.e_im);
      assert (previous.loop_measure == revised.loop_measure);
    end

    if (previous.stage_active[5]) begin
      assert (previous.gain_re_high == revised.gain_re_high);
      assert (previous.gain_re_low == revised.gain_re_low);
      assert (previous.gain_im_high == revised.gain_im_high);
      assert (previous.gain_im_low == revised.gain_im_low);
      assert (previous.level_upper_re == revised.level_upper_re);
      assert (previous.level_upper_im == revised.level_upper_im);
      assert (previous.level_lower_re == revised.level_lower_re);
      assert (previous.level_lower_im == revised.level_lower_im);
      assert (previous.loop_gain_step == revised.loop_gain_step);
      assert (previous.loop_slope_step == revised.loop_slope_step);
    end

    if (previous.stage_active[6]) begin
      assert (previous.gain_re == revised.gain_re);
      assert (previous.gain_im == revised.gain_im);
      assert (previous.power_upper_high == revised.power_upper_high);
      assert (previous.power_upper_low == revised.power_upper_low);
      assert (previous.power_lower_high == revised.power_lower_high);
      assert (previous.power_lower_low == revised.power_lower_low);
      assert (previous.loop_gain_sum == revised.loop_gain_sum);
      assert (previous.loop_slope_sum == revised.loop_slope_sum);
    end

    if (previous.stage_active[7]) begin
      assert (previous.power_upper == revised.power_upper);
      assert (previous.power_lower == revised.power_lower);
      assert (previous.loop_gain_new == revised.loop_gain_new);
      assert (previous.loop_slope_new == revised.loop_slope_new);
    end
  end
`endif

endmodule
