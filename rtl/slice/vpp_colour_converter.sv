// YCbCr to RGB converter

module vpp_colour_converter (
  input  logic       clk,
  input  logic       en,
  input  logic       matrix,
  input  logic [7:0] luma,
  input  logic [7:0] blue_diff,
  input  logic [7:0] red_diff,
  output logic [9:0] red,
  output logic [9:0] green,
  output logic [9:0] blue
);

  localparam logic signed [12:0] LUMA_GAIN     = 13'sd1192;
  localparam logic signed [12:0] GREEN_U_601   = -13'sd401;
  localparam logic signed [12:0] BLUE_U_601    = 13'sd2066;
  localparam logic signed [12:0] RED_V_601     = 13'sd1634;
  localparam logic signed [12:0] GREEN_V_601   = -13'sd832;
  localparam logic signed [12:0] GREEN_U_709   = -13'sd218;
  localparam logic signed [12:0] BLUE_U_709    = 13'sd2163;
  localparam logic signed [12:0] RED_V_709     = 13'sd1836;
  localparam logic signed [12:0] GREEN_V_709   = -13'sd546;

  logic signed [8:0]  y;
  logic signed [8:0]  u;
  logic signed [8:0]  v;
  logic signed [19:0] luma_term_q;
  logic signed [19:0] green_u_q;
  logic signed [19:0] blue_u_q;
  logic signed [19:0] red_v_q;
  logic signed [19:0] green_v_q;
  logic signed [12:0] red_sum;
  logic signed [12:0] green_sum;
  logic signed [12:0] blue_sum;

  // Remove the offsets
  assign y = $signed({1'b0, luma}) - 9'sd16;
  assign u = $signed({1'b0, blue_diff}) - 9'sd128;
  assign v = $signed({1'b0, red_diff}) - 9'sd128;

  // Multiply by the selected matrix
  always_ff @(posedge clk) begin
    if (en) begin
      luma_term_q <= 20'(y * LUMA_GAIN);
      if (matrix) begin
        green_u_q <= 20'(u * GREEN_U_709);
        blue_u_q  <= 20'(u * BLUE_U_709);
        red_v_q   <= 20'(v * RED_V_709);
        green_v_q <= 20'(v * GREEN_V_709);
      end else begin
        green_u_q <= 20'(u * GREEN_U_601);
        blue_u_q  <= 20'(u * BLUE_U_601);
        red_v_q   <= 20'(v * RED_V_601);
        green_v_q <= 20'(v * GREEN_V_601);
      end
    end
  end

  // Sum, round and clamp
  assign red_sum   = 13'((21'(luma_term_q) + 21'(red_v_q) + 21'sd128) >>> 8);
  assign green_sum = 13'((21'(luma_term_q) + 21'(green_u_q) + 21'(green_v_q) + 21'sd128) >>> 8);
  assign blue_sum  = 13'((21'(luma_term_q) + 21'(blue_u_q) + 21'sd128) >>> 8);

  always_ff @(posedge clk) begin
    if (en) begin
      red   <= clamp_channel(red_sum);
      green <= clamp_channel(green_sum);
      blue  <= clamp_channel(blue_sum);
    end
  end

  function automatic logic [9:0] clamp_channel(input logic signed [12:0] scaled);
    if (scaled < 0) begin
      return 10'd0;
    end else if (scaled > 13'sd1023) begin
      return 10'd1023;
    end else begin
      return scaled[9:0];
    end
  endfunction

endmodule
