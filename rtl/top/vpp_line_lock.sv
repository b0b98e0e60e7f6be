// Line lock and frame counter

module vpp_line_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       line_lock,
  output logic [3:0] line_start,
  output logic [3:0] frame_start
);

  localparam logic [9:0] LastLine = 10'd749;

  logic       lock_q;
  logic [9:0] line_count_q;
  logic       line_q;
  logic       frame_q;
  logic [3:0] feed_line_q;
  logic [3:0] feed_frame_q;

  // Register the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= line_lock;
    end
  end

  // Count strobes modulo 750
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count_q <= 10'd0;
      line_q       <= 1'b0;
      frame_q      <= 1'b0;
    end else begin
      line_q  <= lock_q;
      frame_q <= lock_q & (line_count_q == 10'd0);
      if (lock_q) begin
        line_count_q <= (line_count_q == LastLine) ? 10'd0 : line_count_q + 10'd1;
      end
    end
  end

  // Feed each slice from its own register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_line_q  <= 4'd0;
      feed_frame_q <= 4'd0;
    end else begin
      feed_line_q  <= {4{line_q}};
      feed_frame_q <= {4{frame_q}};
    end
  end

  assign line_start  = feed_line_q;
  assign frame_start = feed_frame_q;

endmodule
