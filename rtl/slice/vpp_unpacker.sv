// Frame header and record unpacker

module vpp_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,

  input  logic        dbk_active,
  input  logic        dbk_frame_id,
  input  logic [9:0]  dbk_line,
  input  logic [15:0] chroma_released,

  output logic        frame_id,
  output logic [9:0]  frame_lines,
  output logic [9:0]  lines_in,

  output logic [7:0]  header_seq,
  output logic [1:0]  header_format,
  output logic        header_parity,
  output logic [15:0] header_dbk_base,
  output logic [15:0] header_chroma_base,
  output logic [2:0]  header_dbk_slot,
  output logic [2:0]  header_chroma_slot,
  output logic [15:0] chroma_written,
  output logic        header_error_set,

  output logic        luma_a_wr_en,
  output logic        luma_b_wr_en,
  output logic        chroma_wr_en,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data
);

  import vpp_slot_pkg::*;

  localparam logic [15:0] SYNC_CODE = 16'hF5A0;
  localparam logic [7:0]  LAST_WORD = 8'd179;

  function automatic logic [9:0] lines_of_format(input logic [1:0] format);
    case (format)
      2'd0:    return 10'd480;
      2'd1:    return 10'd240;
      2'd2:    return 10'd576;
      default: return 10'd288;
    endcase
  endfunction

  // Slots a frame of this format advances the deblocked store by (lines mod 5)
  function automatic logic [2:0] slot_step(input logic [1:0] format);
    case (format)
      2'd2:    return 3'd1;
      2'd3:    return 3'd3;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  logic        expect_header_q;
  logic        frame_id_q;
  logic [7:0]  header_seq_q;
  logic [1:0]  header_format_q;
  logic        header_parity_q;
  logic [15:0] header_dbk_base_q;
  logic [15:0] header_chroma_base_q;
  logic [15:0] next_dbk_base_q;
  logic [15:0] next_chroma_base_q;
  logic [2:0]  header_dbk_slot_q;
  logic [2:0]  header_chroma_slot_q;
  logic [2:0]  next_dbk_slot_q;
  logic        header_error_q;

  logic [9:0]  lines_in_q;
  logic [8:0]  chroma_in_q;
  logic [7:0]  word_q;
  logic [2:0]  luma_slot_q;
  logic [15:0] chroma_seq_q;
  logic [2:0]  chroma_seq_mod_q;
  logic [2:0]  chroma_slot_q;
  logic [15:0] chroma_written_q;
  logic        slot_ok_q;

  logic        luma_a_wr_en_q;
  logic        luma_b_wr_en_q;
  logic        chroma_wr_en_q;
  logic [9:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  logic [8:0]  chroma_lines;
  logic        record_chroma;
  logic        record_last;
  logic        header_ok;
  logic        header_take;
  logic        record_take;
  logic [9:0]  new_lines;
  logic        luma_window_ok;
  logic [15:0] chroma_lead;
  logic        chroma_room_ok;
  logic        word_clk;

  assign frame_lines  = lines_of_format(header_format_q);
  assign chroma_lines = frame_lines[9:1];

  // Pick the record type from the counts
  assign record_chroma = (chroma_in_q != chroma_lines)
                       && ((lines_in_q == frame_lines)
                           || ({1'b0, chroma_in_q, 1'b0} + 11'd5 <= {1'b0, lines_in_q}));
  assign record_last   = word_q == LAST_WORD;

  assign header_ok   = (word_data[31:16] == SYNC_CODE) && (word_data[15:3] == 13'd0);
  assign word_take   = word_valid && (expect_header_q || slot_ok_q);
  assign header_take = word_take && expect_header_q;
  assign record_take = word_take && !expect_header_q;
  assign new_lines   = lines_of_format(word_data[1:0]);

  // Check the target slot of the current record
  assign luma_window_ok = dbk_active
                        && (dbk_frame_id == frame_id_q)
                        && ({1'b0, lines_in_q} <= {1'b0, dbk_line} + 11'd7);

  // Compare the lead as signed, so a release that runs ahead of the writer frees the slot
  assign chroma_lead    = chroma_seq_q - chroma_released;
  assign chroma_room_ok = $signed(chroma_lead) < 16'sd5;

  // Hold the slot check low for a clock after a record ends, because it is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ok_q <= 1'b0;
    end else begin
      slot_ok_q <= !expect_header_q
                && !(record_take && record_last)
                && (record_chroma ? chroma_room_ok : luma_window_ok);
    end
  end

  // Gate the word clock. It is also open during reset, so that a reset already low when the
  // clock starts still reaches the header and record state in simulation.
  vpp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // Track headers and records
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header_q      <= 1'b1;
      frame_id_q           <= 1'b0;
      header_seq_q         <= 8'd0;
      header_format_q      <= 2'd0;
      header_parity_q      <= 1'b0;
      header_dbk_base_q    <= 16'd0;
      header_chroma_base_q <= 16'd0;
      next_dbk_base_q      <= 16'd0;
      next_chroma_base_q   <= 16'd0;
      header_dbk_slot_q    <= 3'd0;
      header_chroma_slot_q <= 3'd0;
      next_dbk_slot_q      <= 3'd0;
      lines_in_q           <= 10'd0;
      chroma_in_q          <= 9'd0;
      word_q               <= 8'd0;
      luma_slot_q          <= 3'd0;
      chroma_seq_q         <= 16'd0;
      chroma_seq_mod_q     <= 3'd0;
      chroma_slot_q        <= 3'd0;
    end else if (header_take) begin
      if (header_ok) begin
        expect_header_q      <= 1'b0;
        frame_id_q           <= !frame_id_q;
        header_seq_q         <= header_seq_q + 8'd1;
        header_format_q      <= word_data[1:0];
        header_parity_q      <= word_data[2] && word_data[0];
        header_dbk_base_q    <= next_dbk_base_q;
        header_chroma_base_q <= next_chroma_base_q;
        next_dbk_base_q      <= next_dbk_base_q + {6'd0, new_lines};
        next_chroma_base_q   <= next_chroma_base_q + {7'd0, new_lines[9:1]};
        header_dbk_slot_q    <= next_dbk_slot_q;
        header_chroma_slot_q <= chroma_seq_mod_q;
        next_dbk_slot_q      <= slot_add(next_dbk_slot_q, slot_step(word_data[1:0]));
        lines_in_q           <= 10'd0;
        chroma_in_q          <= 9'd0;
        word_q               <= 8'd0;
        luma_slot_q          <= 3'd0;
        chroma_slot_q        <= chroma_seq_mod_q;
      end
    end else if (record_take) begin
      word_q <= record_last ? 8'd0 : word_q + 8'd1;
      if (record_last && record_chroma) begin
        chroma_in_q  <= chroma_in_q + 9'd1;
        chroma_seq_q  <= chroma_seq_q + 16'd1;
        chroma_slot_q <= slot_next(chroma_slot_q);
        chroma_seq_mod_q <= slot_next(chroma_seq_mod_q);
        if (chroma_in_q + 9'd1 == chroma_lines) begin
          expect_header_q <= 1'b1;
        end
      end
      if (record_last && !record_chroma) begin
        lines_in_q <= lines_in_q + 10'd1;
        if (lines_in_q[0]) begin
          luma_slot_q <= slot_next(luma_slot_q);
        end
      end
    end
  end

  // Report bad headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_error_q <= 1'b0;
    end else begin
      header_error_q <= header_take && !header_ok;
    end
  end

  // Publish a chroma line one clock after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_written_q <= 16'd0;
    end else begin
      chroma_written_q <= chroma_seq_q;
    end
  end

  // Write line stores
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_a_wr_en_q <= 1'b0;
      luma_b_wr_en_q <= 1'b0;
      chroma_wr_en_q <= 1'b0;
    end else begin
      luma_a_wr_en_q <= record_take && !record_chroma && !lines_in_q[0];
      luma_b_wr_en_q <= record_take && !record_chroma && lines_in_q[0];
      chroma_wr_en_q <= record_take && record_chroma;
    end
  end

  always_ff @(posedge word_clk) begin
    if (record_take) begin
      wr_addr_q <= slot_base(record_chroma ? chroma_slot_q : luma_slot_q) + {2'd0, word_q};
      wr_data_q <= word_data;
    end
  end

  assign frame_id           = frame_id_q;
  assign lines_in           = lines_in_q;
  assign header_seq         = header_seq_q;
  assign header_format      = header_format_q;
  assign header_parity      = header_parity_q;
  assign header_dbk_base    = header_dbk_base_q;
  assign header_chroma_base = header_chroma_base_q;
  assign header_dbk_slot    = header_dbk_slot_q;
  assign header_chroma_slot = header_chroma_slot_q;
  assign chroma_written     = chroma_written_q;
  assign header_error_set   = header_error_q;
  assign luma_a_wr_en       = luma_a_wr_en_q;
  assign luma_b_wr_en       = luma_b_wr_en_q;
  assign chroma_wr_en       = chroma_wr_en_q;
  assign wr_addr            = wr_addr_q;
  assign wr_data            = wr_data_q;

endmodule
