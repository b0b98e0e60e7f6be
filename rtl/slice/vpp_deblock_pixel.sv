// Deblocking filter for one pixel

module vpp_deblock_pixel (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [199:0] neighbourhood,
  input  logic [2:0]   block_class,
  input  logic         filter_enable,
  input  logic         sum_valid,
  output logic [7:0]   pixel
);

  localparam int WIDTH = 14;

  logic [7:0] px [5][5];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        px[row][col] = neighbourhood[(row*5 + col)*8 +: 8];
      end
    end
  end

  // Decode the class
  logic flat;
  logic along_row;
  logic along_column;
  logic rising;
  logic falling;

  assign flat         = !block_class[2] && !block_class[1];
  assign along_row    = !block_class[2] && block_class[1];
  assign along_column = block_class[2] && !block_class[1];
  assign rising       = block_class[2] && block_class[1] && block_class[0];
  assign falling      = block_class[2] && block_class[1] && !block_class[0];

  // Select the taps along the edge
  logic [7:0] centre;
  logic [7:0] tap_m2;
  logic [7:0] tap_m1;
  logic [7:0] tap_p1;
  logic [7:0] tap_p2;

  assign centre = px[2][2];

  always_comb begin
    tap_m2 = ({8{along_row}} & px[2][0])
           | ({8{along_column}} & px[0][2])
           | ({8{rising}} & px[4][0])
           | ({8{falling}} & px[0][0]);
    tap_m1 = ({8{along_row}} & px[2][1])
           | ({8{along_column}} & px[1][2])
           | ({8{rising}} & px[3][1])
           | ({8{falling}} & px[1][1]);
    tap_p1 = ({8{along_row}} & px[2][3])
           | ({8{along_column}} & px[3][2])
           | ({8{rising}} & px[1][3])
           | ({8{falling}} & px[3][3]);
    tap_p2 = ({8{along_row}} & px[2][4])
           | ({8{along_column}} & px[4][2])
           | ({8{rising}} & px[0][4])
           | ({8{falling}} & px[4][4]);
  end

  // Form the power-of-two terms, with the flat mask scaled to 64ths
  logic [WIDTH-1:0] term [10];

  always_comb begin
    term[0] = {2'd0, centre, 4'd0};
    if (flat) begin
      term[1] = {3'd0, px[1][2], 3'd0};
      term[2] = {3'd0, px[3][2], 3'd0};
      term[3] = {3'd0, px[2][1], 3'd0};
      term[4] = {3'd0, px[2][3], 3'd0};
      term[5] = {4'd0, px[1][1], 2'd0};
      term[6] = {4'd0, px[1][3], 2'd0};
      term[7] = {4'd0, px[3][1], 2'd0};
      term[8] = {4'd0, px[3][3], 2'd0};
    end else begin
      term[1] = {2'd0, tap_m1, 4'd0};
      term[2] = {2'd0, tap_p1, 4'd0};
      term[3] = {5'd0, tap_m1, 1'b0};
      term[4] = {5'd0, tap_p1, 1'b0};
      term[5] = {3'd0, centre, 3'd0};
      term[6] = {5'd0, tap_m2, 1'b0};
      term[7] = {5'd0, tap_p2, 1'b0};
      term[8] = {WIDTH{1'b0}};
    end
    term[9] = WIDTH'(32);
  end

  logic [10*WIDTH-1:0] term_bus;
  logic [WIDTH-1:0]    tree_sum;
  logic [WIDTH-1:0]    tree_carry;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      term_bus[i*WIDTH +: WIDTH] = term[i];
    end
  end

  vpp_csa_tree #(
    .WIDTH (WIDTH)
  ) u_tree (
    .terms (term_bus),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [7:0]       centre_q;
  logic             filter_q;
  logic [7:0]       scaled;
  logic [7:0]       pixel_q;
  logic             sum_clk;
  logic             pixel_clk;

  // Gate the sum clock
  vpp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (in_valid) begin
      sum_q    <= tree_sum;
      carry_q  <= tree_carry;
      centre_q <= centre;
      filter_q <= filter_enable;
    end
  end

  // Add and scale
  assign scaled = 8'((sum_q + carry_q) >> 6);

  // Gate the pixel clock
  vpp_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (sum_valid) begin
      pixel_q <= filter_q ? scaled : centre_q;
    end
  end

  assign pixel = pixel_q;

endmodule
