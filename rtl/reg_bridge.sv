module reg_bridge (
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  (* keep *)
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        accept;
  logic        complete;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  (* keep *)
  logic [31:0] read_hold;

  // rclk side
  // a request still high in the acknowledge cycle is the one just served
  assign accept = reg_req && !request && !acknowledge_synced && !reg_ack;
  assign complete = request && acknowledge_synced;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;
  end

  // operands have no reset, so neither reset changes them under the other side
  always_ff @(posedge rclk) begin
    if (accept) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= complete;
      if (complete)
        reg_rdata <= read_hold;
    end
  end

  // starts high so that an acknowledge left over from before rrst_n is seen first
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // cclk side
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  assign access = request_synced && !acknowledge;
  assign access_we = hold_we;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    if (access && !hold_we)
      read_hold <= access_rdata;
  end

endmodule
