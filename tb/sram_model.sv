/* verilator lint_off DECLFILENAME */
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  // output hold after a rising edge, and read access after the falling edge
  parameter real HOLD = 0.2;
  parameter real ACCESS = 3.0;

  reg [31:0] memory [0:511];
  reg        csb0_latched;
  reg        web0_latched;
  reg [3:0]  wmask0_latched;
  reg [8:0]  addr0_latched;
  reg [31:0] din0_latched;
  reg        csb1_latched;
  reg [8:0]  addr1_latched;

  // port 0
  always @(posedge clk0) begin
    csb0_latched <= csb0;
    web0_latched <= web0;
    wmask0_latched <= wmask0;
    addr0_latched <= addr0;
    din0_latched <= din0;
    dout0 <= #(HOLD) 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_latched && !web0_latched) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_latched[lane])
          memory[addr0_latched][8*lane +: 8] <= din0_latched[8*lane +: 8];
      end
    end
    if (!csb0_latched && web0_latched)
      dout0 <= #(ACCESS) memory[addr0_latched];
  end

  // port 1
  always @(posedge clk1) begin
    csb1_latched <= csb1;
    addr1_latched <= addr1;
    dout1 <= #(HOLD) 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_latched)
      dout1 <= #(ACCESS) memory[addr1_latched];
  end

endmodule
