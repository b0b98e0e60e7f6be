// Scaler phase coefficients

module vpp_scaler_coeffs #(
  parameter int TAPS = 4
) (
  input  logic [2:0]        phase,
  output logic [TAPS*8-1:0] coeffs
);

  if (TAPS == 4) begin : g_four
    always_comb begin
      case (phase)
        3'd0:    coeffs = {8'sd0,  8'sd0,  8'sd64, 8'sd0};
        3'd1:    coeffs = {8'sd0,  8'sd6,  8'sd61, -8'sd3};
        3'd2:    coeffs = {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
        3'd3:    coeffs = {-8'sd3, 8'sd25, 8'sd47, -8'sd5};
        3'd4:    coeffs = {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
        3'd5:    coeffs = {-8'sd5, 8'sd47, 8'sd25, -8'sd3};
        3'd6:    coeffs = {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
        default: coeffs = {-8'sd3, 8'sd61, 8'sd6,  8'sd0};
      endcase
    end
  end else begin : g_two
    always_comb begin
      coeffs = {8'(phase) << 3, 8'd64 - (8'(phase) << 3)};
    end
  end

endmodule
