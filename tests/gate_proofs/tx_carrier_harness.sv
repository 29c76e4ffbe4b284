module tx_carrier_harness (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0][31:0] word,
  input logic [2:0]       fc,
  input logic [1:0]       block_phase,
  input logic [3:0][15:0] tx_gain,
  input logic [3:0][15:0] tx_tilt,
  input logic [3:0][13:0] pilot_upper_level,
  input logic [3:0][13:0] pilot_lower_level
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  tx_carrier_previous previous (
    .*,
    .scan_en   (1'b0),
    .Z_strobe  (),
    .Z_carrier (),
    .Z_re      (),
    .Z_im      (),
    .Z_bin     ()
  );

  tx_carrier revised (
    .*,
    .scan_en   (1'b0),
    .Z_strobe  (),
    .Z_carrier (),
    .Z_re      (),
    .Z_im      (),
    .Z_bin     ()
  );

  // outputs
  always_comb begin
    assert (previous.Z_strobe == revised.Z_strobe);
    assert (previous.Z_carrier == revised.Z_carrier);
    assert (previous.Z_re == revised.Z_re);
    assert (previous.Z_im == revised.Z_im);
    assert (previous.Z_bin == revised.Z_bin);
  end

`ifndef OUTPUTS_ONLY
  // control and banks, equal in every cycle
  always_comb begin
    assert (previous.stage_active == revised.stage_active);
    assert (previous.stage_on == revised.stage_on);
    assert (previous.stage_carrier == revised.stage_carrier);
    assert (previous.stage_bin == revised.stage_bin);
    assert (previous.stage_phase == revised.stage_phase);
    assert (previous.bank_ap_re == revised.bank_ap_re);
    assert (previous.bank_ap_im == revised.bank_ap_im);
  end

  // A carrier that is on is also active, and the output registers of the previous revision are clear unless
  // stage 7 holds a sample.
  always_comb begin
    assert ((previous.stage_on & ~previous.stage_active[6:1]) == '0);
    if (!previous.stage_active[7]) begin
      assert (previous.Z_re == '0);
      assert (previous.Z_im == '0);
      assert (previous.Z_bin == '0);
    end
  end

  // stage registers, equal while their stage holds a sample
  always_comb begin
    if (previous.stage_active[1]) begin
      assert (previous.gain_re_high == revised.gain_re_high);
      assert (previous.gain_re_low == revised.gain_re_low);
      assert (previous.gain_im_high == revised.gain_im_high);
      assert (previous.gain_im_low == revised.gain_im_low);
    end

    if (previous.stage_active[2]) begin
      assert (previous.gain_re == revised.gain_re);
      assert (previous.gain_im == revised.gain_im);
    end

    for (int k = 3; k <= 5; k++)
      if (previous.stage_active[k]) begin
        assert (previous.a_re[k] == revised.a_re[k]);
        assert (previous.a_im[k] == revised.a_im[k]);
      end

    if (previous.stage_active[4]) begin
      assert (previous.tilt_re_high == revised.tilt_re_high);
      assert (previous.tilt_re_low == revised.tilt_re_low);
      assert (previous.tilt_im_high == revised.tilt_im_high);
      assert (previous.tilt_im_low == revised.tilt_im_low);
    end

    if (previous.stage_active[5]) begin
      assert (previous.tilt_re == revised.tilt_re);
      assert (previous.tilt_im == revised.tilt_im);
    end

    if (previous.stage_active[6]) begin
      assert (previous.p_re == revised.p_re);
      assert (previous.p_im == revised.p_im);
    end
  end
`endif

endmodule
