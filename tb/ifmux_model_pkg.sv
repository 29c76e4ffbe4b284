package ifmux_model_pkg;

  // register map
  localparam int ADDR_ID          = 10'h000;
  localparam int ADDR_CONTROL     = 10'h001;
  localparam int ADDR_STATUS      = 10'h002;
  localparam int ADDR_STICKY      = 10'h003;
  localparam int ADDR_RX_LATENCY  = 10'h004;
  localparam int ADDR_TX_LATENCY  = 10'h005;
  localparam int ADDR_FRAME       = 10'h006;
  localparam int ADDR_SCRATCH     = 10'h007;

  localparam int RX_CONFIG   = 4'h0;
  localparam int RX_DELAY    = 4'h1;
  localparam int LO_STEP     = 4'h2;
  localparam int GAIN_TARGET = 4'h3;
  localparam int GAIN_LIMITS = 4'h4;
  localparam int LOOP_STEPS  = 4'h5;
  localparam int SLOPE_LIMIT = 4'h6;
  localparam int ALARM_LEVEL = 4'h7;
  localparam int GAIN        = 4'h8;
  localparam int SLOPE       = 4'h9;
  localparam int LO_LEAKAGE  = 4'hA;
  localparam int PILOT_UPPER = 4'hB;
  localparam int PILOT_LOWER = 4'hC;

  localparam int TX_CONFIG   = 4'h0;
  localparam int TX_DELAY    = 4'h1;
  localparam int TX_GAIN     = 4'h2;
  localparam int TX_TILT     = 4'h3;
  localparam int PILOT_LEVEL = 4'h4;

  localparam int RX_LATENCY_CYCLES = 24;
  localparam int TX_LATENCY_CYCLES = 21;
  localparam bit [23:0] ID_CODE = 24'h49464D;

  // value ranges of the return datapath at TAPS = 3
  localparam longint Z_LIMIT = 10736;
  localparam longint Z_CLAMP_MARGIN = 32;
  localparam longint D_SUM_LIMIT = longint'(1) <<< 25;

  // configuration lanes, one per place in the pipeline that samples a field
  localparam int LANE_RX_BIN     = 0;
  localparam int LANE_RX_LOOP    = 1;
  localparam int LANE_RX_DELAY   = 2;
  localparam int LANE_TX_BIN     = 3;
  localparam int LANE_TX_DELAY   = 4;
  localparam int LANE_TX_CARRIER = 5;
  localparam int LANES           = 6;

  function automatic int rx_addr(int c, int offset);
    return 'h100 + 'h40 * c + offset;
  endfunction

  function automatic int tx_addr(int c, int offset);
    return 'h200 + 'h40 * c + offset;
  endfunction

  // arithmetic of the numerical definition
  function automatic longint rnd(longint x, int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int n);
    longint hi = (longint'(1) <<< (n - 1)) - 1;
    longint lo = -(longint'(1) <<< (n - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic bit clips(longint x, int n);
    return sat(x, n) != x;
  endfunction

  function automatic longint clamp(longint x, longint lo, longint hi);
    longint r = x;
    if (r < lo) r = lo;
    if (r > hi) r = hi;
    return r;
  endfunction

  function automatic longint sext(longint x, int n);
    longint m = longint'(1) <<< n;
    longint v = x & (m - 1);
    if (v >= (m >>> 1)) v = v - m;
    return v;
  endfunction

  // lanes touched by a write, as a bit mask
  function automatic int lanes_of(int addr);
    int page = addr >> 8;
    int offset = addr & 'h3F;
    if (addr == ADDR_CONTROL) return 1 << LANE_RX_LOOP;
    if (addr == ADDR_STICKY) return (1 << LANE_RX_LOOP) | (1 << LANE_TX_BIN);
    if (page == 1) begin
      case (offset)
        RX_CONFIG: return (1 << LANE_RX_BIN) | (1 << LANE_RX_LOOP);
        RX_DELAY: return 1 << LANE_RX_DELAY;
        LO_STEP, GAIN_TARGET, GAIN_LIMITS, LOOP_STEPS, SLOPE_LIMIT, ALARM_LEVEL, GAIN, SLOPE:
          return 1 << LANE_RX_LOOP;
        default: return 0;
      endcase
    end
    if (page == 2) begin
      case (offset)
        TX_CONFIG: return 1 << LANE_TX_BIN;
        TX_DELAY: return 1 << LANE_TX_DELAY;
        TX_GAIN, TX_TILT, PILOT_LEVEL: return 1 << LANE_TX_CARRIER;
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  // register file as the host sees it
  class ifmux_regs;
    int taps;
    bit [31:0] value [1024];
    bit [31:0] mask [1024];
    bit [31:0] reset_value [1024];
    bit writable [1024];
    bit live [1024];
    bit mapped [1024];
    bit scratch_known;
    bit [31:0] scratch_choices [$];

    function new(int taps);
      this.taps = taps;
      for (int a = 0; a < 1024; a++) begin
        mask[a] = 0;
        reset_value[a] = 0;
        writable[a] = 0;
        live[a] = 0;
        mapped[a] = 0;
      end
      define(ADDR_ID, 0, 0, 0);
      define(ADDR_CONTROL, 1, 32'h7, 0);
      define(ADDR_STATUS, 0, 32'hFFF, 1);
      define(ADDR_STICKY, 0, 32'hFFF, 1);
      define(ADDR_RX_LATENCY, 0, 0, 0);
      define(ADDR_TX_LATENCY, 0, 0, 0);
      define(ADDR_FRAME, 0, 32'hFFFF, 1);
      define(ADDR_SCRATCH, 1, 32'hFFFF_FFFF, 0);
      for (int c = 0; c < 4; c++) begin
        define(rx_addr(c, RX_CONFIG), 1, 32'h307, 0, 32'h300);
        define(rx_addr(c, RX_DELAY), 1, 32'h3FF, 0);
        define(rx_addr(c, LO_STEP), 1, 32'hF, 0, 15);
        define(rx_addr(c, GAIN_TARGET), 1, 32'hFF_FFFF, 0);
        define(rx_addr(c, GAIN_LIMITS), 1, 32'hFFFF_FFFF, 0, 32'hFFFF_0000);
        define(rx_addr(c, LOOP_STEPS), 1, 32'h1F1F, 0, 32'h1F1F);
        define(rx_addr(c, SLOPE_LIMIT), 1, 32'h3FFF, 0);
        define(rx_addr(c, ALARM_LEVEL), 1, 32'hFF_FFFF, 0);
        define(rx_addr(c, GAIN), 1, 32'hFFFF, 1, 4096);
        define(rx_addr(c, SLOPE), 1, 32'hFFFF, 1);
        define(rx_addr(c, LO_LEAKAGE), 0, 32'hFFFF_FFFF, 1);
        define(rx_addr(c, PILOT_UPPER), 0, 32'hFF_FFFF, 1);
        define(rx_addr(c, PILOT_LOWER), 0, 32'hFF_FFFF, 1);
        define(tx_addr(c, TX_CONFIG), 1, 32'h7, 0);
        define(tx_addr(c, TX_DELAY), 1, 32'h3FF, 0);
        define(tx_addr(c, TX_GAIN), 1, 32'hFFFF, 0, 4096);
        define(tx_addr(c, TX_TILT), 1, 32'hFFFF, 0);
        define(tx_addr(c, PILOT_LEVEL), 1, 32'h3FFF_3FFF, 0);
      end
      reset();
    endfunction

    function void define(int addr, bit rw, bit [31:0] field_mask, bit is_live, bit [31:0] at_reset = 0);
      mapped[addr] = 1;
      writable[addr] = rw;
      mask[addr] = field_mask;
      live[addr] = is_live;
      reset_value[addr] = at_reset;
    endfunction

    function void reset();
      for (int a = 0; a < 1024; a++) value[a] = reset_value[a];
      value[ADDR_ID] = {ID_CODE, 4'(taps), 4'h0};
      value[ADDR_RX_LATENCY] = RX_LATENCY_CYCLES;
      value[ADDR_TX_LATENCY] = TX_LATENCY_CYCLES;
      scratch_known = 1;
      scratch_choices.delete();
    endfunction

    function bit [31:0] stored(int addr, bit [31:0] data);
      bit [31:0] v = data & mask[addr];
      int offset = addr & 'h3F;
      if ((addr >> 8) inside {1, 2} && offset == RX_DELAY && v > 512) v = 512;
      return v;
    endfunction

    // only configuration words are held here; loop state and status are live
    function void write(int addr, bit [31:0] data);
      if (!writable[addr] || live[addr]) return;
      value[addr] = stored(addr, data);
      if (addr == ADDR_SCRATCH) begin
        scratch_known = 1;
        scratch_choices.delete();
      end
    endfunction

    function bit [2:0] pilot_len();
      return value[ADDR_CONTROL][2:0];
    endfunction
  endclass

  // datapath model, one return block and one transmit block a step
  class ifmux_model;
    int taps;
    int coeff [80];
    int cosine [16];
    int sine [16];

    // configuration as the pipeline applies it
    int pilot_len;
    int rx_bin [4];
    bit freeze_lo [4];
    bit freeze_gs [4];
    int rx_delay [4];
    int dstep [4];
    longint gain_target [4];
    longint gmin [4];
    longint gmax [4];
    int gstep [4];
    int kstep [4];
    longint kmax [4];
    longint alarm_level [4];
    int tx_bin [4];
    int tx_delay [4];
    longint tx_gain [4];
    longint tx_tilt [4];
    longint pilot_au [4];
    longint pilot_al [4];
    int applied [LANES];

    // return state
    int rx_index;
    int adc_history [8][16];
    int previous_bin [4];
    longint d_acc_re [4];
    longint d_acc_im [4];
    longint w_prev_re [4];
    longint w_prev_im [4];
    longint k [4];
    longint g [4];
    longint au_re [4];
    longint au_im [4];
    longint al_re [4];
    longint al_im [4];
    int acc_count [4];
    bit alarm [4];
    bit pending [4];
    longint g_new [4];
    longint k_new [4];
    longint pilot_upper [4];
    longint pilot_lower [4];

    // transmit state
    int tx_index;
    longint ap_re [4];
    longint ap_im [4];
    int v_history [8][16];

    // delay lines, return 0..3 and transmit 4..7
    int line_mem [8][512];
    int line_wp [8];
    int line_remaining [8];
    int line_last_delay [8];
    bit line_fresh [8];
    bit line_filling [8];
    int line_quiet [8];
    int fill_vague [8];
    longint line_hash [8];

    bit alarm_raised [4];
    bit tx_frame_error [4];
    bit rx_saturated [4];

    // live register history, one entry a block
    localparam int HISTORY = 64;
    int rx_snap_block [HISTORY];
    bit [31:0] rx_snap [HISTORY][24];
    bit [31:0] rx_vague [HISTORY];
    bit [31:0] tx_vague [HISTORY];
    int tx_snap_block [HISTORY];
    bit [31:0] tx_snap [HISTORY][2];

    // results of the last steps
    bit [31:0] rx_out [4];
    int dac [16];
    bit ambiguous_stimulus;

    function new(int taps);
      this.taps = 0;
      for (int n = 0; n < 16; n++) begin
        cosine[n] = int'($floor(16384.0 * $cos(2.0 * 3.14159265358979323846 * n / 16.0) + 0.5));
        sine[n] = int'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * n / 16.0) + 0.5));
      end
      if (taps > 0) set_taps(taps);
      pilot_len = 0;
      for (int c = 0; c < 4; c++) begin
        rx_bin[c] = 0;
        freeze_lo[c] = 1;
        freeze_gs[c] = 1;
        rx_delay[c] = 0;
        dstep[c] = 15;
        gain_target[c] = 0;
        gmin[c] = 0;
        gmax[c] = 'hFFFF;
        gstep[c] = 31;
        kstep[c] = 31;
        kmax[c] = 0;
        alarm_level[c] = 0;
        tx_bin[c] = 0;
        tx_delay[c] = 0;
        tx_gain[c] = 4096;
        tx_tilt[c] = 0;
        pilot_au[c] = 0;
        pilot_al[c] = 0;
        previous_bin[c] = 0;
        d_acc_re[c] = 0;
        d_acc_im[c] = 0;
        w_prev_re[c] = 0;
        w_prev_im[c] = 0;
        k[c] = 0;
        g[c] = 4096;
        au_re[c] = 0;
        au_im[c] = 0;
        al_re[c] = 0;
        al_im[c] = 0;
        acc_count[c] = 0;
        alarm[c] = 0;
        pending[c] = 0;
        g_new[c] = 0;
        k_new[c] = 0;
        pilot_upper[c] = 0;
        pilot_lower[c] = 0;
        ap_re[c] = 0;
        ap_im[c] = 0;
        alarm_raised[c] = 0;
        tx_frame_error[c] = 0;
        rx_saturated[c] = 0;
        rx_out[c] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) applied[lane] = 0;
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 16; s++) begin
          adc_history[b][s] = 0;
          v_history[b][s] = 0;
        end
      for (int l = 0; l < 8; l++) begin
        for (int a = 0; a < 512; a++) line_mem[l][a] = 0;
        line_wp[l] = 0;
        line_remaining[l] = 0;
        line_last_delay[l] = 0;
        line_fresh[l] = 1;
        line_filling[l] = 0;
        line_quiet[l] = 1024;
        fill_vague[l] = 0;
        line_hash[l] = 0;
      end
      for (int s = 0; s < 16; s++) dac[s] = 0;
      rx_index = 0;
      tx_index = 0;
      ambiguous_stimulus = 0;
      for (int h = 0; h < HISTORY; h++) begin
        rx_snap_block[h] = -1000;
        tx_snap_block[h] = -1000;
      end
      // the reset state stands for every block before the first
      take_rx_snapshot(-1);
      take_tx_snapshot(-1);
    endfunction

    function void set_taps(int t);
      real response [80];
      real total;
      int length;
      taps = t;
      length = 16 * t;
      total = 0.0;
      for (int i = 0; i < length; i++) begin
        real tau, sinc, window;
        tau = (i - (length - 1) / 2.0) / 16.0;
        sinc = (tau == 0.0) ? 1.0 : $sin(3.14159265358979323846 * tau) / (3.14159265358979323846 * tau);
        window = 0.54 - 0.46 * $cos(2.0 * 3.14159265358979323846 * i / (length - 1));
        response[i] = window * sinc;
        total += response[i];
      end
      for (int i = 0; i < length; i++) begin
        coeff[i] = int'($floor(65536.0 * response[i] / total + 0.5));
        assert (coeff[i] == ifmux_coeffs_pkg::coeff(t, i))
          else $error("model: prototype tap %0d is %0d, the generated table holds %0d", i, coeff[i],
                      ifmux_coeffs_pkg::coeff(t, i));
        assert (coeff[i] != 0 && coeff[i] >= -32768 && coeff[i] <= 32767)
          else $error("model: prototype tap %0d out of range", i);
      end
      for (int i = 0; i < 16; i++) begin
        assert (cosine[i] == ifmux_coeffs_pkg::COSINE[i] && sine[i] == ifmux_coeffs_pkg::SINE[i])
          else $error("model: twiddle %0d is %0d %0d, the generated table holds %0d %0d", i, cosine[i], sine[i],
                      ifmux_coeffs_pkg::COSINE[i], ifmux_coeffs_pkg::SINE[i]);
      end
    endfunction

    function ifmux_model copy();
      ifmux_model other;
      other = new this;
      return other;
    endfunction

    function bit same_state(ifmux_model other);
      if (applied != other.applied || rx_out != other.rx_out || dac != other.dac) return 0;
      if (rx_index != other.rx_index || tx_index != other.tx_index) return 0;
      if (pilot_len != other.pilot_len) return 0;
      if (rx_bin != other.rx_bin || freeze_lo != other.freeze_lo || freeze_gs != other.freeze_gs) return 0;
      if (rx_delay != other.rx_delay || dstep != other.dstep || gain_target != other.gain_target) return 0;
      if (gmin != other.gmin || gmax != other.gmax || gstep != other.gstep || kstep != other.kstep) return 0;
      if (kmax != other.kmax || alarm_level != other.alarm_level) return 0;
      if (tx_bin != other.tx_bin || tx_delay != other.tx_delay || tx_gain != other.tx_gain) return 0;
      if (tx_tilt != other.tx_tilt || pilot_au != other.pilot_au || pilot_al != other.pilot_al) return 0;
      if (previous_bin != other.previous_bin || d_acc_re != other.d_acc_re || d_acc_im != other.d_acc_im) return 0;
      if (w_prev_re != other.w_prev_re || w_prev_im != other.w_prev_im || k != other.k || g != other.g) return 0;
      if (au_re != other.au_re || au_im != other.au_im || al_re != other.al_re || al_im != other.al_im) return 0;
      if (acc_count != other.acc_count || alarm != other.alarm || pending != other.pending) return 0;
      for (int c = 0; c < 4; c++)
        if (pending[c] && (g_new[c] != other.g_new[c] || k_new[c] != other.k_new[c])) return 0;
      if (pilot_upper != other.pilot_upper || pilot_lower != other.pilot_lower) return 0;
      if (ap_re != other.ap_re || ap_im != other.ap_im) return 0;
      if (alarm_raised != other.alarm_raised || tx_frame_error != other.tx_frame_error) return 0;
      if (rx_saturated != other.rx_saturated) return 0;
      if (line_wp != other.line_wp) return 0;
      for (int l = 0; l < 8; l++)
        if (!line_settled(l) || !other.line_settled(l))
          if (line_remaining[l] != other.line_remaining[l] || line_last_delay[l] != other.line_last_delay[l] ||
              line_fresh[l] != other.line_fresh[l]) return 0;
      if (v_history != other.v_history || adc_history != other.adc_history) return 0;
      if (line_hash != other.line_hash) return 0;
      if (line_mem != other.line_mem) return 0;
      return 1;
    endfunction

    function string difference(ifmux_model other);
      string s = "";
      if (applied != other.applied) s = {s, " applied"};
      if (rx_bin != other.rx_bin) s = {s, " rx_bin"};
      if (previous_bin != other.previous_bin) s = {s, " previous_bin"};
      if (rx_delay != other.rx_delay) s = {s, " rx_delay"};
      if (tx_delay != other.tx_delay) s = {s, " tx_delay"};
      if (tx_bin != other.tx_bin) s = {s, " tx_bin"};
      if (freeze_lo != other.freeze_lo || freeze_gs != other.freeze_gs) s = {s, " freeze"};
      if (g != other.g || k != other.k || pending != other.pending) s = {s, " g/k/pending"};
      if (d_acc_re != other.d_acc_re || d_acc_im != other.d_acc_im) s = {s, " d_acc"};
      if (line_remaining != other.line_remaining) s = {s, " line_remaining"};
      if (line_last_delay != other.line_last_delay) s = {s, " line_last_delay"};
      if (line_mem != other.line_mem) s = {s, " line_mem"};
      if (alarm_raised != other.alarm_raised || tx_frame_error != other.tx_frame_error ||
          rx_saturated != other.rx_saturated) s = {s, " sticky"};
      if (!same_state(other)) s = {s, " (distinct)"};
      return s;
    endfunction

    // equal candidates give equal digests; the full comparison runs only on a digest match
    function longint digest();
      longint h = 64'h6A09E667F3BCC909;
      for (int lane = 0; lane < LANES; lane++) h = mix(h, applied[lane]);
      for (int i = 0; i < 4; i++) begin
        h = mix(h, rx_out[i]);
        h = mix(h, rx_bin[i] + 8 * tx_bin[i] + 64 * rx_delay[i] + 65536 * tx_delay[i]);
        h = mix(h, g[i] ^ (k[i] << 20) ^ (d_acc_re[i] << 36));
        h = mix(h, d_acc_im[i] ^ (longint'(pending[i]) << 40) ^ (longint'(alarm[i]) << 41));
      end
      for (int i = 0; i < 16; i++) h = mix(h, dac[i]);
      for (int l = 0; l < 8; l++)
        if (!line_settled(l)) h = mix(h, line_remaining[l] + 1024 * line_last_delay[l]);
      for (int l = 0; l < 8; l++) h = mix(h, line_hash[l]);
      return h;
    endfunction

    function longint mix(longint h, longint v);
      longint x = (h ^ v) * 64'h9E3779B97F4A7C15;
      return x ^ (x >> 31);
    endfunction

    // with only zero words within reach of the read pointer the fill state of a line can no longer show
    function bit line_settled(int l);
      int delay = (l < 4) ? rx_delay[l] : tx_delay[l - 4];
      return line_quiet[l] >= delay && line_quiet[l] >= line_last_delay[l];
    endfunction

    // a candidate that differs only in the fill state of settled lines is dropped, and its fill
    // status is kept as either value for as long as its fill could last
    function void absorb(ifmux_model other);
      for (int l = 0; l < 8; l++)
        if (line_remaining[l] != other.line_remaining[l] || line_last_delay[l] != other.line_last_delay[l] ||
            line_fresh[l] != other.line_fresh[l] || line_filling[l] != other.line_filling[l]) begin
          int longest = 2 + ((l < 4) ? rx_delay[l] : tx_delay[l - 4]);
          if (other.fill_vague[l] > longest) longest = other.fill_vague[l];
          if (fill_vague[l] < longest) fill_vague[l] = longest;
        end
    endfunction

    // a register write reaching one lane of the pipeline
    function void apply(int lane, int addr, bit [31:0] data);
      int page = addr >> 8;
      int c = (addr >> 6) & 3;
      int offset = addr & 'h3F;
      if (addr == ADDR_CONTROL && lane == LANE_RX_LOOP) pilot_len = data[2:0];
      if (addr == ADDR_STICKY && lane == LANE_RX_LOOP)
        for (int i = 0; i < 4; i++) begin
          if (data[i]) alarm_raised[i] = 0;
          if (data[8 + i]) rx_saturated[i] = 0;
        end
      if (addr == ADDR_STICKY && lane == LANE_TX_BIN)
        for (int i = 0; i < 4; i++)
          if (data[4 + i]) tx_frame_error[i] = 0;
      if (page == 1) begin
        case (offset)
          RX_CONFIG: begin
            if (lane == LANE_RX_BIN) rx_bin[c] = data[2:0];
            if (lane == LANE_RX_LOOP) begin
              freeze_lo[c] = data[8];
              freeze_gs[c] = data[9];
            end
          end
          RX_DELAY: rx_delay[c] = (data[9:0] > 512) ? 512 : int'(data[9:0]);
          LO_STEP: dstep[c] = data[3:0];
          GAIN_TARGET: gain_target[c] = data[23:0];
          GAIN_LIMITS: begin
            gmin[c] = data[15:0];
            gmax[c] = data[31:16];
          end
          LOOP_STEPS: begin
            gstep[c] = data[4:0];
            kstep[c] = data[12:8];
          end
          SLOPE_LIMIT: kmax[c] = data[13:0];
          ALARM_LEVEL: alarm_level[c] = data[23:0];
          GAIN: begin
            g[c] = data[15:0];
            pending[c] = 0;
          end
          SLOPE: begin
            k[c] = sext(data[15:0], 16);
            pending[c] = 0;
          end
          default: ;
        endcase
      end
      if (page == 2) begin
        case (offset)
          TX_CONFIG: tx_bin[c] = data[2:0];
          TX_DELAY: tx_delay[c] = (data[9:0] > 512) ? 512 : int'(data[9:0]);
          TX_GAIN: tx_gain[c] = data[15:0];
          TX_TILT: tx_tilt[c] = sext(data[15:0], 16);
          PILOT_LEVEL: begin
            pilot_au[c] = sext(data[13:0], 14);
            pilot_al[c] = sext(data[29:16], 14);
          end
          default: ;
        endcase
      end
    endfunction

    // order-free signature of a line, so candidates compare without walking the memories
    function longint word_hash(int address, bit [31:0] word);
      longint h;
      if (word == 0) return 0;
      h = {32'(address), word} * 64'h9E3779B97F4A7C15;
      h ^= h >> 29;
      h *= 64'hBF58476D1CE4E5B9;
      return h ^ (h >> 32);
    endfunction

    // delay line, one word a block
    function bit [31:0] delay_step(int line, bit [31:0] word, int delay, bit changed);
      bit [31:0] out;
      if (line_fresh[line] || delay != line_last_delay[line] || changed) line_remaining[line] = delay;
      line_fresh[line] = 0;
      line_last_delay[line] = delay;
      if (delay == 0) out = word;
      else out = line_mem[line][(line_wp[line] - delay + 1024) % 512];
      line_filling[line] = line_remaining[line] > 0;
      if (fill_vague[line] > 0) fill_vague[line]--;
      if (line_remaining[line] > 0) begin
        out = 0;
        line_remaining[line]--;
      end
      line_hash[line] ^= word_hash(line_wp[line], line_mem[line][line_wp[line]]) ^ word_hash(line_wp[line], word);
      line_mem[line][line_wp[line]] = word;
      line_wp[line] = (line_wp[line] + 1) % 512;
      line_quiet[line] = (word != 0) ? 0 : (line_quiet[line] < 1024 ? line_quiet[line] + 1 : 1024);
      return out;
    endfunction

    function void rx_step(int x [16]);
      int m = rx_index;
      int slot = m % 8;
      longint u [16];
      int limit;
      for (int s = 0; s < 16; s++) adc_history[slot][s] = x[s];

      // analysis bank
      for (int p = 0; p < 16; p++) begin
        longint sum = 0;
        for (int kk = 0; kk < taps; kk++)
          if (m - kk >= 0) sum += longint'(coeff[p + 16 * kk]) * adc_history[(m - kk) % 8][15 - p];
        u[p] = sat(rnd(sum, 11), 16);
      end

      for (int c = 0; c < 4; c++) begin
        int bin = rx_bin[c];
        bit changed = bin != previous_bin[c];
        bit [31:0] word = 0;
        previous_bin[c] = bin;
        if (bin != 0) begin
          longint z_re, z_im, sum_re, sum_im;
          longint d_re, d_im, w_re, w_im, e_re, e_im, y_re, y_im;
          longint r_re, r_im, l_re, l_im;
          bit apply_now, dump;
          int n, length;
          assert (taps > 0) else $error("model: a return carrier is enabled before the prototype is known");

          // bin transform
          sum_re = 0;
          sum_im = 0;
          for (int p = 0; p < 16; p++) begin
            sum_re += u[p] * cosine[(bin * p) % 16];
            sum_im += u[p] * sine[(bin * p) % 16];
          end
          z_re = rnd(sum_re, 16);
          z_im = rnd(sum_im, 16);

          // The coverage exclusion of the leakage clamp and the margin of the bin transform's clamp rest on these
          // ranges, so the model asserts them in every block, following the reference paper on datapath formal
          // verification (Section II.3, Corroborating C Specification Model).
          if (taps == 3)
            assert (z_re >= -Z_LIMIT && z_re <= Z_LIMIT && z_im >= -Z_LIMIT && z_im <= Z_LIMIT)
              else $error("model: carrier %0d bin transform output %0d %0d exceeds %0d in block %0d", c, z_re, z_im,
                          Z_LIMIT, m);
          assert (z_re >= -32768 + Z_CLAMP_MARGIN && z_im >= -32768 + Z_CLAMP_MARGIN)
            else $error("model: carrier %0d bin transform output %0d %0d within %0d of -32768 in block %0d", c, z_re,
                        z_im, Z_CLAMP_MARGIN, m);
          z_re = sat(z_re, 16);
          z_im = sat(z_im, 16);

          // lo leakage
          d_re = d_acc_re[c] >>> 10;
          d_im = d_acc_im[c] >>> 10;
          w_re = sat(z_re - d_re, 16);
          w_im = sat(z_im - d_im, 16);
          if (taps == 3)
            assert (d_re >= -Z_LIMIT && d_re <= Z_LIMIT && d_im >= -Z_LIMIT && d_im <= Z_LIMIT)
              else $error("model: carrier %0d leakage estimate %0d %0d exceeds %0d in block %0d", c, d_re, d_im,
                          Z_LIMIT, m);
          assert (d_acc_re[c] + (w_re <<< 10) >= -D_SUM_LIMIT && d_acc_re[c] + (w_re <<< 10) < D_SUM_LIMIT &&
                  d_acc_im[c] + (w_im <<< 10) >= -D_SUM_LIMIT && d_acc_im[c] + (w_im <<< 10) < D_SUM_LIMIT)
            else $error("model: carrier %0d leakage sum d_acc + (w <<< 10) leaves 2^25 in block %0d", c, m);
          if (!freeze_lo[c]) begin
            d_acc_re[c] = sat(d_acc_re[c] + ((w_re <<< 10) >>> dstep[c]), 26);
            d_acc_im[c] = sat(d_acc_im[c] + ((w_im <<< 10) >>> dstep[c]), 26);
          end

          // tilt
          e_re = sat(w_re - rnd(k[c] * w_prev_im[c], 14), 16);
          e_im = sat(w_im + rnd(k[c] * w_prev_re[c], 14), 16);
          w_prev_re[c] = w_re;
          w_prev_im[c] = w_im;

          // gain
          y_re = rnd(g[c] * e_re, 12);
          y_im = rnd(g[c] * e_im, 12);
          if (clips(y_re, 14) || clips(y_im, 14)) rx_saturated[c] = 1;
          y_re = sat(y_re, 14);
          y_im = sat(y_im, 14);
          word = {3'b000, 1'b1, 14'(y_im), 14'(y_re)};

          // pilot detectors
          n = m % 4;
          case (n)
            0: begin r_re = e_re; r_im = e_im; l_re = e_re; l_im = e_im; end
            1: begin r_re = e_im; r_im = -e_re; l_re = -e_im; l_im = e_re; end
            2: begin r_re = -e_re; r_im = -e_im; l_re = -e_re; l_im = -e_im; end
            default: begin r_re = -e_im; r_im = e_re; l_re = e_im; l_im = -e_re; end
          endcase
          au_re[c] += r_re;
          au_im[c] += r_im;
          al_re[c] += l_re;
          al_im[c] += l_im;
          acc_count[c]++;

          // the accumulators are 27 bits wide and are never allowed to wrap
          limit = 1 << 26;
          assert (au_re[c] < limit && au_re[c] >= -limit && au_im[c] < limit && au_im[c] >= -limit &&
                  al_re[c] < limit && al_re[c] >= -limit && al_im[c] < limit && al_im[c] >= -limit)
            else $error("model: carrier %0d pilot accumulator leaves 27 bits in block %0d", c, m);

          length = 4 + pilot_len;
          dump = (m % (1 << length)) == (1 << length) - 1;
          apply_now = pending[c];
          if (apply_now && dump) ambiguous_stimulus = 1;

          if (apply_now) begin
            if (!freeze_gs[c]) begin
              g[c] = g_new[c];
              k[c] = k_new[c];
            end
            pending[c] = 0;
          end

          if (dump) begin
            longint ur, ui, lr, li, pu, pl, pm, g2, mm, err, g_step, k_step;
            bit new_alarm;
            // a level clips only when the window outlasts 2^L blocks
            ur = sat(au_re[c] >>> (length + 4), 12);
            ui = sat(au_im[c] >>> (length + 4), 12);
            lr = sat(al_re[c] >>> (length + 4), 12);
            li = sat(al_im[c] >>> (length + 4), 12);
            pu = ur * ur + ui * ui;
            pl = lr * lr + li * li;
            assert (pu < (1 << 24) && pl < (1 << 24)) else $error("model: pilot power leaves 24 bits");
            pm = (pu + pl) >> 1;
            new_alarm = pm < alarm_level[c];
            if (new_alarm && !alarm[c]) alarm_raised[c] = 1;
            alarm[c] = new_alarm;
            pilot_upper[c] = pu;
            pilot_lower[c] = pl;
            g2 = (g[c] * g[c]) >> 12;
            assert (g2 < (1 << 20)) else $error("model: g squared leaves 20 bits");
            mm = (g2 * pm) >> 12;
            if (mm > (1 << 24) - 1) mm = (1 << 24) - 1;
            err = gain_target[c] - mm;
            g_step = g[c] + (err >>> gstep[c]);
            g_new[c] = clamp(g_step, gmin[c], gmax[c]);
            k_step = k[c] + ((pl - pu) >>> kstep[c]);
            k_new[c] = clamp(k_step, -kmax[c], kmax[c]);

            // loop signs: a positive error never lowers g and Pl > Pu never lowers k, unless clamped
            assert (!(err > 0 && g_new[c] < g[c]) || g_step > gmax[c] || gmax[c] < gmin[c])
              else $error("model: carrier %0d gain loop moves against its error in block %0d", c, m);
            assert (!(pl > pu && k_new[c] < k[c]) || k_step > kmax[c])
              else $error("model: carrier %0d slope loop moves against its error in block %0d", c, m);
            assert (g_new[c] >= 0 && g_new[c] <= 'hFFFF && k_new[c] >= -16383 && k_new[c] <= 16383)
              else $error("model: carrier %0d loop update leaves its register range", c);

            pending[c] = 1;
            au_re[c] = 0;
            au_im[c] = 0;
            al_re[c] = 0;
            al_im[c] = 0;
            acc_count[c] = 0;
          end
        end
        rx_out[c] = delay_step(c, word, rx_delay[c], changed);
      end
      take_rx_snapshot(m);
      rx_index++;
    endfunction

    function void tx_step(bit valid [4], int sample_i [4], int sample_q [4], bit frame_error [4]);
      int q = tx_index;
      longint z_re [4];
      longint z_im [4];
      int carrier_bin [4];
      bit on [4];
      for (int c = 0; c < 4; c++) begin
        bit [31:0] word, out;
        if (frame_error[c]) tx_frame_error[c] = 1;
        word = valid[c] ? {3'(tx_bin[c]), 1'b1, 14'(sample_q[c]), 14'(sample_i[c])} : 32'h0;
        out = delay_step(4 + c, word, tx_delay[c], 0);
        carrier_bin[c] = out[31:29];
        on[c] = out[28] && out[31:29] != 0;
        z_re[c] = 0;
        z_im[c] = 0;
        if (on[c]) begin
          longint s_re, s_im, a_re, a_im, p_re, p_im, up_re, up_im, lo_re, lo_im;
          s_re = sext(out[13:0], 14);
          s_im = sext(out[27:14], 14);
          a_re = sat(rnd(tx_gain[c] * s_re, 12), 16);
          a_im = sat(rnd(tx_gain[c] * s_im, 12), 16);
          p_re = sat(a_re - rnd(tx_tilt[c] * ap_im[c], 14), 16);
          p_im = sat(a_im + rnd(tx_tilt[c] * ap_re[c], 14), 16);
          ap_re[c] = a_re;
          ap_im[c] = a_im;
          case (q % 4)
            0: begin up_re = pilot_au[c]; up_im = 0; lo_re = pilot_al[c]; lo_im = 0; end
            1: begin up_re = 0; up_im = pilot_au[c]; lo_re = 0; lo_im = -pilot_al[c]; end
            2: begin up_re = -pilot_au[c]; up_im = 0; lo_re = -pilot_al[c]; lo_im = 0; end
            default: begin up_re = 0; up_im = -pilot_au[c]; lo_re = 0; lo_im = pilot_al[c]; end
          endcase
          z_re[c] = sat(p_re + up_re + lo_re, 16);
          z_im[c] = sat(p_im + up_im + lo_im, 16);
        end
      end

      // inverse transform
      for (int s = 0; s < 16; s++) begin
        longint sum = 0;
        for (int c = 0; c < 4; c++)
          if (on[c]) sum += z_re[c] * cosine[(carrier_bin[c] * s) % 16] - z_im[c] * sine[(carrier_bin[c] * s) % 16];
        v_history[q % 8][s] = int'(sat(rnd(sum, 16), 16));
      end

      // synthesis bank
      for (int s = 0; s < 16; s++) begin
        longint sum = 0;
        for (int kk = 0; kk < taps; kk++)
          if (q - kk >= 0) sum += longint'(coeff[s + 16 * kk]) * v_history[(q - kk) % 8][s];
        dac[s] = int'(sat(rnd(sum, 14), 12));
      end
      take_tx_snapshot(q);
      tx_index++;
    endfunction

    // live words: 0..3 GAIN, 4..7 SLOPE, 8..11 LO_LEAKAGE, 12..15 PILOT_UPPER, 16..19 PILOT_LOWER,
    // 20 STATUS return bits, 21 STICKY return bits
    function void take_rx_snapshot(int m);
      int h = (m + HISTORY) % HISTORY;
      rx_snap_block[h] = m;
      for (int c = 0; c < 4; c++) begin
        rx_snap[h][c] = 32'(g[c]) & 32'hFFFF;
        rx_snap[h][4 + c] = 32'(k[c]) & 32'hFFFF;
        rx_snap[h][8 + c] = {16'(d_acc_im[c] >>> 10), 16'(d_acc_re[c] >>> 10)};
        rx_snap[h][12 + c] = 32'(pilot_upper[c]);
        rx_snap[h][16 + c] = 32'(pilot_lower[c]);
      end
      rx_snap[h][20] = 0;
      rx_snap[h][21] = 0;
      rx_vague[h] = 0;
      for (int c = 0; c < 4; c++) begin
        rx_snap[h][20][c] = alarm[c];
        rx_snap[h][20][4 + c] = line_filling[c];
        rx_vague[h][4 + c] = fill_vague[c] > 0;
        rx_snap[h][21][c] = alarm_raised[c];
        rx_snap[h][21][8 + c] = rx_saturated[c];
      end
    endfunction

    function void take_tx_snapshot(int q);
      int h = (q + HISTORY) % HISTORY;
      tx_snap_block[h] = q;
      tx_snap[h][0] = 0;
      tx_snap[h][1] = 0;
      tx_vague[h] = 0;
      for (int c = 0; c < 4; c++) begin
        tx_vague[h][8 + c] = fill_vague[4 + c] > 0;
        tx_snap[h][0][8 + c] = line_filling[4 + c];
        tx_snap[h][1][4 + c] = tx_frame_error[c];
      end
    endfunction

    // live value after return block m (or transmit block q); 0 when the history no longer holds it
    function bit [31:0] vague_bits(bit return_side, int block);
      int h = (((block < -1) ? -1 : block) + HISTORY) % HISTORY;
      return return_side ? rx_vague[h] : tx_vague[h];
    endfunction

    function bit rx_live(int addr, int m, output bit [31:0] v);
      int h = (m + HISTORY) % HISTORY;
      int c = (addr >> 6) & 3;
      if (m < -1) m = -1;
      h = (m + HISTORY) % HISTORY;
      if (rx_snap_block[h] != m) return 0;
      if (addr == ADDR_STATUS) v = rx_snap[h][20];
      else if (addr == ADDR_STICKY) v = rx_snap[h][21];
      else case (addr & 'h3F)
        GAIN: v = rx_snap[h][c];
        SLOPE: v = rx_snap[h][4 + c];
        LO_LEAKAGE: v = rx_snap[h][8 + c];
        PILOT_UPPER: v = rx_snap[h][12 + c];
        PILOT_LOWER: v = rx_snap[h][16 + c];
        default: v = 0;
      endcase
      return 1;
    endfunction

    function bit tx_live(int addr, int q, output bit [31:0] v);
      int h;
      if (q < -1) q = -1;
      h = (q + HISTORY) % HISTORY;
      if (tx_snap_block[h] != q) return 0;
      v = (addr == ADDR_STATUS) ? tx_snap[h][0] : tx_snap[h][1];
      return 1;
    endfunction
  endclass

endpackage
