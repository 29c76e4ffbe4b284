module reg_file #(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             we,
  input  logic [9:0]       addr,
  (* keep *)
  input  logic [31:0]      wdata,
  (* keep *)
  output logic [31:0]      rdata_next,

  input  logic [15:0]      frame_index,
  input  logic [3:0]       rx_alarm,
  input  logic [3:0]       rx_filling,
  input  logic [3:0]       tx_filling,
  input  logic [3:0]       alarm_raised,
  input  logic [3:0]       tx_frame_error,
  input  logic [3:0]       rx_saturated,
  input  logic [3:0][15:0] gain,
  input  logic [3:0][15:0] slope,
  input  logic [3:0][15:0] lo_re,
  input  logic [3:0][15:0] lo_im,
  input  logic [3:0][23:0] pilot_upper,
  input  logic [3:0][23:0] pilot_lower,

  output logic [2:0]       pilot_len,
  output logic [3:0][2:0]  rx_bin,
  output logic [3:0]       freeze_lo,
  output logic [3:0]       freeze_gs,
  output logic [3:0][9:0]  rx_delay,
  output logic [3:0][3:0]  dstep,
  output logic [3:0][23:0] gain_target,
  output logic [3:0][15:0] gmin,
  output logic [3:0][15:0] gmax,
  output logic [3:0][4:0]  gstep,
  output logic [3:0][4:0]  kstep,
  output logic [3:0][13:0] kmax,
  output logic [3:0][23:0] alarm_level,
  output logic [3:0]       gain_we,
  output logic [3:0]       slope_we,

  output logic [3:0][2:0]  tx_bin,
  output logic [3:0][9:0]  tx_delay,
  output logic [3:0][15:0] tx_gain,
  output logic [3:0][15:0] tx_tilt,
  output logic [3:0][13:0] pilot_upper_level,
  output logic [3:0][13:0] pilot_lower_level
);

  localparam logic [23:0] IDENTITY = 24'h49464D;
  localparam logic [31:0] RX_LATENCY = 32'd24;
  localparam logic [31:0] TX_LATENCY = 32'd21;
  localparam logic [9:0]  DELAY_MAX = 10'd512;

  // global page
  localparam logic [2:0] ID_ADDR = 3'h0;
  localparam logic [2:0] CONTROL_ADDR = 3'h1;
  localparam logic [2:0] STATUS_ADDR = 3'h2;
  localparam logic [2:0] RX_LATENCY_ADDR = 3'h4;
  localparam logic [2:0] TX_LATENCY_ADDR = 3'h5;
  localparam logic [2:0] FRAME_ADDR = 3'h6;
  localparam logic [2:0] SCRATCH_ADDR = 3'h7;
  localparam logic [9:0] STICKY_ADDR = 10'h003;

  // return carrier page
  localparam logic [3:0] RX_CONFIG_ADDR = 4'h0;
  localparam logic [3:0] RX_DELAY_ADDR = 4'h1;
  localparam logic [3:0] LO_STEP_ADDR = 4'h2;
  localparam logic [3:0] GAIN_TARGET_ADDR = 4'h3;
  localparam logic [3:0] GAIN_LIMITS_ADDR = 4'h4;
  localparam logic [3:0] LOOP_STEPS_ADDR = 4'h5;
  localparam logic [3:0] SLOPE_LIMIT_ADDR = 4'h6;
  localparam logic [3:0] ALARM_LEVEL_ADDR = 4'h7;
  localparam logic [3:0] GAIN_ADDR = 4'h8;
  localparam logic [3:0] SLOPE_ADDR = 4'h9;
  localparam logic [3:0] LO_LEAKAGE_ADDR = 4'hA;
  localparam logic [3:0] PILOT_UPPER_ADDR = 4'hB;
  localparam logic [3:0] PILOT_LOWER_ADDR = 4'hC;

  // transmit carrier page
  localparam logic [2:0] TX_CONFIG_ADDR = 3'h0;
  localparam logic [2:0] TX_DELAY_ADDR = 3'h1;
  localparam logic [2:0] TX_GAIN_ADDR = 3'h2;
  localparam logic [2:0] TX_TILT_ADDR = 3'h3;
  localparam logic [2:0] PILOT_LEVEL_ADDR = 3'h4;

  logic        write;
  logic        global_page;
  logic        rx_page;
  logic        tx_page;
  logic [1:0]  carrier;
  logic [3:0]  offset;
  logic [9:0]  delay_written;
  logic [31:0] scratch;
  logic [11:0] sticky;
  logic [11:0] sticky_events;
  (* keep *)
  logic        sticky_we;
  (* keep *)
  logic        sticky_rd_sel;
  logic [31:0] global_rdata;
  logic [31:0] rx_rdata;
  logic [31:0] tx_rdata;

  // decode
  assign write = access && we;
  assign global_page = addr[9:3] == 7'd0;
  assign rx_page = addr[9:8] == 2'd1 && addr[5:4] == 2'd0;
  assign tx_page = addr[9:8] == 2'd2 && addr[5:3] == 3'd0;
  assign carrier = addr[7:6];
  assign offset = addr[3:0];
  assign delay_written = wdata[9:0] > DELAY_MAX ? DELAY_MAX : wdata[9:0];

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_len <= 3'd0;
      scratch <= 32'd0;
    end else if (write && global_page) begin
      if (addr[2:0] == CONTROL_ADDR)
        pilot_len <= wdata[2:0];
      if (addr[2:0] == SCRATCH_ADDR)
        scratch <= wdata;
    end
  end

  // sticky status, an event beats a clear in the same cycle
  assign sticky_we = write && addr == STICKY_ADDR;
  assign sticky_events = {rx_saturated, tx_frame_error, alarm_raised};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sticky <= 12'd0;
    else
      sticky <= (sticky & ~(wdata[11:0] & {12{sticky_we}})) | sticky_events;
  end

  // return carrier registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        rx_bin[c] <= 3'd0;
        freeze_lo[c] <= 1'b1;
        freeze_gs[c] <= 1'b1;
        rx_delay[c] <= 10'd0;
        dstep[c] <= 4'd15;
        gain_target[c] <= 24'd0;
        gmin[c] <= 16'h0000;
        gmax[c] <= 16'hFFFF;
        gstep[c] <= 5'd31;
        kstep[c] <= 5'd31;
        kmax[c] <= 14'd0;
        alarm_level[c] <= 24'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write && rx_page && carrier == 2'(c)) begin
          case (offset)
            RX_CONFIG_ADDR: begin
              rx_bin[c] <= wdata[2:0];
              freeze_lo[c] <= wdata[8];
              freeze_gs[c] <= wdata[9];
            end
            RX_DELAY_ADDR: rx_delay[c] <= delay_written;
            LO_STEP_ADDR: dstep[c] <= wdata[3:0];
            GAIN_TARGET_ADDR: gain_target[c] <= wdata[23:0];
            GAIN_LIMITS_ADDR: begin
              gmin[c] <= wdata[15:0];
              gmax[c] <= wdata[31:16];
            end
            LOOP_STEPS_ADDR: begin
              gstep[c] <= wdata[4:0];
              kstep[c] <= wdata[12:8];
            end
            SLOPE_LIMIT_ADDR: kmax[c] <= wdata[13:0];
            ALARM_LEVEL_ADDR: alarm_level[c] <= wdata[23:0];
            default: ;
          endcase
        end
      end
    end
  end

  // host writes of the loop state, one-cycle strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_we <= 4'd0;
      slope_we <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        gain_we[c] <= write && rx_page && carrier == 2'(c) && offset == GAIN_ADDR;
        slope_we[c] <= write && rx_page && carrier == 2'(c) && offset == SLOPE_ADDR;
      end
    end
  end

  // transmit carrier registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        tx_bin[c] <= 3'd0;
        tx_delay[c] <= 10'd0;
        tx_gain[c] <= 16'd4096;
        tx_tilt[c] <= 16'd0;
        pilot_upper_level[c] <= 14'd0;
        pilot_lower_level[c] <= 14'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write && tx_page && carrier == 2'(c)) begin
          case (offset[2:0])
            TX_CONFIG_ADDR: tx_bin[c] <= wdata[2:0];
            TX_DELAY_ADDR: tx_delay[c] <= delay_written;
            TX_GAIN_ADDR: tx_gain[c] <= wdata[15:0];
            TX_TILT_ADDR: tx_tilt[c] <= wdata[15:0];
            PILOT_LEVEL_ADDR: begin
              pilot_upper_level[c] <= wdata[13:0];
              pilot_lower_level[c] <= wdata[29:16];
            end
            default: ;
          endcase
        end
      end
    end
  end

  // read data
  always_comb begin
    global_rdata = 32'd0;
    if (global_page) begin
      case (addr[2:0])
        ID_ADDR: global_rdata = {IDENTITY, 4'(TAPS), 4'd0};
        CONTROL_ADDR: global_rdata = {29'd0, pilot_len};
        STATUS_ADDR: global_rdata = {20'd0, tx_filling, rx_filling, rx_alarm};
        RX_LATENCY_ADDR: global_rdata = RX_LATENCY;
        TX_LATENCY_ADDR: global_rdata = TX_LATENCY;
        FRAME_ADDR: global_rdata = {16'd0, frame_index};
        SCRATCH_ADDR: global_rdata = scratch;
        default: global_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    rx_rdata = 32'd0;
    if (rx_page) begin
      case (offset)
        RX_CONFIG_ADDR: rx_rdata = {22'd0, freeze_gs[carrier], freeze_lo[carrier], 5'd0, rx_bin[carrier]};
        RX_DELAY_ADDR: rx_rdata = {22'd0, rx_delay[carrier]};
        LO_STEP_ADDR: rx_rdata = {28'd0, dstep[carrier]};
        GAIN_TARGET_ADDR: rx_rdata = {8'd0, gain_target[carrier]};
        GAIN_LIMITS_ADDR: rx_rdata = {gmax[carrier], gmin[carrier]};
        LOOP_STEPS_ADDR: rx_rdata = {19'd0, kstep[carrier], 3'd0, gstep[carrier]};
        SLOPE_LIMIT_ADDR: rx_rdata = {18'd0, kmax[carrier]};
        ALARM_LEVEL_ADDR: rx_rdata = {8'd0, alarm_level[carrier]};
        GAIN_ADDR: rx_rdata = {16'd0, gain[carrier]};
        SLOPE_ADDR: rx_rdata = {16'd0, slope[carrier]};
        LO_LEAKAGE_ADDR: rx_rdata = {lo_im[carrier], lo_re[carrier]};
        PILOT_UPPER_ADDR: rx_rdata = {8'd0, pilot_upper[carrier]};
        PILOT_LOWER_ADDR: rx_rdata = {8'd0, pilot_lower[carrier]};
        default: rx_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    tx_rdata = 32'd0;
    if (tx_page) begin
      case (offset[2:0])
        TX_CONFIG_ADDR: tx_rdata = {29'd0, tx_bin[carrier]};
        TX_DELAY_ADDR: tx_rdata = {22'd0, tx_delay[carrier]};
        TX_GAIN_ADDR: tx_rdata = {16'd0, tx_gain[carrier]};
        TX_TILT_ADDR: tx_rdata = {16'd0, tx_tilt[carrier]};
        PILOT_LEVEL_ADDR: tx_rdata = {2'd0, pilot_lower_level[carrier], 2'd0, pilot_upper_level[carrier]};
        default: tx_rdata = 32'd0;
      endcase
    end
  end

  // bit 31 of the sticky word is reserved and reads 0
  assign sticky_rd_sel = addr == STICKY_ADDR;
  assign rdata_next = global_rdata | rx_rdata | tx_rdata | {20'd0, sticky & {12{sticky_rd_sel}}};

endmodule
