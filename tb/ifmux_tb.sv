`timescale 1ns / 1ps

module ifmux_tb;
  import ifmux_model_pkg::*;

  logic cclk = 0;
  logic rclk = 0;
  logic crst_n = 1;
  logic rrst_n = 1;
  logic [11:0] adc_data0 = 0;
  logic [11:0] adc_data1 = 0;
  logic [11:0] dac_data0;
  logic [11:0] dac_data1;
  logic car_frame;
  logic [3:0] rx_valid;
  logic [3:0][13:0] rx_i;
  logic [3:0][13:0] rx_q;
  logic [3:0] tx_valid = 0;
  logic [3:0][13:0] tx_i = 0;
  logic [3:0][13:0] tx_q = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  ifmux dut (
    .cclk(cclk),
    .crst_n(crst_n),
    .adc_data0(adc_data0),
    .adc_data1(adc_data1),
    .dac_data0(dac_data0),
    .dac_data1(dac_data1),
    .car_frame(car_frame),
    .car_rx0_valid(rx_valid[0]),
    .car_rx0_i(rx_i[0]),
    .car_rx0_q(rx_q[0]),
    .car_rx1_valid(rx_valid[1]),
    .car_rx1_i(rx_i[1]),
    .car_rx1_q(rx_q[1]),
    .car_rx2_valid(rx_valid[2]),
    .car_rx2_i(rx_i[2]),
    .car_rx2_q(rx_q[2]),
    .car_rx3_valid(rx_valid[3]),
    .car_rx3_i(rx_i[3]),
    .car_rx3_q(rx_q[3]),
    .car_tx0_valid(tx_valid[0]),
    .car_tx0_i(tx_i[0]),
    .car_tx0_q(tx_q[0]),
    .car_tx1_valid(tx_valid[1]),
    .car_tx1_i(tx_i[1]),
    .car_tx1_q(tx_q[1]),
    .car_tx2_valid(tx_valid[2]),
    .car_tx2_i(tx_i[2]),
    .car_tx2_q(tx_q[2]),
    .car_tx3_valid(tx_valid[3]),
    .car_tx3_i(tx_i[3]),
    .car_tx3_q(tx_q[3]),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  real period_ns = 12.121;
  int unsigned seed = 1;
  int unsigned prng_state = 1;
  real cclk_high = 6.06;
  real cclk_low = 6.061;
  real rclk_offset = 7.0;
  bit clocks_on = 0;

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_range(int lo, int hi);
    return lo + int'(random32() % 32'(hi - lo + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, %0t ps)", message, test_name, $time);
    $error("%s", message);
    $finish;
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(cclk_low);
      cclk = 1;
      #(cclk_high);
      cclk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #(rclk_offset);
    forever begin
      rclk = 1;
      #20.0;
      rclk = 0;
      #20.0;
    end
  end

  // timeline of the converter domain, cycle 0 is the first with fc = 0 after a reset
  longint abs_cycle = 0;
  longint cycle = 0;
  bit running = 0;
  int release_edges = 0;
  int reset_edges = 0;
  int timeline_count = 0;
  bit judge_outputs = 0;
  bit bring_up = 0;
  bit judge_register_port = 0;
  int taps = 0;

  ifmux_regs regs;
  // the return and transmit halves never meet, so each keeps its own candidates
  ifmux_model cands [$];
  ifmux_model rx_cands [$];
  ifmux_model tx_cands [$];
  ifmux_model previous_rx [$];
  ifmux_model previous_tx [$];

  // register writes on their way to the pipeline, one list a lane
  typedef struct {
    int lane;
    int addr;
    bit [31:0] data;
    longint t_req;
    longint t_ack;
    bit acked;
  } change_t;
  change_t changes [$];
  int peak_candidates = 0;
  longint debug_from = -1;
  bit trace_candidates = 0;
  // cycles of a block in which each lane samples its fields: the bin transform, the carrier
  // datapath and the delay line on the return side, capture, delay line and carrier datapath on
  // the transmit side, each with two cycles of margin
  int lane_early [LANES] = '{2, 12, 19, 5, 6, 9};
  int lane_late [LANES] = '{6, 26, 26, 9, 10, 20};

  // stimulus record, one entry a block
  int x_blocks [64][16];
  bit tx_cap_valid [64][4];
  int tx_cap_i [64][4];
  int tx_cap_q [64][4];
  bit tx_cap_error [64][4];

  // return stimulus: tones with a level per carrier, noise, or special patterns
  typedef struct {
    real freq;
    real amp;
    real phase;
    int group;
  } tone_t;
  tone_t tones [$];
  real group_level [8] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};
  int adc_noise = 0;
  int adc_mode = 0;
  longint adc_start_sample = 0;

  localparam int ADC_TONES = 0;
  localparam int ADC_SQUARE = 1;
  localparam int ADC_RANDOM = 2;

  // transmit stimulus per carrier
  localparam int TX_OFF = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_CONSTANT = 2;
  localparam int TX_EXTREME = 3;
  localparam int TX_MARKER = 4;
  localparam int TX_SPARSE = 5;
  int tx_mode [4] = '{0, 0, 0, 0};
  int tx_amp [4] = '{4000, 4000, 4000, 4000};
  int tx_const_i [4] = '{0, 0, 0, 0};
  int tx_const_q [4] = '{0, 0, 0, 0};
  longint tx_marker_block [4] = '{-1, -1, -1, -1};
  int frame_error_fc [4] = '{-1, -1, -1, -1};
  int frame_error_count [4] = '{0, 0, 0, 0};
  longint frame_error_at [4] = '{-1, -1, -1, -1};

  // latency and rate measurement
  bit rx_probe [4] = '{0, 0, 0, 0};
  longint rx_probe_origin = 0;
  bit tx_probe = 0;
  longint tx_probe_origin = 0;
  int rx_latency_seen [$];
  int tx_latency_seen [$];
  bit rate_window = 0;
  int rx_count [4] = '{0, 0, 0, 0};
  int tx_count [4] = '{0, 0, 0, 0};
  realtime rate_start = 0;
  realtime rate_stop = 0;

  function automatic int hash32(longint n);
    int unsigned h = 32'(n) * 32'h9E3779B1 ^ 32'(n >> 32);
    h ^= h >> 15;
    h *= 32'h85EBCA6B;
    h ^= h >> 13;
    h *= 32'hC2B2AE35;
    h ^= h >> 16;
    return int'(h);
  endfunction

  function automatic int adc_sample(longint n);
    real sum = 0.0;
    int value;
    if (n < adc_start_sample) return 0;
    case (adc_mode)
      ADC_SQUARE: return ((n / 2) % 2 == 0) ? 2047 : -2048;
      ADC_RANDOM: return ((hash32(n) & 1) != 0) ? 2047 - (hash32(n + 7) & 3) : -2048 + (hash32(n + 7) & 3);
      default: ;
    endcase
    foreach (tones[t])
      sum += tones[t].amp * group_level[tones[t].group] *
             $cos(2.0 * 3.14159265358979323846 * tones[t].freq * n + tones[t].phase);
    value = int'(sum);
    if (adc_noise > 0) value += (hash32(n ^ 64'h5A5A) % (adc_noise + 1));
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  function automatic void add_tone(real freq, real amp, real phase, int group);
    tone_t t;
    t.freq = freq;
    t.amp = amp;
    t.phase = phase;
    t.group = group;
    tones.push_back(t);
  endfunction

  function automatic void tx_sample(int c, longint m, output bit valid, output int i, output int q);
    int h = hash32(m * 8 + c + 1000);
    int h2 = hash32(m * 8 + c + 77777);
    valid = 0;
    i = h % 8192;
    q = h2 % 8192;
    case (tx_mode[c])
      TX_RANDOM: begin
        valid = 1;
        i = (h % (tx_amp[c] + 1));
        q = (h2 % (tx_amp[c] + 1));
      end
      TX_CONSTANT: begin
        valid = 1;
        i = tx_const_i[c];
        q = tx_const_q[c];
      end
      TX_EXTREME: begin
        valid = 1;
        i = (h & 1) ? 8191 : -8192;
        q = (h & 2) ? 8191 : -8192;
      end
      TX_MARKER: begin
        valid = m == tx_marker_block[c];
        i = valid ? 8191 : i;
        q = valid ? 0 : q;
      end
      TX_SPARSE: valid = (h2 & 3) != 0;
      default: ;
    endcase
  endfunction

  function automatic void drive_cycle();
    int fc = int'(cycle % 8);
    longint m = cycle / 8;
    int slot = int'(m % 64);
    int x0 = adc_sample(16 * m + 2 * fc);
    int x1 = adc_sample(16 * m + 2 * fc + 1);
    x_blocks[slot][2 * fc] = x0;
    x_blocks[slot][2 * fc + 1] = x1;
    adc_data0 <= 12'(x0);
    adc_data1 <= 12'(x1);
    for (int c = 0; c < 4; c++) begin
      bit valid;
      int i, q;
      if (fc == 0) tx_cap_error[slot][c] = 0;
      tx_sample(c, m, valid, i, q);
      if (fc == 7) begin
        tx_cap_valid[slot][c] = valid;
        tx_cap_i[slot][c] = i;
        tx_cap_q[slot][c] = q;
        if (valid && tx_mode[c] == TX_MARKER) begin
          tx_probe = 1;
          tx_probe_origin = cycle;
        end
        if (rate_window && valid) tx_count[c]++;
      end else begin
        valid = 0;
        if (frame_error_fc[c] >= 0 && frame_error_fc[c] < 7) valid = fc == frame_error_fc[c];
        if (frame_error_fc[c] == 8) valid = fc == int'((m + c) % 7);
        if (frame_error_at[c] == cycle) valid = 1;
        if (valid) begin
          tx_cap_error[slot][c] = 1;
          frame_error_count[c]++;
        end
      end
      tx_valid[c] <= valid;
      tx_i[c] <= 14'(i);
      tx_q[c] <= 14'(q);
    end
  endfunction

  // inputs while the converter domain is held in reset carry junk, then zero until cycle 0
  function automatic void drive_idle();
    int h = hash32(abs_cycle);
    if (!crst_n) begin
      adc_data0 <= 12'(h);
      adc_data1 <= 12'(h >> 12);
      tx_valid <= 4'(h >> 24);
      tx_i <= {4{14'(h)}};
      tx_q <= {4{14'(h >> 3)}};
    end else begin
      adc_data0 <= 0;
      adc_data1 <= 0;
      tx_valid <= 0;
      tx_i <= 0;
      tx_q <= 0;
    end
  endfunction

  // candidate models, one for each switch point still consistent with the pins
  function automatic void fork_and_step(bit return_side, longint block);
    ifmux_model next [$];
    int first = return_side ? LANE_RX_BIN : LANE_TX_BIN;
    cands = return_side ? rx_cands : tx_cands;
    foreach (cands[n]) begin
      int least [3];
      int most [3];
      int position [3][8];
      for (int l = 0; l < 3; l++) begin
        int lane = first + l;
        least[l] = 0;
        most[l] = 0;
        for (int i = cands[n].applied[lane]; i < changes.size() && most[l] < 8; i++) begin
          if (changes[i].lane != lane) continue;
          if (8 * block + lane_late[lane] < changes[i].t_req + 2) break;
          position[l][most[l]] = i;
          most[l]++;
          if (changes[i].acked && 8 * block + lane_early[lane] > changes[i].t_ack - 2) least[l] = most[l];
        end
      end
      for (int a = least[0]; a <= most[0]; a++)
        for (int b = least[1]; b <= most[1]; b++)
          for (int d = least[2]; d <= most[2]; d++) begin
            bit last = a == most[0] && b == most[1] && d == most[2];
            ifmux_model m = last ? cands[n] : cands[n].copy();
            int count [3] = '{a, b, d};
            for (int l = 0; l < 3; l++) begin
              int lane = first + l;
              for (int i = 0; i < count[l]; i++) begin
                change_t ch = changes[position[l][i]];
                m.apply(lane, ch.addr, ch.data);
                m.applied[lane] = position[l][i] + 1;
              end
            end
            next.push_back(m);
          end
    end
    cands = next;
    merge_candidates();
    next = cands;
    if (next.size() > 400) begin
      foreach (changes[i])
        if (changes[i].t_req > cycle - 200)
          $display("  lane %0d: write %h <- %h, requested in cycle %0d, acknowledged in cycle %0d", changes[i].lane,
                   changes[i].addr, changes[i].data, changes[i].t_req, changes[i].t_ack);
      $display("  candidates 0 and 1 differ in: %s", cands[0].difference(cands[1]));
      fail($sformatf("bench: %0d switch candidates, too many changes in flight", next.size()));
    end
    foreach (next[n]) begin
      if (return_side) next[n].rx_step(x_blocks[block % 64]);
      else next[n].tx_step(tx_cap_valid[block % 64], tx_cap_i[block % 64], tx_cap_q[block % 64],
                           tx_cap_error[block % 64]);
      if (next[n].ambiguous_stimulus) fail("bench: a loop update and a dump fall in one block");
    end
    cands = next;
    merge_candidates();
    if (return_side) rx_cands = cands;
    else tx_cands = cands;
    if (cands.size() > peak_candidates) peak_candidates = cands.size();
    if (trace_candidates && cands.size() > 8)
      $display("trace cycle %0d %s block %0d: %0d candidates", cycle, return_side ? "return" : "transmit", block,
               cands.size());
    if (debug_from >= 0 && cycle >= debug_from && return_side)
      foreach (cands[n])
        $display("debug block %0d model %0d: applied %0d bins %0d %0d %0d %0d fill %0d %0d %0d %0d%s", block, n,
                 cands[n].applied[0], cands[n].previous_bin[0], cands[n].previous_bin[1], cands[n].previous_bin[2],
                 cands[n].previous_bin[3], cands[n].line_remaining[0], cands[n].line_remaining[1],
                 cands[n].line_remaining[2], cands[n].line_remaining[3],
                 $sformatf(" next %h out %h wp %0d", cands[n].line_mem[3][cands[n].line_wp[3]], cands[n].rx_out[3],
                 cands[n].line_wp[3]));
  endfunction

  function automatic void merge_candidates();
    ifmux_model kept [$];
    longint kept_digest [$];
    if (cands.size() < 2) return;
    foreach (cands[n]) begin
      ifmux_model m = cands[n];
      longint d = m.digest();
      bit duplicate = 0;
      foreach (kept_digest[k])
        if (!duplicate && kept_digest[k] == d && kept[k].same_state(m)) begin
          duplicate = 1;
          kept[k].absorb(m);
        end
      if (!duplicate) begin
        kept.push_back(m);
        kept_digest.push_back(d);
      end
    end
    cands = kept;
  endfunction

  function automatic void start_timeline();
    ifmux_model m = new(taps);
    ifmux_model t = new(taps);
    rx_cands.delete();
    rx_cands.push_back(m);
    tx_cands.delete();
    tx_cands.push_back(t);
    changes.delete();
    timeline_count++;
  endfunction

  function automatic void converter_reset_asserted();
    running = 0;
    release_edges = 0;
    reset_edges = 0;
    resolve_reads(1);
    previous_rx = rx_cands;
    previous_tx = tx_cands;
    rx_cands.delete();
    tx_cands.delete();
    changes.delete();
    if (regs != null) regs.reset();
  endfunction

  int converter_resets = 0;
  realtime converter_reset_at [int];

  always @(negedge crst_n) begin
    converter_resets++;
    converter_reset_at[converter_resets] = $realtime;
    converter_reset_asserted();
  end

  // with scan_mode the reset is released straight from the pin, so fc = 0 in the cycle of the release
  always @(posedge crst_n) begin
    if (scan_mode && !bring_up) begin
      running = 1;
      release_edges = 0;
      cycle = 0;
      start_timeline();
      drive_cycle();
    end
  end

  always @(posedge cclk) begin
    abs_cycle++;
    if (!crst_n || bring_up) begin
      running = 0;
      release_edges = 0;
      reset_edges++;
    end else if (!running) begin
      release_edges++;
      if (release_edges == 2) begin
        running = 1;
        cycle = 0;
        start_timeline();
      end
    end else begin
      cycle++;
    end
    if (running) begin
      if (cycle >= 31 && cycle % 8 == 7) fork_and_step(1, (cycle - 31) / 8);
      if (cycle >= 28 && cycle % 8 == 4) fork_and_step(0, (cycle - 28) / 8);
      resolve_reads(0);
      drive_cycle();
    end else begin
      drive_idle();
    end
  end

  // pins against the candidates
  function automatic string pins_text();
    string s = $sformatf("frame %0d fc %0d: car_frame %0b dac %0d %0d", cycle / 8, cycle % 8, car_frame,
                         $signed(dac_data0), $signed(dac_data1));
    for (int c = 0; c < 4; c++)
      s = {s, $sformatf(" | rx%0d v%0b %0d %0d", c, rx_valid[c], $signed(rx_i[c]), $signed(rx_q[c]))};
    return s;
  endfunction

  function automatic string expected_text(ifmux_model m, ifmux_model t);
    int fc = int'(cycle % 8);
    string s;
    int j = (fc + 4) % 8;
    s = $sformatf("expected dac %0d %0d", (cycle >= 28) ? t.dac[2 * j] : 0, (cycle >= 28) ? t.dac[2 * j + 1] : 0);
    for (int c = 0; c < 4; c++) begin
      bit [31:0] w = (fc == 7 && cycle >= 31) ? m.rx_out[c] : 0;
      s = {s, $sformatf(" | rx%0d v%0b %0d %0d", c, w[28], $signed(w[13:0]), $signed(w[27:14]))};
    end
    return s;
  endfunction

  function automatic void check_cycle();
    int fc = int'(cycle % 8);
    ifmux_model kept [$];
    ifmux_model kept_tx [$];
    if (car_frame !== (fc == 7)) fail($sformatf("car_frame is %b in cycle %0d (fc %0d)", car_frame, cycle, fc));
    foreach (rx_cands[n]) begin
      bit ok = 1;
      for (int c = 0; c < 4; c++) begin
        bit [31:0] w = (fc == 7 && cycle >= 31) ? rx_cands[n].rx_out[c] : 0;
        if (rx_valid[c] !== w[28] || rx_i[c] !== w[13:0] || rx_q[c] !== w[27:14]) begin
          ok = 0;
          if (debug_from >= 0 && cycle >= debug_from)
            $display("debug cycle %0d: return model %0d differs on carrier %0d, expected %h", cycle, n, c, w);
        end
      end
      if (ok) kept.push_back(rx_cands[n]);
    end
    foreach (tx_cands[n]) begin
      bit ok = 1;
      int j = (fc + 4) % 8;
      if (cycle >= 28) begin
        if (dac_data0 !== 12'(tx_cands[n].dac[2 * j]) || dac_data1 !== 12'(tx_cands[n].dac[2 * j + 1])) ok = 0;
      end else if (dac_data0 !== 0 || dac_data1 !== 0) ok = 0;
      if (ok) kept_tx.push_back(tx_cands[n]);
    end
    if (kept.size() == 0 || kept_tx.size() == 0) begin
      $display("ERROR pins differ from the model in cycle %0d after reset %0d", cycle, timeline_count);
      foreach (changes[i])
        if (changes[i].t_req > cycle - 120 || (kept.size() == 0 ? changes[i].lane < 3 : changes[i].lane >= 3))
          $display("  lane %0d: write %h <- %h, requested in cycle %0d, acknowledged in cycle %0d", changes[i].lane,
                   changes[i].addr, changes[i].data, changes[i].t_req, changes[i].t_ack);
      $display("  seen     %s", pins_text());
      foreach (rx_cands[n])
        if (n < 4) $display("  return model %0d: fill left %0d %0d %0d %0d", n, rx_cands[n].line_remaining[0],
                            rx_cands[n].line_remaining[1], rx_cands[n].line_remaining[2], rx_cands[n].line_remaining[3]);
      for (int n = 0; n < 4; n++)
        if (n < rx_cands.size() && n < tx_cands.size())
          $display("  model %0d %s (return block %0d, transmit block %0d)", n,
                   expected_text(rx_cands[n], tx_cands[n]), rx_cands[n].rx_index - 1, tx_cands[n].tx_index - 1);
      fail(kept.size() == 0 ? "return outputs differ from the reference model"
                            : "DAC outputs differ from the reference model");
    end
    rx_cands = kept;
    tx_cands = kept_tx;

    // measurements at the pins
    for (int c = 0; c < 4; c++) begin
      if (rx_probe[c] && rx_valid[c] === 1 && (rx_i[c] != 0 || rx_q[c] != 0)) begin
        rx_latency_seen.push_back(int'(cycle - rx_probe_origin));
        rx_probe[c] = 0;
      end
      if (rate_window && rx_valid[c] === 1) rx_count[c]++;
    end
    if (tx_probe && (dac_data0 != 0 || dac_data1 != 0)) begin
      tx_latency_seen.push_back(int'(cycle - tx_probe_origin));
      tx_probe = 0;
    end
  endfunction

  function automatic void check_quiet();
    if (car_frame !== 0 || rx_valid !== 0 || rx_i !== 0 || rx_q !== 0 || dac_data0 !== 0 || dac_data1 !== 0)
      fail($sformatf("outputs not zero while the converter domain is in reset: %s", pins_text()));
  endfunction

  always @(negedge cclk) begin
    if (running && crst_n) check_cycle();
    else if (judge_outputs && (timeline_count > 0 || reset_edges >= 2)) check_quiet();
  end

  // register port
  bit host_waiting = 0;
  bit previous_ack = 0;
  bit [31:0] rdata_hold = 0;
  bit holding_known = 0;
  bit [31:0] holding_value = 0;
  int ack_count = 0;
  int request_count = 0;
  int rclk_reset_edges = 0;

  int crst_low_rclk_edges = 0;

  always @(posedge rclk) begin
    if (!rrst_n) rclk_reset_edges++;
    else rclk_reset_edges = 0;
    if (!crst_n) crst_low_rclk_edges++;
    else crst_low_rclk_edges = 0;
  end

  always @(negedge rclk) begin
    if (!rrst_n) begin
      if (judge_register_port && (reg_ack !== 0 || reg_rdata !== 0))
        fail($sformatf("reg_ack %b reg_rdata %h while rrst_n is low", reg_ack, reg_rdata));
      rdata_hold = 0;
      previous_ack = 0;
    end else if (judge_register_port) begin
      if (reg_ack === 1) begin
        if (previous_ack) fail("reg_ack high for two cycles");
        if (!host_waiting) fail("reg_ack without a request");
        if (crst_low_rclk_edges >= 4) fail("reg_ack while the converter domain is held in reset");
        ack_count++;
        rdata_hold = reg_rdata;
      end else if (reg_ack !== 0) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end else if (reg_rdata !== rdata_hold) begin
        fail($sformatf("reg_rdata changed from %h to %h without reg_ack", rdata_hold, reg_rdata));
      end
      previous_ack = reg_ack === 1;
    end
  end

  typedef struct {
    bit we;
    int addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit completed;
    bit crossed_reset;
    bit reset_before_ack;
    bit ack_in_reset;
    bit reset_after_ack;
    bit [31:0] value_before;
    bit [31:0] value_alternative;
    longint t_req;
    longint t_ack;
    int timeline;
  } access_t;

  longint host_timeout_cycles = 400;

  // one access as the host sees it; cut short when the host's own domain is reset
  task automatic bus_access(inout access_t a);
    int waited = 0;
    int timeline_start;
    int resets_start;
    int resets_at_ack;
    realtime raised;
    bit low_at_request;
    @(posedge rclk);
    while (!rrst_n) @(posedge rclk);
    timeline_start = timeline_count;
    resets_start = converter_resets;
    a.value_before = (regs != null && a.addr < 1024) ? regs.value[a.addr] : 0;
    a.value_alternative = a.value_before;
    if (regs != null && a.addr == ADDR_SCRATCH)
      if (!regs.scratch_known) begin
        a.value_before = regs.scratch_choices[0];
        a.value_alternative = regs.scratch_choices[1];
      end
    a.t_req = running ? cycle : -1;
    a.crossed_reset = !running;
    a.completed = 0;
    a.ack_in_reset = 0;
    a.reset_before_ack = 0;
    a.reset_after_ack = 0;
    raised = $realtime;
    low_at_request = !crst_n;
    resets_at_ack = resets_start;
    reg_req <= 1;
    reg_we <= a.we;
    reg_addr <= 10'(a.addr);
    reg_wdata <= a.wdata;
    host_waiting = 1;
    request_count++;
    forever begin
      @(negedge rclk);
      if (!crst_n || !running) a.crossed_reset = 1;
      if (!rrst_n) break;
      if (reg_ack === 1) begin
        a.rdata = reg_rdata;
        a.completed = 1;
        a.ack_in_reset = !crst_n;
        resets_at_ack = converter_resets;
        break;
      end
      if (crst_n) waited++;
      if (waited > host_timeout_cycles) fail($sformatf("no reg_ack for access to %h", a.addr));
    end
    a.t_ack = running ? cycle : -1;
    if (timeline_count != timeline_start) a.crossed_reset = 1;
    a.timeline = timeline_count;
    if (!a.completed) begin
      reg_req <= 0;
      host_waiting = 0;
      return;
    end

    // A converter reset that falls before the second register-clock edge after the request clears the
    // acknowledge before the register side can sample it, so the access must be performed again after
    // the release. A reset within 1 ns of that edge is left out.
    a.reset_before_ack = low_at_request || resets_at_ack != resets_start;
    if (a.reset_before_ack && a.ack_in_reset) begin
      realtime first_fall = low_at_request ? raised : converter_reset_at[resets_start + 1];
      if (first_fall < raised + 79.0)
        fail($sformatf("reg_ack for %h came while crst_n was low, though the reset fell %0.3f ns after the request",
                       a.addr, first_fall - raised));
    end

    @(posedge rclk);
    reg_req <= 0;
    reg_we <= random32() % 2;
    reg_addr <= 10'(random32());
    reg_wdata <= random32();
    host_waiting = 0;
    if (converter_resets != resets_start) a.crossed_reset = 1;
    a.reset_after_ack = converter_resets != resets_at_ack;
  endtask

  // an access acknowledged inside a converter reset, or before one, was performed before it
  function automatic bit performed_before_reset(access_t a);
    return a.ack_in_reset || a.reset_after_ack || !a.reset_before_ack;
  endfunction

  task automatic serve_raw(bit we, int addr, bit [31:0] wdata, output bit [31:0] rdata);
    access_t a;
    a.we = we;
    a.addr = addr;
    a.wdata = wdata;
    bus_access(a);
    rdata = a.rdata;
  endtask

  // read checks that depend on the pipeline wait until the model has passed the access
  typedef struct {
    int addr;
    bit [31:0] value;
    longint t_req;
    longint t_ack;
  } pending_read_t;
  pending_read_t pending_reads [$];
  int live_reads_checked = 0;

  function automatic bit live_read_matches(pending_read_t r, ifmux_model set [$], ifmux_model tx_set [$],
                                           bit clamp);
    bit [31:0] rx_mask, tx_mask;
    bit [31:0] may_one, may_zero;
    bit word_match = 0;
    longint m_lo = (r.t_req - 40) / 8 - 1;
    longint m_hi = r.t_ack / 8 + 1;
    longint q_lo = (r.t_req - 24) / 8 - 1;
    longint q_hi = r.t_ack / 8 + 1;
    rx_mask = 32'hFFFF_FFFF;
    tx_mask = 0;
    if (r.addr == ADDR_STATUS) begin
      rx_mask = 32'h0FF;
      tx_mask = 32'hF00;
    end else if (r.addr == ADDR_STICKY) begin
      rx_mask = 32'hF0F;
      tx_mask = 32'h0F0;
    end
    may_one = 0;
    may_zero = ~(rx_mask | tx_mask);
    foreach (set[n]) begin
      for (longint m = m_lo; m <= m_hi; m++) begin
        bit [31:0] v;
        if (m < -1) continue;
        if (clamp && m >= set[n].rx_index) continue;
        if (set[n].rx_live(r.addr, int'(m), v)) begin
          bit [31:0] vague = (r.addr == ADDR_STATUS) ? set[n].vague_bits(1, int'(m)) & rx_mask : 0;
          may_one |= (v & rx_mask) | vague;
          may_zero |= (~v & rx_mask) | vague;
          if ((v & rx_mask) == (r.value & rx_mask)) word_match = 1;
        end
      end
    end
    if (tx_mask != 0)
      foreach (tx_set[n])
        for (longint q = q_lo; q <= q_hi; q++) begin
          bit [31:0] v;
          if (q < -1) continue;
          if (clamp && q >= tx_set[n].tx_index) continue;
          if (tx_set[n].tx_live(r.addr, int'(q), v)) begin
            bit [31:0] vague = (r.addr == ADDR_STATUS) ? tx_set[n].vague_bits(0, int'(q)) & tx_mask : 0;
            may_one |= (v & tx_mask) | vague;
            may_zero |= (~v & tx_mask) | vague;
          end
        end
    if (tx_mask != 0) return ((r.value & ~may_one) == 0) && ((~r.value & ~may_zero) == 0);
    return word_match;
  endfunction

  function automatic void resolve_reads(bit at_reset);
    pending_read_t rest [$];
    foreach (pending_reads[n]) begin
      pending_read_t r = pending_reads[n];
      bit ready = 1;
      if (!at_reset)
      begin
        foreach (rx_cands[k]) if (rx_cands[k].rx_index <= r.t_ack / 8 + 1) ready = 0;
        foreach (tx_cands[k]) if (tx_cands[k].tx_index <= r.t_ack / 8 + 1) ready = 0;
      end
      if (!ready) begin
        rest.push_back(r);
        continue;
      end
      live_reads_checked++;
      if (!live_read_matches(r, rx_cands, tx_cands, at_reset)) begin
        $display("ERROR read of %h returned %h, which the model never held between cycles %0d and %0d",
                 r.addr, r.value, r.t_req, r.t_ack);
        foreach (rx_cands[k])
          for (longint m = (r.t_req - 40) / 8 - 1; m <= r.t_ack / 8 + 1; m++) begin
            bit [31:0] v;
            if (k < 2 && m >= -1 && rx_cands[k].rx_live(r.addr, int'(m), v))
              $display("  model %0d after return block %0d: %h", k, m, v);
          end
        fail("register read differs from the reference model");
      end
    end
    pending_reads = rest;
  endfunction

  function automatic void check_read(access_t a);
    int addr = a.addr;
    if (!regs.mapped[addr]) begin
      if (a.rdata !== 0) fail($sformatf("unmapped address %h reads %h", addr, a.rdata));
      return;
    end
    if (addr == ADDR_FRAME) begin
      longint lo = a.crossed_reset ? 0 : a.t_req / 8;
      longint hi = a.t_ack / 8;
      bit ok = 0;
      for (longint f = lo; f <= hi; f++) if (a.rdata == 32'(f % 65536)) ok = 1;
      if (!ok) fail($sformatf("FRAME reads %0d, frames %0d to %0d were on the pins", a.rdata, lo, hi));
      return;
    end
    if (regs.live[addr]) begin
      pending_read_t r;
      if (a.crossed_reset) begin
        ifmux_model fresh [$];
        ifmux_model reset_model = new(taps);
        fresh.push_back(reset_model);
        r.addr = addr;
        r.value = a.rdata;
        r.t_req = -8;
        r.t_ack = -8;
        if (!live_read_matches(r, fresh, fresh, 0) && !live_read_matches(r, rx_cands, tx_cands, 1))
          fail($sformatf("read of %h across a converter reset returned %h", addr, a.rdata));
        return;
      end
      r.addr = addr;
      r.value = a.rdata;
      r.t_req = a.t_req;
      r.t_ack = a.t_ack;
      pending_reads.push_back(r);
      return;
    end
    if (addr == ADDR_SCRATCH && !regs.scratch_known) begin
      bit ok = 0;
      foreach (regs.scratch_choices[n]) if (a.rdata == regs.scratch_choices[n]) ok = 1;
      if (!ok) fail($sformatf("SCRATCH reads %h, none of the values an interrupted write may leave", a.rdata));
      regs.value[ADDR_SCRATCH] = a.rdata;
      regs.scratch_known = 1;
      regs.scratch_choices.delete();
      return;
    end
    if (a.crossed_reset) begin
      if (performed_before_reset(a)) begin
        if (a.rdata != a.value_before && a.rdata != a.value_alternative)
          fail($sformatf("read of %h acknowledged %s returned %h, the value before the reset is %h", addr,
                         a.ack_in_reset ? "inside a converter reset" : "before a converter reset", a.rdata,
                         a.value_before));
      end else if (a.rdata != regs.value[addr]) begin
        fail($sformatf("read of %h acknowledged after a converter reset returned %h, the value after it is %h",
                       addr, a.rdata, regs.value[addr]));
      end
      return;
    end
    if (a.rdata !== regs.value[addr])
      fail($sformatf("register %h reads %h, expected %h", addr, a.rdata, regs.value[addr]));
  endfunction

  task automatic serve_read(input int addr, output bit [31:0] data);
    access_t a;
    a.we = 0;
    a.addr = addr;
    a.wdata = 0;
    bus_access(a);
    if (!a.completed) fail("read cut short by a register-port reset outside a reset test");
    check_read(a);
    holding_known = 1;
    holding_value = a.rdata;
    data = a.rdata;
  endtask

  // a write reaches each lane of the pipeline at one block boundary inside its window
  task automatic serve_write(input int addr, input bit [31:0] data);
    access_t a;
    int lanes = lanes_of(addr);
    int index [LANES];
    int timeline_start = timeline_count;
    a.we = 1;
    a.addr = addr;
    a.wdata = data;
    if (lanes != 0 && !running) fail("bench: configuration write while the converter domain is in reset");
    for (int l = 0; l < LANES; l++)
      if (lanes[l]) begin
        change_t ch;
        ch.lane = l;
        ch.addr = addr;
        ch.data = data;
        ch.t_req = cycle;
        ch.t_ack = 0;
        ch.acked = 0;
        index[l] = changes.size();
        changes.push_back(ch);
      end
    bus_access(a);
    if (!a.completed) fail("write cut short by a register-port reset outside a reset test");
    if (a.crossed_reset && lanes != 0) fail("bench: configuration write across a converter reset");
    if (timeline_count == timeline_start)
      for (int l = 0; l < LANES; l++)
        if (lanes[l]) begin
          changes[index[l]].t_ack = cycle;
          changes[index[l]].acked = 1;
        end
    if (holding_known && a.rdata !== holding_value)
      fail($sformatf("reg_rdata on a write acknowledge is %h, the last read left %h", a.rdata, holding_value));
    // a write performed before a converter reset is undone by it
    if (addr == ADDR_SCRATCH && (a.ack_in_reset || a.reset_after_ack)) begin
      regs.scratch_known = 1;
      regs.scratch_choices.delete();
      regs.value[ADDR_SCRATCH] = 0;
    end else begin
      regs.write(addr, data);
    end
  endtask

  // all accesses go through one host process, so the port code is built once
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RAW = 2;
  localparam int KIND_CUT = 3;

  typedef struct {
    int kind;
    bit we;
    int addr;
    bit [31:0] wdata;
  } request_t;
  request_t host_queue [$];
  int host_issued = 0;
  int host_done = 0;
  bit [31:0] host_answer [64];
  event host_kick;

  task automatic host_request(int kind, bit we, int addr, bit [31:0] wdata, output bit [31:0] rdata);
    request_t r;
    int id;
    r.kind = kind;
    r.we = we;
    r.addr = addr;
    r.wdata = wdata;
    host_issued++;
    id = host_issued;
    host_queue.push_back(r);
    ->host_kick;
    wait (host_done >= id);
    rdata = host_answer[id % 64];
  endtask

  initial begin
    forever begin
      request_t r;
      bit [31:0] data;
      while (host_queue.size() == 0) @(host_kick);
      r = host_queue.pop_front();
      data = 0;
      case (r.kind)
        KIND_READ: serve_read(r.addr, data);
        KIND_WRITE: serve_write(r.addr, r.wdata);
        KIND_RAW: serve_raw(r.we, r.addr, r.wdata, data);
        default: serve_cut(r.we, r.addr, r.wdata);
      endcase
      host_answer[(host_done + 1) % 64] = data;
      host_done++;
    end
  end

  task automatic reg_read(input int addr, output bit [31:0] data);
    host_request(KIND_READ, 0, addr, 0, data);
  endtask

  task automatic reg_check(input int addr);
    bit [31:0] data;
    host_request(KIND_READ, 0, addr, 0, data);
  endtask

  task automatic reg_write(input int addr, input bit [31:0] data);
    bit [31:0] unused;
    host_request(KIND_WRITE, 1, addr, data, unused);
  endtask

  task automatic raw_access(bit we, int addr, bit [31:0] wdata);
    bit [31:0] unused;
    host_request(KIND_RAW, we, addr, wdata, unused);
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge cclk);
  endtask

  task automatic wait_frames(int n);
    repeat (8 * n) @(posedge cclk);
  endtask

  task automatic wait_fc(int fc);
    do @(posedge cclk); while (!(running && cycle % 8 == fc));
  endtask

  // resets
  task automatic converter_reset(real length_ns);
    crst_n = 0;
    #(length_ns);
    crst_n = 1;
  endtask

  task automatic release_converter_reset();
    @(posedge cclk);
    #(cclk_high * 0.5);
    crst_n = 1;
  endtask

  // power-up: both resets from time 0, then a second pulse so every flop sees an edge on its reset
  task automatic power_up();
    bring_up = 1;
    crst_n = 0;
    rrst_n = 0;
    #(130.0 + random_range(0, 60));
    crst_n = 1;
    rrst_n = 1;
    #(100.0);
    crst_n = 0;
    rrst_n = 0;
    #(5.0);
    judge_outputs = 1;
    #(125.0 + random_range(0, 40));
    judge_register_port = 1;
    #(1.3);
    rrst_n = 1;
    #(random_range(0, 30) + 0.7);
    if (scan_mode) begin
      @(posedge cclk);
      #(period_ns * 0.3);
    end
    bring_up = 0;
    crst_n = 1;
    wait (running);
    learn_taps();
  endtask

  task automatic learn_taps();
    access_t a;
    raw_access(0, ADDR_ID, 0);
    a.rdata = host_answer[host_done % 64];
    a.completed = 1;
    if (a.rdata[31:8] !== ID_CODE || a.rdata[3:0] !== 0 || !(a.rdata[7:4] inside {3, 4, 5}))
      fail($sformatf("ID reads %h", a.rdata));
    taps = a.rdata[7:4];
    regs = new(taps);
    foreach (rx_cands[n]) rx_cands[n].set_taps(taps);
    foreach (tx_cands[n]) tx_cands[n].set_taps(taps);
    holding_known = 1;
    holding_value = a.rdata;
    $display("ID %h, TAPS %0d", a.rdata, taps);
  endtask

  // configuration tasks
  task automatic rx_config(int c, int bin, bit freeze_lo, bit freeze_gs);
    reg_write(rx_addr(c, RX_CONFIG), {22'b0, freeze_gs, freeze_lo, 5'b0, 3'(bin)});
  endtask

  task automatic read_all_registers();
    reg_check(ADDR_ID);
    for (int a = ADDR_CONTROL; a <= ADDR_SCRATCH; a++) reg_check(a);
    for (int c = 0; c < 4; c++) begin
      for (int o = 0; o <= PILOT_LOWER; o++) reg_check(rx_addr(c, o));
      for (int o = 0; o <= PILOT_LEVEL; o++) reg_check(tx_addr(c, o));
    end
  endtask

  task automatic finish_test();
    wait_frames(8);
    resolve_reads(0);
    if (pending_reads.size() != 0) fail("bench: register reads left unchecked");
    $display("checked %0d cycles after the last reset, %0d live reads, %0d accesses, %0d candidates left, %0d at most",
             cycle, live_reads_checked, ack_count, rx_cands.size() + tx_cands.size(), peak_candidates);
    $display("BENCH PASS");
    $finish;
  endtask

  // stimulus tasks
  function automatic void carrier_tones(int c, int bin, real upper, real lower, real leakage);
    real f = bin / 16.0;
    add_tone(f + 1.0 / 64.0, upper, 0.3 + c, c);
    add_tone(f - 1.0 / 64.0, lower, 1.1 + 0.7 * c, c);
    add_tone(f, leakage, 2.0 + 0.4 * c, 4 + c);
  endfunction

  function automatic void silence();
    tones.delete();
    adc_mode = ADC_TONES;
    adc_noise = 0;
    adc_start_sample = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int g = 0; g < 8; g++) group_level[g] = 1.0;
    for (int c = 0; c < 4; c++) tx_mode[c] = TX_OFF;
  endfunction

  function automatic void all_bin_tones(real scale);
    for (int b = 1; b < 8; b++) begin
      add_tone(b / 16.0 + 0.002 * b, scale * (90.0 + 40.0 * b), 0.5 * b, 0);
      add_tone(b / 16.0 - 0.011, scale * (30.0 + 7.0 * b), 1.3 * b, 0);
    end
  endfunction

  task automatic tx_config(int c, int bin);
    reg_write(tx_addr(c, TX_CONFIG), 32'(bin));
  endtask

  task automatic converter_pulse(real length_ns);
    @(posedge cclk);
    #(period_ns * 0.3);
    crst_n = 0;
    #(length_ns);
    crst_n = 1;
    wait (running);
  endtask

  task automatic expect_register(int addr, bit [31:0] value);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("register %h reads %h, the test expects %h", addr, data, value));
  endtask

  function automatic longint loop_metric(bit [31:0] gain, bit [31:0] upper, bit [31:0] lower);
    longint g2 = (longint'(gain[15:0]) * gain[15:0]) >> 12;
    longint pm = (longint'(upper[23:0]) + lower[23:0]) >> 1;
    longint m = (g2 * pm) >> 12;
    return (m > 24'hFFFFFF) ? 24'hFFFFFF : m;
  endfunction

  // latency at the pins: first block with signal, and one marker sample a carrier
  task automatic measure_rx_latency();
    longint m0;
    wait_fc(0);
    m0 = cycle / 8 + 2;
    adc_start_sample = 16 * m0;
    rx_probe_origin = 8 * m0 + 7;
    for (int c = 0; c < 4; c++) rx_probe[c] = 1;
    wait_frames(10);
    for (int c = 0; c < 4; c++)
      if (rx_probe[c]) fail($sformatf("return carrier %0d shows no sample after the signal started", c));
  endtask

  task automatic measure_tx_latency(int c);
    wait_fc(0);
    tx_marker_block[c] = cycle / 8 + 1;
    tx_mode[c] = TX_MARKER;
    wait_frames(taps + 6);
    if (tx_probe) fail($sformatf("transmit carrier %0d marker never reached the DAC", c));
    tx_mode[c] = TX_OFF;
  endtask

  // design review R1: both latencies on every carrier, bin and reset, against the latency registers
  task automatic test_workload();
    int rx_bins [4] = '{1, 3, 5, 6};
    int tx_bins [4] = '{2, 4, 6, 7};
    bit [31:0] rx_reg, tx_reg;
    real lowest;
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        power_up();
      end else begin
        converter_pulse(120.0);
        rx_bins = '{7, 2, 4, 1};
        tx_bins = '{3, 5, 1, 2};
      end
      silence();
      for (int c = 0; c < 4; c++) begin
        rx_config(c, rx_bins[c], 1, 1);
        tx_config(c, tx_bins[c]);
      end
      for (int c = 0; c < 4; c++) carrier_tones(c, rx_bins[c], 400.0, 300.0, 250.0);
      wait_frames(4);
      measure_rx_latency();
      for (int c = 0; c < 4; c++) measure_tx_latency(c);
    end

    // sustained load on all eight streams with every loop running
    adc_noise = 24;
    for (int c = 0; c < 4; c++) begin
      add_tone(rx_bins[c] / 16.0 + 0.004 * (c + 1), 300.0, 0.9 * c, c);
      reg_write(rx_addr(c, LO_STEP), 6);
      reg_write(rx_addr(c, GAIN_TARGET), 9000 + 1000 * c);
      reg_write(rx_addr(c, GAIN_LIMITS), {16'd30000, 16'd1000});
      reg_write(rx_addr(c, LOOP_STEPS), {19'b0, 5'd3, 3'b0, 5'd4});
      reg_write(rx_addr(c, SLOPE_LIMIT), 3000);
      reg_write(rx_addr(c, ALARM_LEVEL), 400);
      reg_write(tx_addr(c, TX_GAIN), 3000 + 700 * c);
      reg_write(tx_addr(c, TX_TILT), 32'(-600 + 400 * c));
      reg_write(tx_addr(c, PILOT_LEVEL), {2'b0, 14'(-300 + 50 * c), 2'b0, 14'(400 - 60 * c)});
      tx_amp[c] = 5000 + 900 * c;
      tx_mode[c] = TX_RANDOM;
    end
    for (int c = 0; c < 4; c++) rx_config(c, rx_bins[c], 0, 0);
    wait_frames(40);

    wait_fc(0);
    for (int c = 0; c < 4; c++) begin
      rx_count[c] = 0;
      tx_count[c] = 0;
    end
    rate_start = $realtime;
    rate_window = 1;
    wait_frames(64);
    rate_window = 0;
    rate_stop = $realtime;
    lowest = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      real rx_rate = rx_count[c] * 1000.0 / (rate_stop - rate_start);
      real tx_rate = tx_count[c] * 1000.0 / (rate_stop - rate_start);
      if (rx_rate < lowest) lowest = rx_rate;
      if (tx_rate < lowest) lowest = tx_rate;
      $display("carrier %0d: return %0d samples, transmit %0d samples in %0.1f ns", c, rx_count[c], tx_count[c],
               rate_stop - rate_start);
    end

    read_all_registers();
    reg_read(ADDR_RX_LATENCY, rx_reg);
    reg_read(ADDR_TX_LATENCY, tx_reg);
    if (rx_latency_seen.size() != 8 || tx_latency_seen.size() != 8) fail("latency probes missing");
    foreach (rx_latency_seen[n])
      if (rx_latency_seen[n] != rx_reg)
        fail($sformatf("return latency %0d cycles, RX_LATENCY holds %0d", rx_latency_seen[n], rx_reg));
    foreach (tx_latency_seen[n])
      if (tx_latency_seen[n] != tx_reg)
        fail($sformatf("transmit latency %0d cycles, TX_LATENCY holds %0d", tx_latency_seen[n], tx_reg));
    $display("FIGURE carrier_msps %0.4f", lowest);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_seen[0]);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_seen[0]);
    finish_test();
  endtask

  // design review R6: bin and enable changes in every cycle of the frame, two carriers on one bin
  task automatic test_bins();
    bit [7:0] rx_phase_seen = 0;
    bit [7:0] tx_phase_seen = 0;
    bit [7:0] rx_bins_seen = 0;
    bit [7:0] tx_bins_seen = 0;
    int rx_bin [4] = '{1, 2, 3, 4};
    int tx_bin [4] = '{5, 6, 7, 1};
    power_up();
    silence();
    adc_start_sample = 0;
    all_bin_tones(1.0);
    adc_noise = 6;
    for (int c = 0; c < 4; c++) begin
      tx_amp[c] = 3000;
      tx_mode[c] = TX_RANDOM;
      rx_config(c, rx_bin[c], 1, 1);
      tx_config(c, tx_bin[c]);
    end
    reg_write(rx_addr(2, RX_DELAY), 3);
    reg_write(tx_addr(3, TX_DELAY), 2);
    wait_frames(6);

    // same bin on two carriers, both paths
    rx_config(1, 1, 1, 1);
    tx_config(0, 6);
    wait_frames(6);
    rx_bins_seen[1] = 1;
    tx_bins_seen[6] = 1;

    for (int n = 0; n < 120 && (n < 56 || rx_phase_seen != 8'hFF || tx_phase_seen != 8'hFF); n++) begin
      int c = random_range(0, 3);
      int bin = (n < 32) ? (n / 2) % 8 : random_range(0, 7);
      if (n % 2 == 0) begin
        rx_config(c, bin, 1, 1);
        rx_phase_seen[cycle % 8] = 1;
        rx_bins_seen[bin] = 1;
      end else begin
        tx_config(c, bin);
        tx_phase_seen[cycle % 8] = 1;
        tx_bins_seen[bin] = 1;
      end
      wait_cycles(random_range(0, 13));
    end
    wait_frames(8);
    $display("acknowledge phases seen: return %b, transmit %b", rx_phase_seen, tx_phase_seen);
    if (rx_phase_seen != 8'hFF || tx_phase_seen != 8'hFF) fail("bench: bin changes missed a frame cycle");
    if (rx_bins_seen != 8'hFF || tx_bins_seen != 8'hFF) fail("bench: a bin value was never selected");
    read_all_registers();
    finish_test();
  endtask

  // design review R4 and R5: loops, clamps, freezes, alarm, pilot loss and a 9 dB step
  task automatic gain_settled(int c, longint target, int tolerance_percent);
    bit [31:0] g1, g2, pu, pl;
    longint metric;
    reg_read(rx_addr(c, GAIN), g1);
    wait_frames(16);
    reg_read(rx_addr(c, GAIN), g2);
    reg_read(rx_addr(c, PILOT_UPPER), pu);
    reg_read(rx_addr(c, PILOT_LOWER), pl);
    metric = loop_metric(g2, pu, pl);
    $display("carrier %0d: g %0d then %0d, pilots %0d %0d, level %0d against target %0d", c, g1, g2, pu, pl,
             metric, target);
    if (g1 > g2 + g2 / 50 || g2 > g1 + g1 / 50) fail($sformatf("carrier %0d gain loop still moving", c));
    if (metric * 100 < target * (100 - tolerance_percent) || metric * 100 > target * (100 + tolerance_percent))
      fail($sformatf("carrier %0d gain loop settled away from its target", c));
  endtask

  task automatic slope_settled(int c);
    bit [31:0] k1, k2, pu, pl;
    reg_read(rx_addr(c, SLOPE), k1);
    wait_frames(16);
    reg_read(rx_addr(c, SLOPE), k2);
    reg_read(rx_addr(c, PILOT_UPPER), pu);
    reg_read(rx_addr(c, PILOT_LOWER), pl);
    $display("carrier %0d: k %0d then %0d, pilots %0d %0d", c, $signed(k1[15:0]), $signed(k2[15:0]), pu, pl);
    if ($signed(k1[15:0]) - $signed(k2[15:0]) > 16 || $signed(k2[15:0]) - $signed(k1[15:0]) > 16) fail($sformatf("carrier %0d slope loop still moving", c));
    if (pu > pl + pl / 10 + 64 || pl > pu + pu / 10 + 64) fail($sformatf("carrier %0d pilots left unequal", c));
  endtask

  function automatic real lo_magnitude(bit [31:0] lo);
    real re = $signed(lo[15:0]);
    real im = $signed(lo[31:16]);
    return $sqrt(re * re + im * im);
  endfunction

  task automatic lo_settled(int c, output bit [31:0] lo);
    bit [31:0] first;
    int dr, di;
    reg_read(rx_addr(c, LO_LEAKAGE), first);
    wait_frames(16);
    reg_read(rx_addr(c, LO_LEAKAGE), lo);
    dr = $signed(lo[15:0]) - $signed(first[15:0]);
    di = $signed(lo[31:16]) - $signed(first[31:16]);
    $display("carrier %0d: leakage estimate %0d %0d", c, $signed(lo[15:0]), $signed(lo[31:16]));
    if (dr * dr + di * di > 64 + lo_magnitude(lo) * lo_magnitude(lo) / 4096)
      fail($sformatf("carrier %0d leakage loop still moving (%0d %0d in 16 frames)", c, dr, di));
  endtask

  task automatic test_loops();
    int carrier_bin [4] = '{1, 3, 5, 7};
    bit [31:0] pu, pl, d1, d2, d3, status, sticky, g_before, g_after, lo_a, lo_b, lo_frozen;
    longint target3, pm;
    power_up();
    silence();
    adc_start_sample = 0;
    carrier_tones(0, carrier_bin[0], 0.0, 0.0, 300.0);
    carrier_tones(1, carrier_bin[1], 600.0, 350.0, 0.0);
    carrier_tones(2, carrier_bin[2], 500.0, 500.0, 100.0);
    carrier_tones(3, carrier_bin[3], 500.0, 500.0, 200.0);
    reg_write(ADDR_CONTROL, 0);
    for (int c = 0; c < 4; c++) rx_config(c, carrier_bin[c], 1, 1);

    // carrier 0: leakage alone
    reg_write(rx_addr(0, LO_STEP), 5);
    rx_config(0, carrier_bin[0], 0, 1);

    // carrier 1: both clamps first
    reg_write(rx_addr(1, GAIN_TARGET), 24'hFFFFFF);
    reg_write(rx_addr(1, GAIN_LIMITS), {16'd4500, 16'd1000});
    reg_write(rx_addr(1, LOOP_STEPS), {19'b0, 5'd3, 3'b0, 5'd3});
    reg_write(rx_addr(1, SLOPE_LIMIT), 200);
    rx_config(1, carrier_bin[1], 1, 0);

    // carrier 2: lower gain clamp
    reg_write(rx_addr(2, GAIN_TARGET), 0);
    reg_write(rx_addr(2, GAIN_LIMITS), {16'd9000, 16'd2000});
    reg_write(rx_addr(2, LOOP_STEPS), {19'b0, 5'd4, 3'b0, 5'd2});
    rx_config(2, carrier_bin[2], 1, 0);

    // carrier 3: pilot level first, with both loops held
    reg_write(rx_addr(3, LO_STEP), 4);
    rx_config(3, carrier_bin[3], 0, 1);
    wait_frames(40);
    reg_read(rx_addr(3, PILOT_UPPER), pu);
    reg_read(rx_addr(3, PILOT_LOWER), pl);
    pm = (longint'(pu) + pl) >> 1;
    target3 = pm * 144 / 100;
    $display("carrier 3 pilot power %0d, gain target %0d", pm, target3);
    if (pm < 2000) fail("bench: carrier 3 pilots too weak for the loop test");
    reg_write(rx_addr(3, GAIN_TARGET), 32'(target3));
    reg_write(rx_addr(3, GAIN_LIMITS), {16'hFFFF, 16'd1000});
    reg_write(rx_addr(3, LOOP_STEPS), {19'b0, 5'd3, 3'b0, 5'd3});
    reg_write(rx_addr(3, SLOPE_LIMIT), 4000);
    reg_write(rx_addr(3, ALARM_LEVEL), 32'(pm / 4));
    rx_config(3, carrier_bin[3], 0, 0);
    wait_frames(200);

    // clamps reached exactly
    expect_register(rx_addr(1, GAIN), 4500);
    reg_read(rx_addr(1, SLOPE), d1);
    if (d1 != 200 && d1 != 16'hFF38) fail($sformatf("carrier 1 slope %h not clamped at 200", d1));
    expect_register(rx_addr(2, GAIN), 2000);
    lo_settled(0, d1);
    gain_settled(3, target3, 5);
    slope_settled(3);

    // carrier 0 frozen while the leakage moves; carrier 1 released; carrier 2 frozen and set by the host
    rx_config(0, carrier_bin[0], 1, 1);
    wait_frames(4);
    reg_read(rx_addr(0, LO_LEAKAGE), lo_frozen);
    group_level[4] = 1.6;
    reg_write(rx_addr(1, SLOPE_LIMIT), 16383);
    reg_write(rx_addr(1, GAIN_LIMITS), {16'hFFFF, 16'd1000});
    reg_write(rx_addr(1, GAIN_TARGET), 20000);
    rx_config(2, carrier_bin[2], 1, 1);
    wait_frames(3);
    reg_write(rx_addr(2, GAIN), 5000);
    reg_write(rx_addr(2, SLOPE), 32'hFF9C);

    // carrier 3 loses its pilots under a hold set by the host: alarm, sticky bit, leakage still tracked
    rx_config(3, carrier_bin[3], 0, 1);
    wait_frames(20);
    reg_read(rx_addr(3, GAIN), g_before);
    reg_read(rx_addr(3, LO_LEAKAGE), lo_a);
    group_level[3] = 0.0;
    wait_frames(40);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_STICKY, sticky);
    if (!status[3] || !sticky[3]) fail($sformatf("carrier 3 alarm missing, STATUS %h STICKY %h", status, sticky));
    reg_write(ADDR_STICKY, 32'h8);
    group_level[7] = 1.7;
    wait_frames(120);
    reg_read(ADDR_STICKY, sticky);
    if (sticky[3]) fail("alarm sticky bit set again without a new alarm");
    reg_read(ADDR_STATUS, status);
    if (!status[3]) fail("carrier 3 alarm cleared while its pilots are muted");
    reg_read(rx_addr(3, LO_LEAKAGE), lo_b);
    if (lo_magnitude(lo_b) < 1.3 * lo_magnitude(lo_a))
      fail("carrier 3 leakage loop stopped tracking while the alarm was raised");
    expect_register(rx_addr(3, GAIN), g_before);
    reg_read(rx_addr(0, LO_LEAKAGE), d2);
    if (d2 != lo_frozen) fail("carrier 0 leakage estimate moved while frozen");
    expect_register(rx_addr(2, GAIN), 5000);
    expect_register(rx_addr(2, SLOPE), 32'hFF9C);
    slope_settled(1);

    // pilots back: alarm clears, loops released and settled again
    group_level[3] = 1.0;
    wait_frames(40);
    reg_read(ADDR_STATUS, status);
    if (status[3]) fail("carrier 3 alarm still raised after its pilots returned");
    rx_config(3, carrier_bin[3], 0, 0);
    rx_config(0, carrier_bin[0], 0, 1);
    reg_write(rx_addr(2, GAIN_TARGET), 15000);
    rx_config(2, carrier_bin[2], 1, 0);
    wait_frames(200);
    lo_settled(0, d3);
    if (lo_magnitude(d3) < 1.45 * lo_magnitude(d1) || lo_magnitude(d3) > 1.75 * lo_magnitude(d1))
      fail("carrier 0 leakage estimate did not follow the step after the freeze");
    gain_settled(3, target3, 5);
    gain_settled(2, 15000, 6);

    // 9 dB down: the alarm stays raised while the gain loop compensates
    group_level[3] = 0.3548;
    group_level[7] = 0.3548;
    wait_frames(40);
    reg_read(ADDR_STICKY, sticky);
    if (!sticky[3]) fail("carrier 3 alarm did not rise on a 9 dB step");
    for (int n = 0; n < 6; n++) begin
      wait_frames(40);
      reg_read(ADDR_STATUS, status);
      if (!status[3]) fail("carrier 3 alarm follows the gain, not the pilot level");
    end
    reg_read(rx_addr(3, GAIN), g_after);
    if (g_after < 2 * g_before) fail($sformatf("carrier 3 gain %0d did not follow a 9 dB step", g_after));

    // 9 dB up again: alarm clears and the loops settle where they were
    group_level[3] = 1.0;
    group_level[7] = 1.7;
    wait_frames(240);
    reg_read(ADDR_STATUS, status);
    if (status[3]) fail("carrier 3 alarm still raised after the level returned");
    gain_settled(3, target3, 5);
    reg_write(ADDR_STICKY, 32'hFFF);
    read_all_registers();
    finish_test();
  endtask

  // return valids at the pins, one entry a frame
  bit [3:0] rx_valid_at [64];

  always @(negedge cclk)
    if (running && crst_n && cycle % 8 == 7) rx_valid_at[(cycle / 8) % 64] = rx_valid;

  // A fill is restarted on one return line at a time, and a STATUS read is timed to sample its last cycle. The
  // read samples in the cycle that ends at the third cclk edge after the rclk edge that accepts it, and each
  // line's bit must then agree with the valid of the word that the pins show for that cycle.
  task automatic fill_status_edges();
    int met [4] = '{0, 0, 0, 0};
    for (int trial = 0; trial < 64 && (met[0] == 0 || met[1] == 0 || met[2] == 0 || met[3] == 0); trial++) begin
      int c = trial % 4;
      int depth = (trial / 4) % 2 == 0 ? 4 : 3;
      longint first = cycle / 8;
      longint fill_start = -1;
      longint last_cycle;
      realtime accept = 0.0;
      reg_write(rx_addr(c, RX_DELAY), depth);

      // The first frame whose word of line c leaves invalid. Only frames recorded at an earlier edge are read,
      // because the entry of the current frame is written at this same edge.
      while (fill_start < 0) begin
        do @(negedge cclk); while (cycle % 8 != 7);
        for (longint f = first; f < cycle / 8 && fill_start < 0; f++)
          if (!rx_valid_at[f % 64][c]) fill_start = f;
        if (fill_start < 0 && cycle / 8 > first + 40)
          fail($sformatf("return line %0d shows no fill after its delay was set to %0d", c, depth));
      end
      last_cycle = 8 * (fill_start + depth) + c - 1;

      // an acceptance edge at least 1 ns from every cclk edge, two cycles ahead of the last fill cycle
      @(negedge cclk);
      begin
        realtime rise = $realtime - cclk_high;
        longint now_cycle = cycle;
        for (longint k = longint'($ceil(($realtime + 61.0 - rclk_offset) / 40.0)); accept == 0.0; k++) begin
          realtime rclk_edge = rclk_offset + 40.0 * k;
          real position = (rclk_edge - rise) / period_ns;
          longint at = now_cycle + longint'($floor(position));
          real offset = (position - $floor(position)) * period_ns;
          if (at + 2 > last_cycle) break;
          if (at + 2 == last_cycle && offset > 1.0 && offset < period_ns - 1.0) accept = rclk_edge;
        end
      end

      if (accept > 0.0) begin
        bit [31:0] status;
        #(accept - 60.0 - $realtime);
        reg_read(ADDR_STATUS, status);
        if ($realtime - accept - 160.0 > 0.001 || $realtime - accept - 160.0 < -0.001)
          fail($sformatf("bench: STATUS read accepted at %0.3f ns came back at %0.3f ns", accept, $realtime));
        for (int line = 0; line < 4; line++) begin
          bit expected = !rx_valid_at[((last_cycle - line) / 8) % 64][line];
          if (status[4 + line] !== expected)
            fail($sformatf("rx_filling[%0d] reads %0b in cycle %0d (fc %0d), the pins show it %s", line,
                           status[4 + line], last_cycle, last_cycle % 8, expected ? "filling" : "filled"));
        end
        met[c]++;
      end
      while (cycle < 8 * (fill_start + depth) + 8) wait_cycles(1);
    end
    $display("fill ends met by a STATUS read: %0d %0d %0d %0d", met[0], met[1], met[2], met[3]);
    foreach (met[c])
      if (met[c] == 0) fail($sformatf("bench: no STATUS read met the last fill cycle of return line %0d", c));
  endtask

  // design review R7: delays, and bin and enable changes through the delay lines
  task automatic test_delay();
    int rx_delays [4] = '{0, 1, 100, 512};
    int tx_delays [4] = '{512, 100, 1, 0};
    int rx_bin [4] = '{1, 2, 3, 4};
    int tx_bin [4] = '{5, 6, 7, 1};
    power_up();
    silence();
    adc_start_sample = 0;
    all_bin_tones(1.0);
    for (int c = 0; c < 4; c++) begin
      tx_amp[c] = 2500;
      tx_mode[c] = TX_RANDOM;
      rx_config(c, rx_bin[c], 1, 1);
      tx_config(c, tx_bin[c]);
    end
    wait_frames(4);

    // delays set while the carriers run, so every switch shows at once
    for (int c = 0; c < 4; c++) begin
      reg_write(rx_addr(c, RX_DELAY), rx_delays[c]);
      wait_frames(2);
      reg_write(tx_addr(c, TX_DELAY), tx_delays[c]);
      wait_frames(2);
    end
    wait_frames(516);

    // a bin change in flight; a transmit change shows only D blocks later, so those are spread out
    for (int c = 0; c < 4; c++) rx_config(c, rx_bin[c] + 3, 1, 1);
    for (int c = 0; c < 4; c++) begin
      tx_config(c, (tx_bin[c] % 7) + 1);
      wait_frames(5);
    end
    wait_frames(100);

    // off and on again where the fill has ended, so the switch off shows
    for (int c = 0; c < 3; c++) begin
      rx_config(c, 0, 1, 1);
      wait_frames(3);
      rx_config(c, rx_bin[c], 1, 1);
      wait_frames(3);
    end
    for (int c = 1; c < 4; c++) begin
      tx_config(c, 0);
      wait_frames(3);
      tx_config(c, tx_bin[c]);
      wait_frames(3);
    end
    wait_frames(380);
    rx_config(3, 0, 1, 1);
    tx_config(0, 0);
    wait_frames(3);
    rx_config(3, rx_bin[3], 1, 1);
    tx_config(0, tx_bin[0]);
    wait_frames(4);

    // delay changes while running, one above the range
    reg_write(rx_addr(0, RX_DELAY), 1);
    reg_write(rx_addr(1, RX_DELAY), 511);
    reg_write(rx_addr(2, RX_DELAY), 0);
    reg_write(tx_addr(2, TX_DELAY), 700);
    reg_write(tx_addr(3, TX_DELAY), 100);
    reg_write(tx_addr(1, TX_DELAY), 1);
    wait_frames(522);
    fill_status_edges();
    read_all_registers();
    finish_test();
  endtask

  // register map, unmapped words, write-one-to-clear and frame errors
  function automatic bit [31:0] pattern(int addr);
    bit [31:0] v = hash32(addr * 77 + 5);
    if ((addr >> 8) == 1 && (addr & 'h3F) == RX_CONFIG) v[9] = 1;
    if (addr == ADDR_CONTROL) v[2:0] = 7;
    return v;
  endfunction

  task automatic test_registers();
    int writable [$];
    int neighbours [$];
    int samples [$];
    bit [31:0] sticky;
    bit saw_clear = 0;
    bit saw_kept = 0;
    power_up();
    silence();
    read_all_registers();
    for (int a = 0; a < 1024; a++) if (regs.writable[a]) writable.push_back(a);

    // read-only words ignore writes
    foreach (regs.mapped[a])
      if (regs.mapped[a] && !regs.writable[a]) begin
        reg_write(a, 32'hFFFF_FFFF);
        reg_check(a);
      end

    // every writable word: all ones, then a value of its own; a carrier is switched on only while
    // its delay is 0, so the switch shows at once and is not hidden behind a fill
    foreach (writable[n]) begin
      bit [31:0] ones = 32'hFFFF_FFFF;
      reg_write(writable[n], ones);
      reg_check(writable[n]);
      if ((writable[n] & 'h3F) == RX_CONFIG && writable[n] >= 'h100) wait_frames(3);
    end
    for (int c = 0; c < 4; c++) reg_write(rx_addr(c, RX_DELAY), 0);
    wait_frames(4);
    foreach (writable[n]) begin
      reg_write(writable[n], pattern(writable[n]));
      if ((writable[n] & 'h3F) == RX_CONFIG && writable[n] >= 'h100) wait_frames(3);
    end
    wait_frames(6);
    read_all_registers();

    // unmapped words: one bit away from mapped ones, and a spread over the map
    foreach (regs.mapped[a])
      if (regs.mapped[a] && (a < 8 || a inside {'h140, 'h148, 'h14C, 'h280, 'h284}))
        for (int b = 0; b < 10; b++)
          if (!regs.mapped[a ^ (1 << b)]) neighbours.push_back(a ^ (1 << b));
    for (int a = 8; a < 1024; a += 53) if (!regs.mapped[a]) samples.push_back(a);
    foreach (neighbours[n]) reg_check(neighbours[n]);
    foreach (samples[n]) begin
      reg_write(samples[n], 32'hFFFF_FFFF);
      reg_check(samples[n]);
    end
    for (int n = 0; n < neighbours.size(); n += 3) reg_write(neighbours[n], 32'hFFFF_FFFF);
    read_all_registers();

    // delays above 512 store 512
    reg_write(rx_addr(1, RX_DELAY), 513);
    expect_register(rx_addr(1, RX_DELAY), 512);
    reg_write(rx_addr(2, RX_DELAY), 1023);
    expect_register(rx_addr(2, RX_DELAY), 512);
    reg_write(tx_addr(3, TX_DELAY), 600);
    expect_register(tx_addr(3, TX_DELAY), 512);
    reg_write(tx_addr(0, TX_DELAY), 512);
    expect_register(tx_addr(0, TX_DELAY), 512);
    reg_write(rx_addr(0, RX_DELAY), 511);
    expect_register(rx_addr(0, RX_DELAY), 511);

    // frame errors: a valid in each frame cycle other than 7
    reg_write(ADDR_STICKY, 32'hFFFF_FFFF);
    expect_register(ADDR_STICKY, 0);
    for (int fc = 0; fc < 7; fc++) begin
      int c = fc % 4;
      wait_fc(0);
      frame_error_at[c] = cycle + 8 + fc;
      wait_frames(3);
      reg_read(ADDR_STICKY, sticky);
      if (!sticky[4 + c]) fail($sformatf("valid in frame cycle %0d did not set tx_frame_error[%0d]", fc, c));
      reg_write(ADDR_STICKY, 32'h10 << c);
      wait_frames(3);
      expect_register(ADDR_STICKY, 0);
    end
    for (int c = 0; c < 4; c++) frame_error_fc[c] = c + 1;
    wait_frames(3);
    expect_register(ADDR_STICKY, 32'hF0);
    for (int c = 0; c < 4; c++) frame_error_fc[c] = -1;
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_STICKY, 32'h10 << c);
      wait_frames(3);
      expect_register(ADDR_STICKY, (32'hF0 << (c + 1)) & 32'hF0);
    end

    // a clear racing a new event
    frame_error_fc[1] = 8;
    for (int n = 0; n < 6; n++) begin
      reg_write(ADDR_STICKY, 32'h20);
      expect_register(ADDR_STICKY, 32'h20);
    end
    frame_error_fc[1] = -1;
    wait_frames(2);
    reg_write(ADDR_STICKY, 32'h20);
    wait_frames(3);
    expect_register(ADDR_STICKY, 0);
    for (int k = 0; k < 24; k++) begin
      frame_error_at[1] = cycle + k;
      reg_write(ADDR_STICKY, 32'h20);
      wait_frames(3);
      reg_read(ADDR_STICKY, sticky);
      if (sticky[5]) saw_kept = 1;
      else saw_clear = 1;
      reg_write(ADDR_STICKY, 32'h20);
      wait_frames(3);
    end
    if (!saw_kept || !saw_clear) fail("bench: the clear never met the event");

    // frame counter and fill status
    for (int n = 0; n < 4; n++) begin
      reg_check(ADDR_FRAME);
      wait_cycles(random_range(1, 40));
    end
    for (int c = 0; c < 4; c++) begin
      reg_write(rx_addr(c, RX_DELAY), 0);
      reg_write(tx_addr(c, TX_DELAY), 0);
      rx_config(c, c + 1, 1, 1);
    end
    wait_frames(4);
    for (int c = 0; c < 4; c++) begin
      reg_write(rx_addr(c, RX_DELAY), 12 + 4 * c);
      reg_write(tx_addr(c, TX_DELAY), 10 + 5 * c);
      reg_check(ADDR_STATUS);
      wait_frames(6);
      reg_check(ADDR_STATUS);
      wait_frames(14 + 4 * c);
      reg_check(ADDR_STATUS);
    end
    read_all_registers();
    finish_test();
  endtask

  // full-scale and saturating inputs on both paths
  task automatic test_saturation();
    bit [31:0] sticky;
    power_up();
    silence();
    adc_start_sample = 0;
    for (int c = 0; c < 4; c++) carrier_tones(c, 2 * c + 1, 1500.0, 1500.0, 1200.0);
    for (int c = 0; c < 4; c++) begin
      rx_config(c, 2 * c + 1, 1, 1);
      reg_write(rx_addr(c, GAIN), 32'hFFFF);
      tx_mode[c] = TX_EXTREME;
      reg_write(tx_addr(c, TX_GAIN), 32'hFFFF);
      reg_write(tx_addr(c, TX_TILT), (c % 2) ? 32'h7FFF : 32'h8000);
      reg_write(tx_addr(c, PILOT_LEVEL), (c % 2) ? 32'h1FFF_1FFF : 32'h2000_2000);
      tx_config(c, 3);
    end
    reg_write(rx_addr(1, SLOPE), 32'h7FFF);
    reg_write(rx_addr(2, SLOPE), 32'h8000);
    reg_write(rx_addr(3, LO_STEP), 0);
    rx_config(3, 7, 0, 1);
    wait_frames(24);
    reg_read(ADDR_STICKY, sticky);
    if (sticky[11:8] != 4'hF) fail($sformatf("rx_saturated not set on every carrier, STICKY %h", sticky));
    reg_write(ADDR_STICKY, 32'h300);
    wait_frames(4);
    reg_check(ADDR_STICKY);

    // full-scale patterns at the converter
    adc_mode = ADC_SQUARE;
    for (int c = 0; c < 4; c++) tx_config(c, 4 + c % 4);
    wait_frames(16);
    adc_mode = ADC_RANDOM;
    for (int c = 0; c < 4; c++) begin
      rx_config(c, 4, 0, 1);
      reg_write(rx_addr(c, LO_STEP), c);
      tx_config(c, 1);
    end
    wait_frames(24);
    adc_mode = ADC_TONES;
    tones.delete();
    for (int b = 1; b < 8; b++) add_tone(b / 16.0, 2600.0, 0.2 * b, 0);
    wait_frames(24);
    reg_check(ADDR_STICKY);
    for (int c = 0; c < 4; c++) reg_check(rx_addr(c, LO_LEAKAGE));
    read_all_registers();
    overload_equalizer();
    overload_detectors();
    read_all_registers();
    finish_test();
  endtask

  // The leakage estimate is frozen on a full-scale tone that then turns over, and a full tilt doubles the
  // step, so one component of each equalizer output clips. A gain of 1/8 keeps the carrier output itself
  // unclipped, so the pins show 32767 / 8 and -32768 / 8.
  task automatic overload_equalizer();
    converter_pulse(120.0);
    silence();
    adc_start_sample = 0;
    add_tone(2.0 / 16.0, 2047.0, 3.1416, 0);
    for (int c = 0; c < 2; c++) begin
      reg_write(rx_addr(c, LO_STEP), 0);
      reg_write(rx_addr(c, GAIN), 512);
      rx_config(c, 2, 0, 1);
    end
    reg_write(rx_addr(0, SLOPE), 32'h7FFF);
    reg_write(rx_addr(1, SLOPE), 32'h8000);
    wait_frames(6);
    for (int c = 0; c < 2; c++) rx_config(c, 2, 1, 1);
    wait_frames(4);
    tones.delete();
    add_tone(2.0 / 16.0, 2047.0, 0.0, 0);
    wait_frames(8);
    do @(negedge cclk); while (!(running && cycle % 8 == 7));
    if (rx_valid[1:0] !== 2'b11 || $signed(rx_i[0]) != 4096 || $signed(rx_q[1]) != -4096)
      fail($sformatf("bench: equalizer overload not reached, outputs %0d and %0d", $signed(rx_i[0]),
                     $signed(rx_q[1])));
    for (int c = 0; c < 2; c++) reg_check(rx_addr(c, LO_LEAKAGE));
    for (int c = 0; c < 2; c++) rx_config(c, 0, 1, 1);
  endtask

  // A window of 256 blocks is cut short by a lower pilot_len, so the levels of the next dump clip at
  // 12 bits (upper pilot along +re, lower along -re). At full gain the loop measure then clips at the
  // gain target of 2^24 - 1, which holds the gain at its limit.
  task automatic overload_detectors();
    bit [31:0] upper, lower;
    longint dump_block;
    tones.delete();
    add_tone(5.0 / 16.0 + 1.0 / 64.0, 1000.0, 2.8, 0);
    add_tone(5.0 / 16.0 - 1.0 / 64.0, 1000.0, -2.0, 0);
    reg_write(ADDR_CONTROL, 4);
    reg_write(rx_addr(2, GAIN_TARGET), 32'hFF_FFFF);
    reg_write(rx_addr(2, LOOP_STEPS), 0);
    reg_write(rx_addr(2, GAIN), 32'h3000);
    rx_config(2, 5, 1, 0);
    do wait_frames(1); while (cycle / 8 < 256 || (cycle / 8) % 256 < 200);
    reg_write(ADDR_CONTROL, 0);

    // the next dump is read before the one after it replaces the powers
    dump_block = (cycle / 8 + 2) | 15;
    while (cycle / 8 < dump_block + 3) wait_frames(1);
    expect_register(rx_addr(2, GAIN), 32'hFFFF);
    reg_read(rx_addr(2, PILOT_UPPER), upper);
    reg_read(rx_addr(2, PILOT_LOWER), lower);
    $display("carrier 2 dump of block %0d: pilot powers %0d and %0d", dump_block, upper, lower);
    if (cycle / 8 >= dump_block + 16) fail("bench: detector overload read after the next dump");
    if (upper < 2047 * 2047 || lower < 2047 * 2047)
      fail($sformatf("bench: detector overload not reached, pilot powers %0d and %0d", upper, lower));
  endtask

  // design review R2 and R3 for the converter reset
  task automatic hold_crst_after(int cycles_after_request, real length_ns);
    wait (reg_req === 0);
    wait (reg_req === 1);
    wait_cycles(cycles_after_request);
    #(period_ns * 0.3);
    crst_n = 0;
    #(length_ns);
    crst_n = 1;
  endtask


  task automatic traffic_on();
    silence();
    adc_start_sample = 0;
    all_bin_tones(1.0);
    for (int c = 0; c < 4; c++) begin
      tx_amp[c] = 3000;
      tx_mode[c] = TX_SPARSE;
    end
    rx_config(0, 2, 0, 1);
    rx_config(2, 5, 1, 1);
    tx_config(1, 3);
    tx_config(2, 6);
  endtask

  task automatic test_reset_converter();
    power_up();
    traffic_on();
    wait_frames(20);

    // converter reset alone, mid-traffic, then the whole map at its reset values
    converter_pulse(120.0);
    read_all_registers();
    traffic_on();
    wait_frames(10);

    // a write, and reads, cut by the reset in every cycle of the transfer
    for (int k = 0; k < 34; k++) begin
      reg_write(ADDR_SCRATCH, 32'hA5000000 + k);
      fork
        reg_write(ADDR_SCRATCH, 32'h5A000000 + k);
        hold_crst_after(k, 120.0);
      join
      wait (running);
      reg_check(ADDR_SCRATCH);
      fork
        reg_check(ADDR_ID);
        hold_crst_after(k, 120.0);
      join
      wait (running);
      reg_write(ADDR_SCRATCH, 32'hC3000000 + k);
      fork
        reg_check(ADDR_SCRATCH);
        hold_crst_after(k, 120.0);
      join
      wait (running);
      reg_check(ADDR_SCRATCH);
    end

    // the reset over an acknowledge must not serve one access twice and lose the next
    for (int k = 0; k < 40; k++) begin
      bit [31:0] final_value;
      reg_write(ADDR_SCRATCH, 32'h11110000 + k);
      fork
        begin
          reg_write(ADDR_SCRATCH, 32'h22220000 + k);
          reg_write(ADDR_SCRATCH, 32'h33330000 + k);
        end
        hold_crst_after(k, 120.0);
      join
      wait (running);
      reg_read(ADDR_SCRATCH, final_value);
      if (final_value == 32'h22220000 + k)
        fail($sformatf("converter reset at offset %0d: the first write was performed after the second", k));
    end

    // an access raised while the reset is held waits for the release
    crst_n = 0;
    #(300.0);
    fork
      raw_access(1, ADDR_SCRATCH, 32'hBEEF0001);
      begin
        #(420.0);
        crst_n = 1;
      end
    join
    wait (running);
    regs.value[ADDR_SCRATCH] = 32'hBEEF0001;
    expect_register(ADDR_SCRATCH, 32'hBEEF0001);

    // an access in the first register-clock cycle after the reset ends
    for (int n = 0; n < 6; n++) begin
      @(posedge cclk);
      #(period_ns * (0.2 + 0.1 * n));
      crst_n = 0;
      #(120.0 + 7.0 * n);
      crst_n = 1;
      if (n % 2 == 0) reg_check(ADDR_ID);
      else begin
        reg_write(ADDR_SCRATCH, 32'h7700 + n);
        wait (running);
        expect_register(ADDR_SCRATCH, 32'h7700 + n);
      end
      wait (running);
    end
    traffic_on();
    wait_frames(12);
    read_all_registers();
    finish_test();
  endtask

  // design review R3 for the register-port reset
  task automatic hold_rrst_after(int cycles_after_request, real length_ns);
    wait (reg_req === 0);
    wait (reg_req === 1);
    wait_cycles(cycles_after_request);
    @(posedge rclk);
    #(10.0 + (cycles_after_request % 3) * 7.0);
    rrst_n = 0;
    #(length_ns);
    rrst_n = 1;
  endtask

  task automatic cut_access(bit we, int addr, bit [31:0] wdata, int k);
    bit [31:0] data;
    fork
      host_request(KIND_CUT, we, addr, wdata, data);
      hold_rrst_after(k, 120.0);
    join
  endtask

  task automatic serve_cut(bit we, int addr, bit [31:0] wdata);
    access_t a;
    bit [31:0] previous = regs.value[ADDR_SCRATCH];
    a.we = we;
    a.addr = addr;
    a.wdata = wdata;
    bus_access(a);
    if (a.completed) begin
      if (!we) begin
        check_read(a);
        holding_known = 1;
        holding_value = a.rdata;
      end else if (addr == ADDR_SCRATCH) begin
        regs.write(addr, wdata);
      end
    end else begin
      if (!we) holding_known = 0;
      if (we && addr == ADDR_SCRATCH) begin
        regs.scratch_known = 0;
        regs.scratch_choices = '{previous, wdata};
      end
    end
  endtask

  task automatic test_reset_register();
    power_up();
    traffic_on();
    wait_frames(10);
    for (int k = 0; k < 34; k++) begin
      reg_write(ADDR_SCRATCH, 32'h0F000000 + k);
      cut_access(1, ADDR_SCRATCH, 32'hF0000000 + k, k);
      reg_check(ADDR_SCRATCH);
      reg_check(ADDR_SCRATCH);
      cut_access(0, ADDR_ID, 0, k);
      reg_check(ADDR_SCRATCH);
      cut_access(0, ADDR_SCRATCH, 0, k);
      reg_check(ADDR_ID);
      if (k % 4 == 0) begin
        reg_write(rx_addr(0, GAIN_TARGET), 1000 + k);
        reg_check(rx_addr(0, GAIN_TARGET));
      end
    end

    // register-port reset alone while the host is idle, then an access in its first cycle
    for (int n = 0; n < 4; n++) begin
      @(posedge rclk);
      #(13.0 + 5.0 * n);
      rrst_n = 0;
      #(120.0 + 9.0 * n);
      rrst_n = 1;
      reg_write(ADDR_SCRATCH, 32'h99000000 + n);
      reg_check(ADDR_SCRATCH);
    end
    read_all_registers();
    finish_test();
  endtask

  // both resets together after random traffic and configuration
  task automatic random_configuration();
    for (int n = 0; n < 30; n++) begin
      int c = random_range(0, 3);
      case (random_range(0, 5))
        0: rx_config(c, random_range(0, 7), 1, 1);
        1: tx_config(c, random_range(0, 7));
        2: reg_write(rx_addr(c, RX_DELAY), random_range(0, 9));
        3: reg_write(tx_addr(c, TX_DELAY), random_range(0, 9));
        4: reg_write(tx_addr(c, PILOT_LEVEL), random32() & 32'h3FFF_3FFF);
        default: reg_write(rx_addr(c, LO_STEP), random_range(0, 15));
      endcase
    end
  endtask

  task automatic test_reset_both();
    power_up();
    for (int round = 0; round < 4; round++) begin
      traffic_on();
      for (int c = 0; c < 4; c++) tx_mode[c] = TX_RANDOM;
      frame_error_fc[round % 4] = 2;
      random_configuration();
      reg_write(ADDR_SCRATCH, random32());
      reg_write(ADDR_CONTROL, random_range(0, 7));
      wait_frames(6);
      frame_error_fc[round % 4] = -1;
      @(posedge cclk);
      #(period_ns * 0.4);
      case (round)
        0: begin
          crst_n = 0;
          rrst_n = 0;
          #(120.0);
          crst_n = 1;
          rrst_n = 1;
        end
        1: begin
          rrst_n = 0;
          #(30.0);
          crst_n = 0;
          #(120.0);
          rrst_n = 1;
          #(30.0);
          crst_n = 1;
        end
        2: begin
          crst_n = 0;
          #(50.0);
          rrst_n = 0;
          #(120.0);
          crst_n = 1;
          #(10.0);
          rrst_n = 1;
        end
        default: begin
          fork
            raw_access(0, ADDR_SCRATCH, 0);
            begin
              wait (reg_req === 1);
              wait_cycles(5);
              crst_n = 0;
              rrst_n = 0;
              #(120.0);
              rrst_n = 1;
              crst_n = 1;
            end
          join
        end
      endcase
      holding_known = 0;
      reg_check(ADDR_SCRATCH);
      wait (running);
      for (int c = 0; c < 4; c++) tx_mode[c] = TX_OFF;
      read_all_registers();
    end
    traffic_on();
    wait_frames(12);
    finish_test();
  endtask

  // scan mode with the shift enable low: both resets act straight from their pins
  task automatic direct_converter_reset(real length_ns, real release_phase);
    crst_n = 0;
    #(length_ns);
    @(posedge cclk);
    #(period_ns * release_phase);
    crst_n = 1;
    wait (running);
  endtask

  task automatic test_scan_mode();
    scan_mode = 1;
    power_up();
    traffic_on();
    for (int c = 0; c < 4; c++) tx_mode[c] = TX_RANDOM;
    reg_write(rx_addr(1, RX_DELAY), 2);
    reg_write(tx_addr(2, TX_DELAY), 3);
    wait_frames(12);

    // converter resets at every frame cycle, the register side left running
    for (int n = 0; n < 8; n++) begin
      wait_fc(n);
      #(period_ns * (0.15 + 0.1 * n));
      direct_converter_reset(120.0 + 17.0 * n, 0.2 + 0.08 * n);
      traffic_on();
      for (int c = 0; c < 4; c++) tx_mode[c] = TX_RANDOM;
      reg_write(ADDR_CONTROL, n % 4);
      wait_frames(5 + n % 3);
    end
    read_all_registers();

    // resets that meet an access, and a register-port reset alone
    for (int k = 0; k < 16; k++) begin
      reg_write(ADDR_SCRATCH, 32'h6C000000 + k);
      fork
        reg_write(ADDR_SCRATCH, 32'h3D000000 + k);
        begin
          wait (reg_req === 1);
          wait_cycles(k);
          #(period_ns * 0.4);
          direct_converter_reset(120.0, 0.25);
        end
      join
      wait (running);
      reg_check(ADDR_SCRATCH);
    end
    for (int n = 0; n < 3; n++) begin
      @(posedge rclk);
      #(11.0 + 6.0 * n);
      rrst_n = 0;
      #(120.0);
      rrst_n = 1;
      reg_write(ADDR_SCRATCH, 32'h51000000 + n);
      reg_check(ADDR_SCRATCH);
    end
    traffic_on();
    wait_frames(10);
    read_all_registers();
    finish_test();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "bins": test_bins();
      "loops": test_loops();
      "delay": test_delay();
      "registers": test_registers();
      "saturation": test_saturation();
      "reset_converter": test_reset_converter();
      "reset_register": test_reset_register();
      "reset_both": test_reset_both();
      "scan_mode": test_scan_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    int unsigned name_hash;
    name_hash = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("debug_from=%d", debug_from));
    trace_candidates = $test$plusargs("trace_candidates");
    for (int n = 0; n < test_name.len(); n++) name_hash = name_hash * 31 + test_name[n];
    prng_state = name_hash ^ (seed * 32'h9E3779B9);
    if (prng_state == 0) prng_state = 1;
    cclk_high = $floor(period_ns * 500.0) / 1000.0;
    cclk_low = period_ns - cclk_high;
    rclk_offset = 1.0 + (random32() % 38000) / 1000.0;
    $display("test %s, cclk %0.3f ns, rclk offset %0.3f ns", test_name, period_ns, rclk_offset);
    clocks_on = 1;
    run_test();
  end

  initial begin
    #(1000.0 * 1000.0);
    fail("watchdog");
  end

endmodule
