module frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  output logic [2:0]  fc,
  output logic [15:0] frame_index
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc <= 3'd0;
      frame_index <= 16'd0;
    end else begin
      fc <= fc + 3'd1;
      if (fc == 3'd7)
        frame_index <= frame_index + 16'd1;
    end
  end

endmodule
