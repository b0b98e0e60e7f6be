// Two-entry skid queue

module vpp_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_ready_q;
  logic             accept;
  logic             out_free;
  logic             skid_load;
  logic             out_load;
  logic             skid_hold;
  logic             out_clk;
  logic             skid_clk;

  assign accept    = in_valid & in_ready_q;
  assign out_free  = ~out_valid_q | out_ready;
  assign skid_load = accept & ~out_free;

  // Open the data gates on loads that out_ready does not decide. A gate enable that follows
  // out_ready, an input that changes on the clock edge, loses its edge to a race in a
  // zero-delay simulation of the cells.
  assign out_load  = skid_valid_q | accept;
  assign skid_hold = accept & out_valid_q;

  // Track occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q  <= skid_valid_q | accept;
        skid_valid_q <= 1'b0;
        in_ready_q   <= 1'b1;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
        in_ready_q   <= 1'b0;
      end
    end
  end

  // Gate the data clocks
  vpp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  vpp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_hold),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // Move data
  always_ff @(posedge out_clk) begin
    if (out_free && (skid_valid_q || accept)) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data_q <= in_data;
    end
  end

  // Raise ready on the first clock after reset
  // A ready that came out of reset high would offer the queue to a sender while it is cleared.
  assign in_ready  = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
