`timescale 1ns / 1ps

module workload_trace_tb;

  ifmux_tb bench ();

  // the bench's rate window marks the steady-state part of the workload run
  logic rate_window;
  assign rate_window = bench.rate_window;

  initial begin
    string file;
    if (!$value$plusargs("trace=%s", file)) file = "workload.vcd";
    $dumpfile(file);
    $dumpvars(1, workload_trace_tb);
    $dumpvars(0, bench.dut);
  end

endmodule
