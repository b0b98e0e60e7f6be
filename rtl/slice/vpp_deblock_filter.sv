// Deblocking filter line sequencer

module vpp_deblock_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        unp_frame_id,
  input  logic [9:0]  unp_frame_lines,
  input  logic [9:0]  lines_in,
  input  logic [15:0] dbk_released,

  output logic        active,
  output logic        frame_id,
  output logic [9:0]  line,
  output logic [15:0] dbk_written,

  output logic        classify_start,
  output logic [2:0]  classify_slot,
  input  logic        classify_done,
  input  logic [2:0]  class_head,
  output logic        class_rotate,

  output logic        luma_a_rd_en,
  output logic [9:0]  luma_a_rd_addr,
  input  logic [31:0] luma_a_rd_data,
  output logic        luma_b_rd_en,
  output logic [9:0]  luma_b_rd_addr,
  input  logic [31:0] luma_b_rd_data,

  output logic        deblocked_wr_en,
  output logic [9:0]  deblocked_wr_addr,
  output logic [31:0] deblocked_wr_data
);

  import vpp_slot_pkg::*;

  localparam logic [7:0] LAST_COLUMN = 8'd180;
  localparam logic [7:0] LAST_WORD   = 8'd179;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT,
    CLASSIFY,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        active_q;
  logic        frame_id_q;
  logic [9:0]  frame_lines_q;
  logic [9:0]  line_q;
  logic [2:0]  line_slot_q;
  logic        classified_q;
  logic [15:0] seq_q;
  logic [2:0]  seq_mod_q;
  logic [2:0]  seq_slot_q;
  logic [15:0] dbk_written_q;
  logic        classify_start_q;
  logic [7:0]  column_q;
  logic [1:0]  phase_q;
  logic        line_done;
  logic        wait_over;
  logic        sequence_enable;
  logic        sequence_clk;

  // Register the line conditions
  logic [9:0]  raw_lines;
  logic [15:0] seq_lead;
  logic        line_ready_q;
  logic        class_ready_q;
  logic        slot_free_q;

  assign raw_lines = (unp_frame_id != frame_id_q) ? frame_lines_q : lines_in;

  // Compare the lead as signed, so a release that runs ahead of the writer frees the slot
  assign seq_lead  = seq_q - dbk_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready_q  <= 1'b0;
      class_ready_q <= 1'b0;
      slot_free_q   <= 1'b0;
    end else begin
      line_ready_q  <= (raw_lines == frame_lines_q)
                    || ({1'b0, raw_lines} >= {1'b0, line_q} + 11'd3);
      class_ready_q <= {1'b0, raw_lines} >= {1'b0, line_q} + 11'd8;
      slot_free_q   <= $signed(seq_lead) < 16'sd5;
    end
  end

  // Locate the window rows
  logic        up1_ok_q;
  logic        up2_ok_q;
  logic        down1_ok_q;
  logic        down2_ok_q;
  logic [9:0]  same_up2_base_q;
  logic [9:0]  same_mid_base_q;
  logic [9:0]  same_down2_base_q;
  logic [9:0]  other_up1_base_q;
  logic [9:0]  other_down1_base_q;

  always_ff @(posedge clk) begin
    up1_ok_q           <= line_q != 10'd0;
    up2_ok_q           <= line_q > 10'd1;
    down1_ok_q         <= {1'b0, line_q} + 11'd1 < {1'b0, frame_lines_q};
    down2_ok_q         <= {1'b0, line_q} + 11'd2 < {1'b0, frame_lines_q};
    same_up2_base_q    <= slot_base(slot_prev(line_slot_q));
    same_mid_base_q    <= slot_base(line_slot_q);
    same_down2_base_q  <= slot_base(slot_next(line_slot_q));
    other_up1_base_q   <= slot_base(line_q[0] ? line_slot_q : slot_prev(line_slot_q));
    other_down1_base_q <= slot_base(line_q[0] ? slot_next(line_slot_q) : line_slot_q);
  end

  // Gate the sequencer clock. The enable also covers the clock after a classify start, which
  // clears the start pulse, and reset, so that a reset already low when the clock starts still
  // reaches the sequencer in simulation.
  assign wait_over       = ((line_q[2:0] == 3'd0) && !classified_q) ? class_ready_q
                                                                    : (line_ready_q && slot_free_q);
  assign sequence_enable = (state_q == IDLE && unp_frame_id != frame_id_q)
                        || state_q == SETTLE
                        || (state_q == WAIT && wait_over)
                        || (state_q == CLASSIFY && classify_done)
                        || state_q == RUN
                        || line_done
                        || classify_start_q
                        || !rst_n;

  vpp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  // Sequence lines and frames
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      active_q         <= 1'b0;
      frame_id_q       <= 1'b0;
      frame_lines_q    <= 10'd0;
      line_q           <= 10'd0;
      line_slot_q      <= 3'd0;
      classified_q     <= 1'b0;
      seq_q            <= 16'd0;
      seq_mod_q        <= 3'd0;
      seq_slot_q       <= 3'd0;
      classify_start_q <= 1'b0;
      column_q         <= 8'd0;
      phase_q          <= 2'd0;
    end else begin
      classify_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (unp_frame_id != frame_id_q) begin
            active_q      <= 1'b1;
            frame_id_q    <= unp_frame_id;
            frame_lines_q <= unp_frame_lines;
            line_q        <= 10'd0;
            line_slot_q   <= 3'd0;
            seq_slot_q    <= seq_mod_q;
            classified_q  <= 1'b0;
            state_q       <= SETTLE;
          end
        end
        SETTLE: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if ((line_q[2:0] == 3'd0) && !classified_q) begin
            if (class_ready_q) begin
              classify_start_q <= 1'b1;
              state_q          <= CLASSIFY;
            end
          end else if (line_ready_q && slot_free_q) begin
            column_q <= 8'd0;
            phase_q  <= 2'd0;
            state_q  <= RUN;
          end
        end
        CLASSIFY: begin
          if (classify_done) begin
            classified_q <= 1'b1;
            state_q      <= SETTLE;
          end
        end
        RUN: begin
          if (phase_q == 2'd2) begin
            phase_q  <= 2'd0;
            column_q <= column_q + 8'd1;
            if (column_q == LAST_COLUMN) begin
              state_q <= DRAIN;
            end
          end else begin
            phase_q <= phase_q + 2'd1;
          end
        end
        default: begin
          if (line_done) begin
            line_q <= line_q + 10'd1;
            seq_q      <= seq_q + 16'd1;
            seq_slot_q <= slot_next(seq_slot_q);
            seq_mod_q  <= slot_next(seq_mod_q);
            if (line_q[0]) begin
              line_slot_q <= slot_next(line_slot_q);
            end
            if (line_q[2:0] == 3'd7) begin
              classified_q <= 1'b0;
            end
            if (line_q + 10'd1 == frame_lines_q) begin
              active_q <= 1'b0;
              state_q  <= IDLE;
            end else begin
              state_q <= SETTLE;
            end
          end
        end
      endcase
    end
  end

  // Publish a deblocked line one clock after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dbk_written_q <= 16'd0;
    end else begin
      dbk_written_q <= seq_q;
    end
  end

  // Read rows d-2, d, d+2 from the bank of line d and d-1, d+1 from the other
  logic       issue;
  logic       issue_read;
  logic       same_en;
  logic       other_en;
  logic [9:0] same_base;
  logic [9:0] other_base;
  logic       luma_a_rd_en_q;
  logic       luma_b_rd_en_q;
  logic [9:0] luma_a_rd_addr_q;
  logic [9:0] luma_b_rd_addr_q;

  assign issue      = state_q == RUN;
  assign issue_read = issue && (column_q != LAST_COLUMN);

  always_comb begin
    case (phase_q)
      2'd0: begin
        same_base  = same_up2_base_q;
        same_en    = up2_ok_q;
        other_base = other_up1_base_q;
        other_en   = up1_ok_q;
      end
      2'd1: begin
        same_base  = same_mid_base_q;
        same_en    = 1'b1;
        other_base = other_down1_base_q;
        other_en   = down1_ok_q;
      end
      default: begin
        same_base  = same_down2_base_q;
        same_en    = down2_ok_q;
        other_base = other_down1_base_q;
        other_en   = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_a_rd_en_q <= 1'b0;
      luma_b_rd_en_q <= 1'b0;
    end else begin
      luma_a_rd_en_q <= issue_read && (line_q[0] ? other_en : same_en);
      luma_b_rd_en_q <= issue_read && (line_q[0] ? same_en : other_en);
    end
  end

  // Load the addresses on the sequencer clock, which runs through RUN
  always_ff @(posedge sequence_clk) begin
    if (issue_read) begin
      luma_a_rd_addr_q <= (line_q[0] ? other_base : same_base) + {2'd0, column_q};
      luma_b_rd_addr_q <= (line_q[0] ? same_base : other_base) + {2'd0, column_q};
    end
  end

  assign luma_a_rd_en   = luma_a_rd_en_q;
  assign luma_a_rd_addr = luma_a_rd_addr_q;
  assign luma_b_rd_en   = luma_b_rd_en_q;
  assign luma_b_rd_addr = luma_b_rd_addr_q;

  // Align the column tag with the read data
  logic [2:0] tag_valid_q;
  logic [1:0] tag_phase_q [3];
  logic [7:0] tag_column_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 3'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_phase_q[0]  <= phase_q;
    tag_column_q[0] <= column_q;
    for (int i = 1; i < 3; i++) begin
      tag_phase_q[i]  <= tag_phase_q[i-1];
      tag_column_q[i] <= tag_column_q[i-1];
    end
  end

  // Collect the five rows of a column
  logic        capture;
  logic        shift;
  logic        first_column;
  logic        last_column;
  logic [31:0] same_rd;
  logic [31:0] other_rd;
  logic [31:0] fetch_up2_q;
  logic [31:0] fetch_up1_q;
  logic [31:0] fetch_mid_q;
  logic [31:0] fetch_down1_q;
  logic [31:0] column_rows [5];
  logic        fetch_clk;

  assign capture      = tag_valid_q[2];
  assign shift        = capture && (tag_phase_q[2] == 2'd2);
  assign first_column = tag_column_q[2] == 8'd0;
  assign last_column  = tag_column_q[2] == LAST_COLUMN;
  assign same_rd      = line_q[0] ? luma_b_rd_data : luma_a_rd_data;
  assign other_rd     = line_q[0] ? luma_a_rd_data : luma_b_rd_data;

  // Gate the fetch clock
  vpp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (capture && (tag_phase_q[2] != 2'd2)),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (capture && (tag_phase_q[2] == 2'd0)) begin
      fetch_up2_q <= same_rd;
      fetch_up1_q <= other_rd;
    end
    if (capture && (tag_phase_q[2] == 2'd1)) begin
      fetch_mid_q   <= same_rd;
      fetch_down1_q <= other_rd;
    end
  end

  // Replace rows outside the plane by the nearest row inside
  always_comb begin
    column_rows[2] = fetch_mid_q;
    column_rows[1] = up1_ok_q ? fetch_up1_q : column_rows[2];
    column_rows[0] = up2_ok_q ? fetch_up2_q : column_rows[1];
    column_rows[3] = down1_ok_q ? fetch_down1_q : column_rows[2];
    column_rows[4] = down2_ok_q ? same_rd : column_rows[3];
  end

  // Slide the three-word window, clamping columns at the line ends
  logic [31:0] window_left_q [5];
  logic [31:0] window_mid_q [5];
  logic [31:0] window_right_q [5];
  logic        word_valid_q;
  logic [7:0]  word_index_q;
  logic [2:0]  word_class_q;
  logic        window_clk;

  // Gate the window clock
  vpp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (shift) begin
      for (int row = 0; row < 5; row++) begin
        window_left_q[row] <= window_mid_q[row];
        if (first_column) begin
          window_mid_q[row]   <= {4{column_rows[row][7:0]}};
          window_right_q[row] <= column_rows[row];
        end else if (last_column) begin
          window_mid_q[row]   <= window_right_q[row];
          window_right_q[row] <= {4{window_right_q[row][31:24]}};
        end else begin
          window_mid_q[row]   <= window_right_q[row];
          window_right_q[row] <= column_rows[row];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= shift && !first_column;
    end
  end

  always_ff @(posedge window_clk) begin
    if (shift && !first_column) begin
      word_index_q <= tag_column_q[2] - 8'd1;
      word_class_q <= class_head;
    end
  end

  // Turn the class ring after the second word of each block
  assign class_rotate = shift && !first_column && !tag_column_q[2][0];

  // Filter the four pixels of the word
  logic       row_edge;
  logic [3:0] pixel_filter;
  logic [7:0] pixel_out [4];

  assign row_edge     = (line_q[2:0] == 3'd0) || (line_q[2:0] == 3'd7);
  assign pixel_filter = {row_edge || word_index_q[0], row_edge, row_edge,
                         row_edge || !word_index_q[0]};

  logic        sum_valid_q;
  logic [7:0]  sum_index_q;
  logic [63:0] window_span [5];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      window_span[row] = {window_right_q[row][15:0], window_mid_q[row], window_left_q[row][31:16]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [199:0] neighbourhood;

    always_comb begin
      for (int row = 0; row < 5; row++) begin
        neighbourhood[row*40 +: 40] = window_span[row][p*8 +: 40];
      end
    end

    vpp_deblock_pixel u_pixel (
      .clk           (clk),
      .test_enable   (test_enable),
      .in_valid      (word_valid_q),
      .neighbourhood (neighbourhood),
      .block_class   (word_class_q),
      .filter_enable (pixel_filter[p]),
      .sum_valid     (sum_valid_q),
      .pixel         (pixel_out[p])
    );
  end

  // Write the deblocked store
  logic       deblocked_wr_en_q;
  logic [9:0] deblocked_wr_addr_q;
  logic       result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q       <= 1'b0;
      deblocked_wr_en_q <= 1'b0;
    end else begin
      sum_valid_q       <= word_valid_q;
      deblocked_wr_en_q <= sum_valid_q;
    end
  end

  // Gate the result clock
  vpp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (word_valid_q || sum_valid_q),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (word_valid_q) begin
      sum_index_q <= word_index_q;
    end
    if (sum_valid_q) begin
      deblocked_wr_addr_q <= slot_base(seq_slot_q) + {2'd0, sum_index_q};
    end
  end

  assign line_done = sum_valid_q && (sum_index_q == LAST_WORD);

  assign active            = active_q;
  assign frame_id          = frame_id_q;
  assign line              = line_q;
  assign dbk_written       = dbk_written_q;
  assign classify_start    = classify_start_q;
  assign classify_slot     = line_slot_q;
  assign deblocked_wr_en   = deblocked_wr_en_q;
  assign deblocked_wr_addr = deblocked_wr_addr_q;
  assign deblocked_wr_data = {pixel_out[3], pixel_out[2], pixel_out[1], pixel_out[0]};

endmodule
