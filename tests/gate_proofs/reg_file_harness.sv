module reg_file_harness (
  input logic             clk,
  input logic             rst_n,
  input logic             access,
  input logic             we,
  input logic [9:0]       addr,
  input logic [31:0]      wdata,
  input logic [15:0]      frame_index,
  input logic [3:0]       rx_alarm,
  input logic [3:0]       rx_filling,
  input logic [3:0]       tx_filling,
  input logic [3:0]       alarm_raised,
  input logic [3:0]       tx_frame_error,
  input logic [3:0]       rx_saturated,
  input logic [3:0][15:0] gain,
  input logic [3:0][15:0] slope,
  input logic [3:0][15:0] lo_re,
  input logic [3:0][15:0] lo_im,
  input logic [3:0][23:0] pilot_upper,
  input logic [3:0][23:0] pilot_lower
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  reg_file_previous previous (
    .*,
    .rdata_next        (),
    .pilot_len         (),
    .rx_bin            (),
    .freeze_lo         (),
    .freeze_gs         (),
    .rx_delay          (),
    .dstep             (),
    .gain_target       (),
    .gmin              (),
    .gmax              (),
    .gstep             (),
    .kstep             (),
    .kmax              (),
    .alarm_level       (),
    .gain_we           (),
    .slope_we          (),
    .tx_bin            (),
    .tx_delay          (),
    .tx_gain           (),
    .tx_tilt           (),
    .pilot_upper_level (),
    .pilot_lower_level ()
  );

  reg_file revised (
    .*,
    .scan_en           (1'b0),
    .rdata_next        (),
    .pilot_len         (),
    .rx_bin            (),
    .freeze_lo         (),
    .freeze_gs         (),
    .rx_delay          (),
    .dstep             (),
    .gain_target       (),
    .gmin              (),
    .gmax              (),
    .gstep             (),
    .kstep             (),
    .kmax              (),
    .alarm_level       (),
    .gain_we           (),
    .slope_we          (),
    .tx_bin            (),
    .tx_delay          (),
    .tx_gain           (),
    .tx_tilt           (),
    .pilot_upper_level (),
    .pilot_lower_level ()
  );

  // outputs
  always_comb begin
    assert (previous.rdata_next == revised.rdata_next);
    assert (previous.pilot_len == revised.pilot_len);
    assert (previous.rx_bin == revised.rx_bin);
    assert (previous.freeze_lo == revised.freeze_lo);
    assert (previous.freeze_gs == revised.freeze_gs);
    assert (previous.rx_delay == revised.rx_delay);
    assert (previous.dstep == revised.dstep);
    assert (previous.gain_target == revised.gain_target);
    assert (previous.gmin == revised.gmin);
    assert (previous.gmax == revised.gmax);
    assert (previous.gstep == revised.gstep);
    assert (previous.kstep == revised.kstep);
    assert (previous.kmax == revised.kmax);
    assert (previous.alarm_level == revised.alarm_level);
    assert (previous.gain_we == revised.gain_we);
    assert (previous.slope_we == revised.slope_we);
    assert (previous.tx_bin == revised.tx_bin);
    assert (previous.tx_delay == revised.tx_delay);
    assert (previous.tx_gain == revised.tx_gain);
    assert (previous.tx_tilt == revised.tx_tilt);
    assert (previous.pilot_upper_level == revised.pilot_upper_level);
    assert (previous.pilot_lower_level == revised.pilot_lower_level);
  end

`ifndef OUTPUTS_ONLY
  // the two registers that no output shows
  always_comb begin
    assert (previous.scratch == revised.scratch);
    assert (previous.sticky == revised.sticky);
  end
`endif

endmodule
