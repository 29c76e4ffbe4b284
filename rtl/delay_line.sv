module delay_line #(
  parameter logic [2:0] SLOT = 3'd0
) (
  input  logic        clk,
  // also the disable condition of the assertions at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [2:0]  fc,
  input  logic [31:0] in_word,
  input  logic        in_changed,
  input  logic [9:0]  delay,
  input  logic        scan_en,
  output logic [31:0] out_word,
  output logic        filling
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic        address_step;
  logic        read_step;
  logic        read_wait;
  logic        write_step;
  logic        sram_csb;
  logic        sram_web;
  logic        sram_clock_enable;
  logic        control_enable;
  logic        sram_clk;
  logic        control_clk;
  logic [8:0]  sram_addr;
  logic [31:0] read_word;
  logic [8:0]  write_pointer;
  logic [9:0]  block_delay;
  logic        delay_changed;
  logic        restart;
  logic [9:0]  written;
  logic [31:0] word_held;
  logic        bypass;
  logic        word_ready;

  // frame steps around the slot cycle t
  // the macro gets a read request in t and the write in t+2, and no clock edge in between
  assign address_step = fc == SLOT - 3'd1;
  assign read_step = !sram_csb && sram_web;
  assign write_step = !sram_web;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_csb <= 1'b1;
      sram_web <= 1'b1;
      read_wait <= 1'b0;
    end else begin
      sram_csb <= !(address_step || read_wait);
      sram_web <= !read_wait;
      read_wait <= read_step;
    end
  end

  // clocks
  assign sram_clock_enable = !sram_csb;
  assign control_enable = address_step || read_step || read_wait || write_step;

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // read address and the block's delay, edge t
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_delay <= 10'd0;
      delay_changed <= 1'b0;
    end else if (address_step) begin
      block_delay <= delay;
      delay_changed <= delay != block_delay;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      sram_addr <= 9'd0;
    else if (address_step)
      sram_addr <= write_pointer - delay[8:0];
    else if (read_wait)
      sram_addr <= write_pointer;
  end

  // input word and fill count, edge t+1
  assign restart = in_changed || delay_changed;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 32'd0;
      bypass <= 1'b0;
      word_ready <= 1'b0;
      written <= 10'd0;
    end else if (read_step) begin
      word_held <= in_word;
      bypass <= block_delay == 10'd0;
      word_ready <= block_delay == 10'd0 || (!restart && written >= block_delay);
      if (restart)
        written <= 10'd1;
      else if (written != DEPTH)
        written <= written + 10'd1;
    end
  end

  // output word, edge t+3
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= 32'd0;
      filling <= 1'b0;
      write_pointer <= 9'd0;
    end else if (write_step) begin
      if (bypass)
        out_word <= word_held;
      else if (word_ready)
        out_word <= read_word;
      else
        out_word <= 32'd0;
      filling <= !word_ready;
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // the read at edge t+1 is captured at edge t+3, a two-cycle path
  sram_512x32 u_sram (
    .clk  (sram_clk),
    .csb  (sram_csb),
    .web  (sram_web),
    .addr (sram_addr),
    .din  (word_held),
    .dout (read_word)
  );

  read_has_two_cycles: assert property (@(posedge clk) disable iff (!rst_n) $past(read_step) !== 1'b1 || !sram_clock_enable);
  capture_two_after_read: assert property (@(posedge clk) disable iff (!rst_n) write_step !== 1'b1 || $past(read_step, 2));

endmodule
