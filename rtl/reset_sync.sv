module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic released;

  // assert at once, release after two edges
  synchronizer u_release (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan test drives the flops' resets straight from the pin
  assign rst_n = scan_mode ? arst_n : released;

endmodule
