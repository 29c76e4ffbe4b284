(* blackbox *)
module sram_512x32 (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);
endmodule
