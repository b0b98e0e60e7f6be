// Block classifier

module vpp_block_classifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [2:0]  start_slot,
  output logic        done,

  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [31:0] even_rd_data,
  input  logic [31:0] odd_rd_data,

  input  logic        rotate,
  output logic [2:0]  class_head
);

  import vpp_slot_pkg::*;

  localparam int BLOCKS = 90;
  localparam logic [6:0] LAST_BLOCK = 7'd89;

  // Compare a pixel pair; bit 1 flags a step of +1, bit 0 a step of -1
  function automatic logic [1:0] pair_step(input logic [7:0] first, input logic [7:0] second);
    logic [11:0] seven_first;
    logic [11:0] nine_first;
    logic [11:0] seven_second;
    logic [11:0] nine_second;
    seven_first  = {1'b0, first, 3'd0} - {4'd0, first};
    nine_first   = {1'b0, first, 3'd0} + {4'd0, first};
    seven_second = {1'b0, second, 3'd0} - {4'd0, second};
    nine_second  = {1'b0, second, 3'd0} + {4'd0, second};
    return {seven_second > nine_first, seven_first > nine_second};
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Issue reads, both banks at one address
  logic       issuing_q;
  logic [6:0] block_q;
  logic [2:0] step_q;
  logic [2:0] row_slot_q;
  logic [2:0] start_slot_q;
  logic       rd_en_q;
  logic [9:0] rd_addr_q;
  logic       issue_clk;

  // Gate the issue clock. It is also open during reset, so that a reset already low when the
  // clock starts still clears the issue state in simulation.
  vpp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (start || issuing_q || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q    <= 1'b0;
      block_q      <= 7'd0;
      step_q       <= 3'd0;
      row_slot_q   <= 3'd0;
      start_slot_q <= 3'd0;
    end else if (start) begin
      issuing_q    <= 1'b1;
      block_q      <= 7'd0;
      step_q       <= 3'd0;
      row_slot_q   <= start_slot;
      start_slot_q <= start_slot;
    end else if (issuing_q) begin
      step_q <= step_q + 3'd1;
      if (step_q == 3'd7) begin
        row_slot_q <= start_slot_q;
        block_q    <= block_q + 7'd1;
        if (block_q == LAST_BLOCK) begin
          issuing_q <= 1'b0;
        end
      end else if (step_q[0]) begin
        row_slot_q <= slot_next(row_slot_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= issuing_q;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (issuing_q) begin
      rd_addr_q <= slot_base(row_slot_q) + {2'd0, block_q, step_q[0]};
    end
  end

  assign rd_en   = rd_en_q;
  assign rd_addr = rd_addr_q;

  // Align the step tag with the read data
  logic [2:0] tag_valid_q;
  logic [2:0] tag_step_q [3];
  logic [2:0] tag_final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 3'd0;
      tag_final_q <= 3'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issuing_q};
      tag_final_q <= {tag_final_q[1:0], issuing_q && (block_q == LAST_BLOCK)};
    end
  end

  always_ff @(posedge clk) begin
    tag_step_q[0] <= step_q;
    tag_step_q[1] <= tag_step_q[0];
    tag_step_q[2] <= tag_step_q[1];
  end

  // Form the steps of this word pair
  logic        data_valid;
  logic [2:0]  data_step;
  logic [7:0]  even_px [4];
  logic [7:0]  odd_px [4];
  logic [7:0]  above_px [4];
  logic [31:0] odd_hold_q [2];
  logic [7:0]  even_last_q;
  logic [7:0]  odd_last_q;
  logic [7:0]  horizontal_plus;
  logic [7:0]  horizontal_minus;
  logic [7:0]  vertical_plus;
  logic [7:0]  vertical_minus;
  logic        data_clk;

  assign data_valid = tag_valid_q[2];
  assign data_step  = tag_step_q[2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      even_px[i]  = even_rd_data[8*i +: 8];
      odd_px[i]   = odd_rd_data[8*i +: 8];
      above_px[i] = odd_hold_q[data_step[0]][8*i +: 8];
    end
    horizontal_plus  = 8'd0;
    horizontal_minus = 8'd0;
    vertical_plus    = 8'd0;
    vertical_minus   = 8'd0;
    for (int i = 0; i < 3; i++) begin
      {horizontal_plus[i], horizontal_minus[i]}         = pair_step(even_px[i], even_px[i+1]);
      {horizontal_plus[3 + i], horizontal_minus[3 + i]} = pair_step(odd_px[i], odd_px[i+1]);
    end
    // Pair pixels 3 and 4 across the two words
    if (data_step[0]) begin
      {horizontal_plus[6], horizontal_minus[6]} = pair_step(even_last_q, even_px[0]);
      {horizontal_plus[7], horizontal_minus[7]} = pair_step(odd_last_q, odd_px[0]);
    end
    for (int i = 0; i < 4; i++) begin
      {vertical_plus[i], vertical_minus[i]} = pair_step(even_px[i], odd_px[i]);
      if (data_step[2:1] != 2'd0) begin
        {vertical_plus[4 + i], vertical_minus[4 + i]} = pair_step(above_px[i], even_px[i]);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (data_valid) begin
      even_last_q               <= even_px[3];
      odd_last_q                <= odd_px[3];
      odd_hold_q[data_step[0]] <= odd_rd_data;
    end
  end

  logic       step_valid_q;
  logic       step_first_q;
  logic       step_last_q;
  logic       step_final_q;
  logic [7:0] horizontal_plus_q;
  logic [7:0] horizontal_minus_q;
  logic [7:0] vertical_plus_q;
  logic [7:0] vertical_minus_q;

  // Gate the data clock for the held pixels and the sums
  vpp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid || step_valid_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first_q       <= data_step == 3'd0;
    step_last_q        <= data_step == 3'd7;
    step_final_q       <= tag_final_q[2];
    horizontal_plus_q  <= horizontal_plus;
    horizontal_minus_q <= horizontal_minus;
    vertical_plus_q    <= vertical_plus;
    vertical_minus_q   <= vertical_minus;
  end

  // Accumulate K and L over the block
  logic signed [6:0] k_sum_q;
  logic signed [6:0] l_sum_q;
  logic signed [6:0] k_base;
  logic signed [6:0] l_base;
  logic              block_end_q;
  logic              row_end_q;

  assign k_base = step_first_q ? 7'sd0 : k_sum_q;
  assign l_base = step_first_q ? 7'sd0 : l_sum_q;

  always_ff @(posedge data_clk) begin
    if (step_valid_q) begin
      k_sum_q <= k_base + $signed({3'd0, count_ones(horizontal_plus_q)})
                        - $signed({3'd0, count_ones(horizontal_minus_q)});
      l_sum_q <= l_base + $signed({3'd0, count_ones(vertical_plus_q)})
                        - $signed({3'd0, count_ones(vertical_minus_q)});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_q <= 1'b0;
      row_end_q   <= 1'b0;
    end else begin
      block_end_q <= step_valid_q && step_last_q;
      row_end_q   <= step_valid_q && step_last_q && step_final_q;
    end
  end

  // Encode the class as {|K| > 6, |L| > 6, same sign}
  logic       k_edge;
  logic       l_edge;
  logic [2:0] block_class;

  assign k_edge      = (k_sum_q > 7'sd6) || (k_sum_q < -7'sd6);
  assign l_edge      = (l_sum_q > 7'sd6) || (l_sum_q < -7'sd6);
  assign block_class = {k_edge, l_edge, k_sum_q[6] == l_sum_q[6]};

  // Keep the row's classes in a ring that turns once per block
  logic       ring_clk;
  logic [2:0] ring_q [BLOCKS];
  logic [2:0] ring_in;
  logic       done_q;

  vpp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (block_end_q || rotate),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  assign ring_in = rotate ? ring_q[0] : block_class;

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < BLOCKS - 1; i++) begin
      ring_q[i] <= ring_q[i+1];
    end
    ring_q[BLOCKS-1] <= ring_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= row_end_q;
    end
  end

  assign class_head = ring_q[0];
  assign done       = done_q;

endmodule
