// Polyphase filter tap sum

module vpp_poly_filter #(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              en,
  input  logic [TAPS*8-1:0] samples,
  input  logic [TAPS*8-1:0] coeffs,
  output logic [7:0]        result
);

  logic signed [14:0] product_q [TAPS];
  logic signed [17:0] sum;
  logic signed [11:0] scaled;

  // Multiply each tap and register the products
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [8:0] sample;
    logic signed [7:0] coeff;

    assign sample = {1'b0, samples[k*8 +: 8]};
    assign coeff  = coeffs[k*8 +: 8];

    always_ff @(posedge clk) begin
      if (en) begin
        product_q[k] <= 15'(sample * coeff);
      end
    end
  end

  // Round, scale and clamp
  always_comb begin
    sum = 18'sd32;
    for (int k = 0; k < TAPS; k++) begin
      sum = sum + 18'(product_q[k]);
    end
  end

  assign scaled = sum[17:6];

  always_comb begin
    if (scaled < 0) begin
      result = 8'd0;
    end else if (scaled > 12'sd255) begin
      result = 8'd255;
    end else begin
      result = scaled[7:0];
    end
  end

endmodule
