// Slice input side

module vpp_input_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        src_valid,
  input  logic [31:0] src_data,
  output logic        src_credit,

  output logic [7:0]  header_seq,
  output logic [1:0]  header_format,
  output logic        header_parity,
  output logic [15:0] header_dbk_base,
  output logic [15:0] header_chroma_base,
  output logic [2:0]  header_dbk_slot,
  output logic [2:0]  header_chroma_slot,
  output logic [15:0] dbk_written,
  output logic [15:0] chroma_written,
  input  logic [15:0] dbk_released,
  input  logic [15:0] chroma_released,
  output logic        header_error_set,

  output logic        luma_a_wr_en,
  output logic [9:0]  luma_a_wr_addr,
  output logic [31:0] luma_a_wr_data,
  output logic        luma_a_rd_en,
  output logic [9:0]  luma_a_rd_addr,
  input  logic [31:0] luma_a_rd_data,

  output logic        luma_b_wr_en,
  output logic [9:0]  luma_b_wr_addr,
  output logic [31:0] luma_b_wr_data,
  output logic        luma_b_rd_en,
  output logic [9:0]  luma_b_rd_addr,
  input  logic [31:0] luma_b_rd_data,

  output logic        chroma_wr_en,
  output logic [9:0]  chroma_wr_addr,
  output logic [31:0] chroma_wr_data,

  output logic        deblocked_wr_en,
  output logic [9:0]  deblocked_wr_addr,
  output logic [31:0] deblocked_wr_data
);

  // Register the source
  logic        src_valid_q;
  logic [31:0] src_data_q;
  logic        source_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_valid_q <= 1'b0;
    end else begin
      src_valid_q <= src_valid;
    end
  end

  // Gate the source word clock
  vpp_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (src_valid),
    .test_enable (test_enable),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (src_valid) begin
      src_data_q <= src_data;
    end
  end

  // Queue words and return credits
  logic        queue_valid;
  logic [31:0] queue_data;
  logic        queue_take;
  logic        src_credit_q;

  vpp_input_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (src_valid_q),
    .in_data     (src_data_q),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_take    (queue_take)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_credit_q <= 1'b0;
    end else begin
      src_credit_q <= queue_take;
    end
  end

  assign src_credit = src_credit_q;

  // Unpack headers and records
  logic        unp_frame_id;
  logic [9:0]  unp_frame_lines;
  logic [9:0]  lines_in;
  logic        dbk_active;
  logic        dbk_frame_id;
  logic [9:0]  dbk_line;
  logic [9:0]  store_wr_addr;
  logic [31:0] store_wr_data;

  vpp_unpacker u_unpacker (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .word_valid         (queue_valid),
    .word_data          (queue_data),
    .word_take          (queue_take),
    .dbk_active         (dbk_active),
    .dbk_frame_id       (dbk_frame_id),
    .dbk_line           (dbk_line),
    .chroma_released    (chroma_released),
    .frame_id           (unp_frame_id),
    .frame_lines        (unp_frame_lines),
    .lines_in           (lines_in),
    .header_seq         (header_seq),
    .header_format      (header_format),
    .header_parity      (header_parity),
    .header_dbk_base    (header_dbk_base),
    .header_chroma_base (header_chroma_base),
    .header_dbk_slot    (header_dbk_slot),
    .header_chroma_slot (header_chroma_slot),
    .chroma_written     (chroma_written),
    .header_error_set   (header_error_set),
    .luma_a_wr_en       (luma_a_wr_en),
    .luma_b_wr_en       (luma_b_wr_en),
    .chroma_wr_en       (chroma_wr_en),
    .wr_addr            (store_wr_addr),
    .wr_data            (store_wr_data)
  );

  assign luma_a_wr_addr = store_wr_addr;
  assign luma_a_wr_data = store_wr_data;
  assign luma_b_wr_addr = store_wr_addr;
  assign luma_b_wr_data = store_wr_data;
  assign chroma_wr_addr = store_wr_addr;
  assign chroma_wr_data = store_wr_data;

  // Classify and deblock
  logic       classify_start;
  logic [2:0] classify_slot;
  logic       classify_done;
  logic [2:0] class_head;
  logic       class_rotate;
  logic       class_rd_en;
  logic [9:0] class_rd_addr;
  logic       filter_a_rd_en;
  logic [9:0] filter_a_rd_addr;
  logic       filter_b_rd_en;
  logic [9:0] filter_b_rd_addr;

  vpp_block_classifier u_classifier (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (classify_start),
    .start_slot   (classify_slot),
    .done         (classify_done),
    .rd_en        (class_rd_en),
    .rd_addr      (class_rd_addr),
    .even_rd_data (luma_a_rd_data),
    .odd_rd_data  (luma_b_rd_data),
    .rotate       (class_rotate),
    .class_head   (class_head)
  );

  vpp_deblock_filter u_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .unp_frame_id      (unp_frame_id),
    .unp_frame_lines   (unp_frame_lines),
    .lines_in          (lines_in),
    .dbk_released      (dbk_released),
    .active            (dbk_active),
    .frame_id          (dbk_frame_id),
    .line              (dbk_line),
    .dbk_written       (dbk_written),
    .classify_start    (classify_start),
    .classify_slot     (classify_slot),
    .classify_done     (classify_done),
    .class_head        (class_head),
    .class_rotate      (class_rotate),
    .luma_a_rd_en      (filter_a_rd_en),
    .luma_a_rd_addr    (filter_a_rd_addr),
    .luma_a_rd_data    (luma_a_rd_data),
    .luma_b_rd_en      (filter_b_rd_en),
    .luma_b_rd_addr    (filter_b_rd_addr),
    .luma_b_rd_data    (luma_b_rd_data),
    .deblocked_wr_en   (deblocked_wr_en),
    .deblocked_wr_addr (deblocked_wr_addr),
    .deblocked_wr_data (deblocked_wr_data)
  );

  // Share the luma read ports, which the two units never use at once
  assign luma_a_rd_en   = class_rd_en || filter_a_rd_en;
  assign luma_a_rd_addr = class_rd_en ? class_rd_addr : filter_a_rd_addr;
  assign luma_b_rd_en   = class_rd_en || filter_b_rd_en;
  assign luma_b_rd_addr = class_rd_en ? class_rd_addr : filter_b_rd_addr;

endmodule
