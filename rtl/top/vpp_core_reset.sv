// Core reset distribution

module vpp_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] slice_rst_n,
  output logic       top_rst_n
);

  logic       sync_rst_n;
  logic       stage_q;
  logic [4:0] feed_q;

  vpp_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (sync_rst_n)
  );

  // Pass the same two registers to every slice and to the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      feed_q  <= 5'd0;
    end else begin
      stage_q <= sync_rst_n;
      feed_q  <= {5{stage_q}};
    end
  end

  // Take the reset from the pin in test mode
  assign slice_rst_n = test_mode ? {4{rst_n}} : feed_q[3:0];
  assign top_rst_n   = test_mode ? rst_n : feed_q[4];

endmodule
