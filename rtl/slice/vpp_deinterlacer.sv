// Deinterlacer with two interpolators

module vpp_deinterlacer #(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              en,
  input  logic              in_valid,
  input  logic [TAPS*8-1:0] left,
  input  logic [TAPS*8-1:0] centre,
  input  logic [TAPS*8-1:0] right,
  input  logic [TAPS*3-1:0] tap_select,
  input  logic [3:0]        interp_above,
  input  logic [3:0]        interp_below,
  output logic              out_valid,
  output logic [TAPS*8-1:0] taps
);

  localparam int INTERPOLATORS = TAPS / 2;
  localparam int LINE_BITS     = $clog2(TAPS);

  logic [2:0]        valid_q;
  logic [TAPS*8-1:0] centre_q;
  logic [TAPS*8-1:0] centre_qq;
  logic [7:0]        built [INTERPOLATORS];

  // Build the missing lines
  for (genvar j = 0; j < INTERPOLATORS; j++) begin : g_interp
    logic [LINE_BITS-1:0] above;
    logic [LINE_BITS-1:0] below;

    assign above = interp_above[j*2 +: LINE_BITS];
    assign below = interp_below[j*2 +: LINE_BITS];

    vpp_interpolator u_interp (
      .clk          (clk),
      .en           (en),
      .above_left   (left[above*8 +: 8]),
      .above_centre (centre[above*8 +: 8]),
      .above_right  (right[above*8 +: 8]),
      .below_left   (left[below*8 +: 8]),
      .below_centre (centre[below*8 +: 8]),
      .below_right  (right[below*8 +: 8]),
      .pixel        (built[j])
    );
  end

  // Delay the source lines to match
  always_ff @(posedge clk) begin
    if (en) begin
      centre_q  <= centre;
      centre_qq <= centre_q;
    end
  end

  // Choose each tap from a source or a built line
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic                 use_built;
    logic [LINE_BITS-1:0] line;
    logic [7:0]           built_pixel;

    assign use_built = tap_select[k*3 + 2];
    assign line      = tap_select[k*3 +: LINE_BITS];

    if (INTERPOLATORS == 2) begin : g_two
      assign built_pixel = built[tap_select[k*3]];
    end else begin : g_one
      assign built_pixel = built[0];
    end

    always_ff @(posedge clk) begin
      if (en) begin
        taps[k*8 +: 8] <= use_built ? built_pixel : centre_qq[line*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (en) begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

endmodule
