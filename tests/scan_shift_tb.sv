`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 8192;
  // at least this many bits are compared at the measured length, so that a random pattern matches by chance
  // with odds of 2^-64 at most
  localparam int COMPARED = 64;

  logic cclk = 0;
  logic rclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire [11:0] dac_data0, dac_data1;
  wire car_frame, car_rx0_valid, car_rx1_valid, car_rx2_valid, car_rx3_valid;
  wire [13:0] car_rx0_i, car_rx0_q, car_rx1_i, car_rx1_q, car_rx2_i, car_rx2_q, car_rx3_i, car_rx3_q;
  wire [31:0] reg_rdata;
  wire reg_ack;

  ifmux dut (
    .cclk(cclk), .crst_n(1'b1), .adc_data0(12'd0), .adc_data1(12'd0),
    .dac_data0(dac_data0), .dac_data1(dac_data1), .car_frame(car_frame),
    .car_rx0_valid(car_rx0_valid), .car_rx0_i(car_rx0_i), .car_rx0_q(car_rx0_q),
    .car_rx1_valid(car_rx1_valid), .car_rx1_i(car_rx1_i), .car_rx1_q(car_rx1_q),
    .car_rx2_valid(car_rx2_valid), .car_rx2_i(car_rx2_i), .car_rx2_q(car_rx2_q),
    .car_rx3_valid(car_rx3_valid), .car_rx3_i(car_rx3_i), .car_rx3_q(car_rx3_q),
    .car_tx0_valid(1'b0), .car_tx0_i(14'd0), .car_tx0_q(14'd0),
    .car_tx1_valid(1'b0), .car_tx1_i(14'd0), .car_tx1_q(14'd0),
    .car_tx2_valid(1'b0), .car_tx2_i(14'd0), .car_tx2_q(14'd0),
    .car_tx3_valid(1'b0), .car_tx3_i(14'd0), .car_tx3_q(14'd0),
    .rclk(rclk), .rrst_n(1'b1), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(10'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  bit sent [CHAINS][MOST_CYCLES];
  bit seen [CHAINS][MOST_CYCLES];
  int cycles;
  real half_period = 20.0;

  // The bit sent before edge n is expected at scan_out before edge n + length.
  function automatic int measured_length(int chain);
    for (int length = 1; length <= cycles - COMPARED; length++) begin
      bit match = 1;
      for (int n = length; n < cycles && match; n++)
        if (seen[chain][n] != sent[chain][n - length]) match = 0;
      if (match) return length;
    end
    return 0;
  endfunction

  // The scan data is changed and the outputs are sampled while both clocks are low.
  task automatic shift(string phase, bit run_cclk, bit run_rclk);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][n] = 1'($urandom);
        seen[chain][n] = scan_out[chain];
        scan_in[chain] = sent[chain][n];
      end
      #(half_period);
      cclk = run_cclk;
      rclk = run_rclk;
      #(half_period);
      cclk = 0;
      rclk = 0;
    end
    #(half_period);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int toggles = 0;
      for (int n = 1; n < cycles; n++) toggles += int'(seen[chain][n] != seen[chain][n - 1]);
      $display("SHIFT %s %0d %0d %0d", phase, chain, measured_length(chain), toggles);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= COMPARED || cycles > MOST_CYCLES) begin
      $display("SCAN ERROR +cycles must lie between %0d and %0d", COMPARED + 1, MOST_CYCLES);
      $finish;
    end
    #(4 * half_period);
    shift("cclk", 1, 0);
    shift("rclk", 0, 1);
    shift("both", 1, 1);
    $display("SCAN DONE");
    $finish;
  end

endmodule
