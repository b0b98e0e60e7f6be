// Post-processor slice

module vpp_slice #(
  // Set by the build's configuration package: 2 taps in release 1.0, 4 in the derivative
  parameter int SCALER_TAPS = vpp_config_pkg::SCALER_TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_start,
  input  logic         frame_start,
  input  logic         src_valid,
  input  logic [31:0]  src_data,
  output logic         src_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         status_error,
  input  logic [2:0]   ftw_valid,
  input  logic [95:0]  ftw_data,
  output logic [2:0]   ftw_ready,
  output logic [3:0]   fte_valid,
  output logic [127:0] fte_data,
  input  logic [3:0]   fte_ready,
  input  logic         mbist_start,
  output logic         mbist_busy,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,
  output logic [9:0]   mbist_fail_addr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         line_start_q;
  logic         frame_start_q;
  logic         test_enable;
  logic [7:0]   header_seq;
  logic [1:0]   header_format;
  logic         header_parity;
  logic [15:0]  header_dbk_base;
  logic [15:0]  header_chroma_base;
  logic [2:0]   header_dbk_slot;
  logic [2:0]   header_chroma_slot;
  logic [15:0]  dbk_written;
  logic [15:0]  chroma_written;
  logic [15:0]  dbk_released;
  logic [15:0]  chroma_released;
  logic         header_error_set;
  logic         overrun_set;
  logic         underflow_set;
  logic [1:0]   frame_format;
  logic         frame_parity;
  logic [9:0]   frame_line;
  logic         matrix;
  logic [509:0] gamma_knots;

  logic         luma_a_wr_en;
  logic [9:0]   luma_a_wr_addr;
  logic [31:0]  luma_a_wr_data;
  logic         luma_a_rd_en;
  logic [9:0]   luma_a_rd_addr;
  logic [31:0]  luma_a_rd_data;
  logic         luma_b_wr_en;
  logic [9:0]   luma_b_wr_addr;
  logic [31:0]  luma_b_wr_data;
  logic         luma_b_rd_en;
  logic [9:0]   luma_b_rd_addr;
  logic [31:0]  luma_b_rd_data;
  logic         chroma_wr_en;
  logic [9:0]   chroma_wr_addr;
  logic [31:0]  chroma_wr_data;
  logic         chroma_rd_en;
  logic [9:0]   chroma_rd_addr;
  logic [31:0]  chroma_rd_data;
  logic         deblocked_wr_en;
  logic [9:0]   deblocked_wr_addr;
  logic [31:0]  deblocked_wr_data;
  logic         deblocked_rd_en;
  logic [9:0]   deblocked_rd_addr;
  logic [31:0]  deblocked_rd_data;

  logic         mbist_start_q;
  logic         bist_active;
  logic         bist_write;
  logic         bist_read;
  logic [9:0]   bist_addr;
  logic         bist_invert;
  logic         bist_checker;
  logic [3:0]   bist_error;

  // Register the line strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_q  <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      line_start_q  <= line_start;
      frame_start_q <= frame_start;
    end
  end

  // Open the clock gates in shift alone, and leave test_mode an unread pin of the outline
  assign test_enable = scan_en;
  assign scan_out    = 4'b0000;

  // Input side
  vpp_input_side u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .src_valid          (src_valid),
    .src_data           (src_data),
    .src_credit         (src_credit),
    .header_seq         (header_seq),
    .header_format      (header_format),
    .header_parity      (header_parity),
    .header_dbk_base    (header_dbk_base),
    .header_chroma_base (header_chroma_base),
    .header_dbk_slot    (header_dbk_slot),
    .header_chroma_slot (header_chroma_slot),
    .dbk_written        (dbk_written),
    .chroma_written     (chroma_written),
    .dbk_released       (dbk_released),
    .chroma_released    (chroma_released),
    .header_error_set   (header_error_set),
    .luma_a_wr_en       (luma_a_wr_en),
    .luma_a_wr_addr     (luma_a_wr_addr),
    .luma_a_wr_data     (luma_a_wr_data),
    .luma_a_rd_en       (luma_a_rd_en),
    .luma_a_rd_addr     (luma_a_rd_addr),
    .luma_a_rd_data     (luma_a_rd_data),
    .luma_b_wr_en       (luma_b_wr_en),
    .luma_b_wr_addr     (luma_b_wr_addr),
    .luma_b_wr_data     (luma_b_wr_data),
    .luma_b_rd_en       (luma_b_rd_en),
    .luma_b_rd_addr     (luma_b_rd_addr),
    .luma_b_rd_data     (luma_b_rd_data),
    .chroma_wr_en       (chroma_wr_en),
    .chroma_wr_addr     (chroma_wr_addr),
    .chroma_wr_data     (chroma_wr_data),
    .deblocked_wr_en    (deblocked_wr_en),
    .deblocked_wr_addr  (deblocked_wr_addr),
    .deblocked_wr_data  (deblocked_wr_data)
  );

  // Output side, whose output register is east lane 0
  vpp_output_side #(.SCALER_TAPS(SCALER_TAPS)) u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .line_start         (line_start_q),
    .frame_start        (frame_start_q),
    .header_seq         (header_seq),
    .header_format      (header_format),
    .header_parity      (header_parity),
    .header_dbk_base    (header_dbk_base),
    .header_chroma_base (header_chroma_base),
    .header_dbk_slot    (header_dbk_slot),
    .header_chroma_slot (header_chroma_slot),
    .dbk_written        (dbk_written),
    .chroma_written     (chroma_written),
    .dbk_released       (dbk_released),
    .chroma_released    (chroma_released),
    .deblocked_rd_en    (deblocked_rd_en),
    .deblocked_rd_addr  (deblocked_rd_addr),
    .deblocked_rd_data  (deblocked_rd_data),
    .chroma_rd_en       (chroma_rd_en),
    .chroma_rd_addr     (chroma_rd_addr),
    .chroma_rd_data     (chroma_rd_data),
    .matrix             (matrix),
    .gamma_knots        (gamma_knots),
    .overrun_set        (overrun_set),
    .underflow_set      (underflow_set),
    .frame_format       (frame_format),
    .frame_parity       (frame_parity),
    .frame_line         (frame_line),
    .out_valid          (fte_valid[0]),
    .out_data           (fte_data[31:0]),
    .out_ready          (fte_ready[0])
  );

  // Head registers
  vpp_head_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .overrun_set      (overrun_set),
    .underflow_set    (underflow_set),
    .header_error_set (header_error_set),
    .frame_format     (frame_format),
    .frame_parity     (frame_parity),
    .frame_line       (frame_line),
    .matrix           (matrix),
    .gamma_knots      (gamma_knots),
    .status_error     (status_error)
  );

  // Register the memory test start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  // Memory test of the line stores
  vpp_mbist #(.ADDR_WIDTH(10)) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (mbist_start_q),
    .error        (bist_error),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .fail_addr    (mbist_fail_addr),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker)
  );

  // Line stores, in the order of the fail bits
  vpp_sram_1024x32 u_luma_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_en        (luma_a_wr_en),
    .wr_addr      (luma_a_wr_addr),
    .wr_data      (luma_a_wr_data),
    .rd_en        (luma_a_rd_en),
    .rd_addr      (luma_a_rd_addr),
    .rd_data      (luma_a_rd_data),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[0])
  );

  vpp_sram_1024x32 u_luma_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_en        (luma_b_wr_en),
    .wr_addr      (luma_b_wr_addr),
    .wr_data      (luma_b_wr_data),
    .rd_en        (luma_b_rd_en),
    .rd_addr      (luma_b_rd_addr),
    .rd_data      (luma_b_rd_data),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[1])
  );

  vpp_sram_1024x32 u_chroma (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_en        (chroma_wr_en),
    .wr_addr      (chroma_wr_addr),
    .wr_data      (chroma_wr_data),
    .rd_en        (chroma_rd_en),
    .rd_addr      (chroma_rd_addr),
    .rd_data      (chroma_rd_data),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[2])
  );

  vpp_sram_1024x32 u_deblocked (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_en        (deblocked_wr_en),
    .wr_addr      (deblocked_wr_addr),
    .wr_data      (deblocked_wr_data),
    .rd_en        (deblocked_rd_en),
    .rd_addr      (deblocked_rd_addr),
    .rd_data      (deblocked_rd_data),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[3])
  );

  // Lane stations, west lane j to east lane j + 1
  vpp_skid #(.WIDTH(32)) u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (ftw_valid[0]),
    .in_data     (ftw_data[31:0]),
    .in_ready    (ftw_ready[0]),
    .out_valid   (fte_valid[1]),
    .out_data    (fte_data[63:32]),
    .out_ready   (fte_ready[1])
  );

  vpp_skid #(.WIDTH(32)) u_lane2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (ftw_valid[1]),
    .in_data     (ftw_data[63:32]),
    .in_ready    (ftw_ready[1]),
    .out_valid   (fte_valid[2]),
    .out_data    (fte_data[95:64]),
    .out_ready   (fte_ready[2])
  );

  vpp_skid #(.WIDTH(32)) u_lane3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (ftw_valid[2]),
    .in_data     (ftw_data[95:64]),
    .in_ready    (ftw_ready[2]),
    .out_valid   (fte_valid[3]),
    .out_data    (fte_data[127:96]),
    .out_ready   (fte_ready[3])
  );

endmodule
