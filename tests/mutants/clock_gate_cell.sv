module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK) enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
