// Edge-directed line interpolator

module vpp_interpolator (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] above_left,
  input  logic [7:0] above_centre,
  input  logic [7:0] above_right,
  input  logic [7:0] below_left,
  input  logic [7:0] below_centre,
  input  logic [7:0] below_right,
  output logic [7:0] pixel
);

  logic [7:0]  first   [3];
  logic [7:0]  second  [3];
  logic [10:0] weight  [3];
  logic [7:0]  average [3];
  logic [10:0] weight_q  [3];
  logic [7:0]  average_q [3];

  // Pair the opposite pixels
  assign first[0]  = above_left;
  assign second[0] = below_right;
  assign first[1]  = above_centre;
  assign second[1] = below_centre;
  assign first[2]  = above_right;
  assign second[2] = below_left;

  // Weigh each difference by the pair's luminance quarter
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic [7:0] difference;
    logic [8:0] sum;

    assign difference = (first[pair] > second[pair]) ? first[pair] - second[pair]
                                                     : second[pair] - first[pair];
    assign sum        = {1'b0, first[pair]} + {1'b0, second[pair]};
    assign average[pair] = 8'((sum + 9'd1) >> 1);

    always_comb begin
      case (sum[8:7])
        2'd0:    weight[pair] = {difference, 3'b000};
        2'd1:    weight[pair] = {1'b0, difference, 2'b00};
        2'd2:    weight[pair] = {2'b00, difference, 1'b0};
        default: weight[pair] = {3'b000, difference};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      weight_q  <= weight;
      average_q <= average;
    end
  end

  // Pick the smallest weight, ties to the vertical pair, then the left diagonal
  always_ff @(posedge clk) begin
    if (en) begin
      if (weight_q[1] <= weight_q[0] && weight_q[1] <= weight_q[2]) begin
        pixel <= average_q[1];
      end else if (weight_q[0] <= weight_q[2]) begin
        pixel <= average_q[0];
      end else begin
        pixel <= average_q[2];
      end
    end
  end

endmodule
