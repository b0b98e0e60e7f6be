// Piecewise-linear gamma

module vpp_gamma (
  input  logic         clk,
  input  logic         en,
  input  logic [509:0] knots,
  input  logic [29:0]  in_rgb,
  output logic [29:0]  out_rgb
);

  // Channel 0 is red in the knot vector and sits in the top bits of the word
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [9:0]         knot [17];
    logic [9:0]         next_knot [16];
    logic [9:0]         value;
    logic [3:0]         segment;
    logic [9:0]         low_knot;
    logic [9:0]         high_knot;
    logic [9:0]         low_knot_q;
    logic signed [10:0] slope_q;
    logic [5:0]         fraction_q;
    logic [9:0]         low_knot_qq;
    logic signed [16:0] product_q;
    logic [9:0]         result;

    assign value     = in_rgb[(2-channel)*10 +: 10];
    assign segment   = value[9:6];
    assign low_knot  = knot[5'(segment)];
    assign high_knot = next_knot[segment];

    for (genvar i = 0; i < 17; i++) begin : g_knot
      assign knot[i] = knots[(channel*17 + i)*10 +: 10];
    end

    // Pair each segment with its upper knot, so no index runs past the table
    for (genvar i = 0; i < 16; i++) begin : g_next
      assign next_knot[i] = knot[i + 1];
    end

    // Select the segment
    always_ff @(posedge clk) begin
      if (en) begin
        low_knot_q <= low_knot;
        slope_q    <= $signed({1'b0, high_knot}) - $signed({1'b0, low_knot});
        fraction_q <= value[5:0];
      end
    end

    // Scale the slope
    always_ff @(posedge clk) begin
      if (en) begin
        low_knot_qq <= low_knot_q;
        product_q   <= 17'(slope_q * $signed({1'b0, fraction_q}));
      end
    end

    // Add to the lower knot
    assign result = low_knot_qq + 10'(product_q >>> 6);

    always_ff @(posedge clk) begin
      if (en) begin
        out_rgb[(2-channel)*10 +: 10] <= result;
      end
    end
  end

endmodule
