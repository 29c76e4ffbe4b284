`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CCLK_PERIOD = 12.121;
  localparam realtime RCLK_PERIOD = 40.0;
  localparam realtime RCLK_OFFSET = 23.438;
  localparam realtime RESET_LENGTH = 120.0;

  logic cclk = 0;
  logic rclk = 0;
  logic crst_n = 0;
  logic rrst_n = 0;

  wire [11:0] dac_data0, dac_data1;
  wire car_frame, car_rx0_valid, car_rx1_valid, car_rx2_valid, car_rx3_valid;
  wire [13:0] car_rx0_i, car_rx0_q, car_rx1_i, car_rx1_q, car_rx2_i, car_rx2_q, car_rx3_i, car_rx3_q;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [7:0] scan_out;

  ifmux dut (
    .cclk(cclk), .crst_n(crst_n), .adc_data0(12'd0), .adc_data1(12'd0),
    .dac_data0(dac_data0), .dac_data1(dac_data1), .car_frame(car_frame),
    .car_rx0_valid(car_rx0_valid), .car_rx0_i(car_rx0_i), .car_rx0_q(car_rx0_q),
    .car_rx1_valid(car_rx1_valid), .car_rx1_i(car_rx1_i), .car_rx1_q(car_rx1_q),
    .car_rx2_valid(car_rx2_valid), .car_rx2_i(car_rx2_i), .car_rx2_q(car_rx2_q),
    .car_rx3_valid(car_rx3_valid), .car_rx3_i(car_rx3_i), .car_rx3_q(car_rx3_q),
    .car_tx0_valid(1'b0), .car_tx0_i(14'd0), .car_tx0_q(14'd0),
    .car_tx1_valid(1'b0), .car_tx1_i(14'd0), .car_tx1_q(14'd0),
    .car_tx2_valid(1'b0), .car_tx2_i(14'd0), .car_tx2_q(14'd0),
    .car_tx3_valid(1'b0), .car_tx3_i(14'd0), .car_tx3_q(14'd0),
    .rclk(rclk), .rrst_n(rrst_n), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(10'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  always #(CCLK_PERIOD / 2) cclk = ~cclk;

  initial begin
    #(RCLK_OFFSET);
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  // outputs by name, control first
  localparam int OUTPUTS = 18;
  localparam string NAMES [OUTPUTS] = '{
    "car_frame", "car_rx0_valid", "car_rx1_valid", "car_rx2_valid", "car_rx3_valid", "reg_ack",
    "dac_data0", "dac_data1", "car_rx0_i", "car_rx0_q", "car_rx1_i", "car_rx1_q",
    "car_rx2_i", "car_rx2_q", "car_rx3_i", "car_rx3_q", "reg_rdata", "scan_out"
  };

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(car_frame);
      1: return $isunknown(car_rx0_valid);
      2: return $isunknown(car_rx1_valid);
      3: return $isunknown(car_rx2_valid);
      4: return $isunknown(car_rx3_valid);
      5: return $isunknown(reg_ack);
      6: return $isunknown(dac_data0);
      7: return $isunknown(dac_data1);
      8: return $isunknown(car_rx0_i);
      9: return $isunknown(car_rx0_q);
      10: return $isunknown(car_rx1_i);
      11: return $isunknown(car_rx1_q);
      12: return $isunknown(car_rx2_i);
      13: return $isunknown(car_rx2_q);
      14: return $isunknown(car_rx3_i);
      15: return $isunknown(car_rx3_q);
      16: return $isunknown(reg_rdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  int samples = 0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 0;

  task automatic sample();
    samples++;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown(index)) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
  endtask

  always @(negedge cclk) if (checking) sample();
  always @(negedge rclk) if (checking) sample();

  // car_frame pulses once a frame, which shows that the netlist runs at all
  int frame_pulses = 0;
  always @(posedge car_frame) if (checking) frame_pulses++;

  int frames;

  initial begin
    if (!$value$plusargs("frames=%d", frames)) frames = 24;
    for (int index = 0; index < OUTPUTS; index++) unknown_samples[index] = 0;

    #(RESET_LENGTH);
    crst_n = 1;
    rrst_n = 1;
    checking = 1;
    repeat (8 * frames) @(posedge cclk);
    checking = 0;

    $display("XPROP samples %0d from %0.3f ns to %0.3f ns", samples, RESET_LENGTH, $realtime);
    $display("XPROP frames %0d car_frame %0d", frames, frame_pulses);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP %s %0d %0.3f", NAMES[index], unknown_samples[index],
               unknown_samples[index] > 0 ? first_unknown[index] : -1.0);
    end
    $display("XPROP DONE");
    $finish;
  end

endmodule
