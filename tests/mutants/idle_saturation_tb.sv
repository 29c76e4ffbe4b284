`timescale 1ns / 1ps

// Return carrier 3 saturates while carrier 0 is off. The saturation flags of the shared datapath must stay low in
// the idle cycles between blocks, so STICKY may show carrier 3 and never carrier 0.
module idle_saturation_tb;

  localparam int ADDR_STICKY = 10'h003;
  localparam int CARRIER = 3;
  localparam int BIN = 7;

  logic        cclk = 0;
  logic        rclk = 0;
  logic        crst_n = 0;
  logic        rrst_n = 0;
  logic [11:0] adc_data0 = '0;
  logic [11:0] adc_data1 = '0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [11:0] dac_data0;
  logic [11:0] dac_data1;
  logic        car_frame;
  logic [3:0]        rx_valid;
  logic [3:0][13:0]  rx_i;
  logic [3:0][13:0]  rx_q;
  logic [7:0]  scan_out;

  ifmux dut (
    .cclk          (cclk),
    .crst_n        (crst_n),
    .adc_data0     (adc_data0),
    .adc_data1     (adc_data1),
    .dac_data0     (dac_data0),
    .dac_data1     (dac_data1),
    .car_frame     (car_frame),
    .car_rx0_valid (rx_valid[0]),
    .car_rx0_i     (rx_i[0]),
    .car_rx0_q     (rx_q[0]),
    .car_rx1_valid (rx_valid[1]),
    .car_rx1_i     (rx_i[1]),
    .car_rx1_q     (rx_q[1]),
    .car_rx2_valid (rx_valid[2]),
    .car_rx2_i     (rx_i[2]),
    .car_rx2_q     (rx_q[2]),
    .car_rx3_valid (rx_valid[3]),
    .car_rx3_i     (rx_i[3]),
    .car_rx3_q     (rx_q[3]),
    .car_tx0_valid (1'b0),
    .car_tx0_i     ('0),
    .car_tx0_q     ('0),
    .car_tx1_valid (1'b0),
    .car_tx1_i     ('0),
    .car_tx1_q     ('0),
    .car_tx2_valid (1'b0),
    .car_tx2_i     ('0),
    .car_tx2_q     ('0),
    .car_tx3_valid (1'b0),
    .car_tx3_i     ('0),
    .car_tx3_q     ('0),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #6.0605 cclk = ~cclk;
  always #20.0 rclk = ~rclk;

  // full-scale tone at the centre of the bin, two samples a cycle
  int sample = 0;

  function automatic logic [11:0] tone(input int index);
    return 12'($rtoi(1900.0 * $cos(2.0 * 3.14159265358979 * BIN * index / 16.0)));
  endfunction

  always @(posedge cclk) begin
    adc_data0 <= tone(sample);
    adc_data1 <= tone(sample + 1);
    sample <= sample + 2;
  end

  task automatic access(input bit write, input int addr, input bit [31:0] data, output bit [31:0] read_data);
    @(posedge rclk);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= 10'(addr);
    reg_wdata <= data;
    do @(posedge rclk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 0;
    @(posedge rclk);
  endtask

  initial begin
    bit [31:0] data;
    repeat (20) @(posedge rclk);
    crst_n = 1;
    rrst_n = 1;
    repeat (10) @(posedge rclk);

    // carrier 3 on bin 7 with its loops frozen and the largest gain, carrier 0 off
    access(1, 10'h100 | (CARRIER << 6) | 4'h0, 32'h300 | BIN, data);
    access(1, 10'h100 | (CARRIER << 6) | 4'h8, 32'hFFFF, data);
    repeat (2000) @(posedge cclk);
    access(0, ADDR_STICKY, 0, data);

    if (!data[8 + CARRIER]) begin
      $display("TEST FAIL: carrier %0d did not saturate, STICKY %h", CARRIER, data);
      $fatal(1);
    end
    if (data[8]) begin
      $display("TEST FAIL: carrier 0 is off but its saturation flag is set, STICKY %h", data);
      $fatal(1);
    end
    $display("TEST PASS: STICKY %h", data);
    $finish;
  end

endmodule
