// Slice output side

module vpp_output_side #(
  parameter int SCALER_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         line_start,
  input  logic         frame_start,
  input  logic [7:0]   header_seq,
  input  logic [1:0]   header_format,
  input  logic         header_parity,
  input  logic [15:0]  header_dbk_base,
  input  logic [15:0]  header_chroma_base,
  input  logic [2:0]   header_dbk_slot,
  input  logic [2:0]   header_chroma_slot,
  input  logic [15:0]  dbk_written,
  input  logic [15:0]  chroma_written,
  output logic [15:0]  dbk_released,
  output logic [15:0]  chroma_released,
  output logic         deblocked_rd_en,
  output logic [9:0]   deblocked_rd_addr,
  input  logic [31:0]  deblocked_rd_data,
  output logic         chroma_rd_en,
  output logic [9:0]   chroma_rd_addr,
  input  logic [31:0]  chroma_rd_data,
  input  logic         matrix,
  input  logic [509:0] gamma_knots,
  output logic         overrun_set,
  output logic         underflow_set,
  output logic [1:0]   frame_format,
  output logic         frame_parity,
  output logic [9:0]   frame_line,
  output logic         out_valid,
  output logic [31:0]  out_data,
  input  logic         out_ready
);

  localparam int TAPS = SCALER_TAPS;

  // Reject unbuilt tap counts at elaboration
  if (TAPS != 2 && TAPS != 4) begin : g_unsupported_taps
    vpp_scaler_taps_must_be_2_or_4 u_check ();
  end

  logic                en;
  logic                line_done;
  logic                begin_line;
  logic                begin_output;
  logic                plan_first_line;
  logic [TAPS-1:0]     plan_read_mask;
  logic [TAPS*3-1:0]   plan_luma_slot;
  logic [TAPS*3-1:0]   plan_chroma_slot;
  logic [TAPS*3-1:0]   plan_tap_select;
  logic [3:0]          plan_interp_above;
  logic [3:0]          plan_interp_below;
  logic [TAPS*8-1:0]   plan_luma_coeffs;
  logic [TAPS*8-1:0]   plan_chroma_coeffs;
  logic                window_valid;
  logic [TAPS*8-1:0]   window_left;
  logic [TAPS*8-1:0]   window_centre;
  logic [TAPS*8-1:0]   window_right;
  logic                taps_valid;
  logic [TAPS*8-1:0]   luma_taps;
  logic                luma_column_valid_q;
  logic [7:0]          luma_vertical;
  logic                chroma_taps_valid;
  logic                chroma_taps_red;
  logic [TAPS*8-1:0]   chroma_taps;
  logic                chroma_column_valid_q;
  logic                chroma_column_red_q;
  logic [7:0]          chroma_vertical;
  logic [3:0]          luma_index;
  logic [7:0]          luma_column;
  logic [2:0]          chroma_index;
  logic [15:0]         chroma_column;
  logic [7:0]          luma_group;
  logic [7:0]          chroma_group;
  logic                scaled_valid;
  logic                scaled_first;
  logic                scaled_last;
  logic [7:0]          scaled_luma;
  logic [7:0]          scaled_blue;
  logic [7:0]          scaled_red;
  logic [9:0]          red;
  logic [9:0]          green;
  logic [9:0]          blue;
  logic [29:0]         corrected;
  logic [4:0]          valid_q;
  logic [4:0]          line_mark_q;
  logic [4:0]          frame_mark_q;
  logic [4:0]          last_q;
  logic                out_reg_ready;

  // Advance the whole side on the output register's ready
  assign en = out_reg_ready;

  vpp_line_timing #(.TAPS(TAPS)) u_timing (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .en                 (en),
    .line_start         (line_start),
    .frame_start        (frame_start),
    .header_seq         (header_seq),
    .header_format      (header_format),
    .header_parity      (header_parity),
    .header_dbk_base    (header_dbk_base),
    .header_chroma_base (header_chroma_base),
    .header_dbk_slot    (header_dbk_slot),
    .header_chroma_slot (header_chroma_slot),
    .dbk_written        (dbk_written),
    .chroma_written     (chroma_written),
    .line_done          (line_done),
    .dbk_released       (dbk_released),
    .chroma_released    (chroma_released),
    .overrun_set        (overrun_set),
    .underflow_set      (underflow_set),
    .frame_format       (frame_format),
    .frame_parity       (frame_parity),
    .frame_line         (frame_line),
    .begin_line         (begin_line),
    .begin_output       (begin_output),
    .plan_first_line    (plan_first_line),
    .plan_read_mask     (plan_read_mask),
    .plan_luma_slot     (plan_luma_slot),
    .plan_chroma_slot   (plan_chroma_slot),
    .plan_tap_select    (plan_tap_select),
    .plan_interp_above  (plan_interp_above),
    .plan_interp_below  (plan_interp_below),
    .plan_luma_coeffs   (plan_luma_coeffs),
    .plan_chroma_coeffs (plan_chroma_coeffs)
  );

  // Build luma columns
  vpp_luma_fetch #(.TAPS(TAPS)) u_luma_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .en          (en),
    .begin_line  (begin_line),
    .read_mask   (plan_read_mask),
    .store_slot  (plan_luma_slot),
    .load_group  (luma_group),
    .rd_en       (deblocked_rd_en),
    .rd_addr     (deblocked_rd_addr),
    .rd_data     (deblocked_rd_data),
    .col_valid   (window_valid),
    .left        (window_left),
    .centre      (window_centre),
    .right       (window_right)
  );

  vpp_deinterlacer #(.TAPS(TAPS)) u_deinterlacer (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en),
    .in_valid     (window_valid),
    .left         (window_left),
    .centre       (window_centre),
    .right        (window_right),
    .tap_select   (plan_tap_select),
    .interp_above (plan_interp_above),
    .interp_below (plan_interp_below),
    .out_valid    (taps_valid),
    .taps         (luma_taps)
  );

  vpp_poly_filter #(.TAPS(TAPS)) u_luma_vertical (
    .clk     (clk),
    .en      (en),
    .samples (luma_taps),
    .coeffs  (plan_luma_coeffs),
    .result  (luma_vertical)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_column_valid_q   <= 1'b0;
      chroma_column_valid_q <= 1'b0;
    end else if (en) begin
      luma_column_valid_q   <= taps_valid;
      chroma_column_valid_q <= chroma_taps_valid;
    end
  end

  vpp_column_buffer #(.WIDTH(8), .DEPTH(16)) u_luma_columns (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (begin_line),
    .write       (en && luma_column_valid_q),
    .write_data  (luma_vertical),
    .read_index  (luma_index),
    .read_data   (luma_column)
  );

  // Build chroma columns
  vpp_chroma_fetch #(.TAPS(TAPS)) u_chroma_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .en          (en),
    .begin_line  (begin_line),
    .store_slot  (plan_chroma_slot),
    .load_group  (chroma_group),
    .rd_en       (chroma_rd_en),
    .rd_addr     (chroma_rd_addr),
    .rd_data     (chroma_rd_data),
    .col_valid   (chroma_taps_valid),
    .col_red     (chroma_taps_red),
    .samples     (chroma_taps)
  );

  vpp_poly_filter #(.TAPS(TAPS)) u_chroma_vertical (
    .clk     (clk),
    .en      (en),
    .samples (chroma_taps),
    .coeffs  (plan_chroma_coeffs),
    .result  (chroma_vertical)
  );

  always_ff @(posedge clk) begin
    if (en) begin
      chroma_column_red_q <= chroma_taps_red;
    end
  end

  vpp_column_buffer #(.WIDTH(8), .DEPTH(8)) u_blue_columns (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (begin_line),
    .write       (en && chroma_column_valid_q && !chroma_column_red_q),
    .write_data  (chroma_vertical),
    .read_index  (chroma_index),
    .read_data   (chroma_column[7:0])
  );

  vpp_column_buffer #(.WIDTH(8), .DEPTH(8)) u_red_columns (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (begin_line),
    .write       (en && chroma_column_valid_q && chroma_column_red_q),
    .write_data  (chroma_vertical),
    .read_index  (chroma_index),
    .read_data   (chroma_column[15:8])
  );

  // Horizontal pass
  vpp_horizontal_scaler #(.TAPS(TAPS)) u_horizontal (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .en            (en),
    .begin_line    (begin_line),
    .start         (begin_output),
    .luma_index    (luma_index),
    .luma_column   (luma_column),
    .chroma_index  (chroma_index),
    .chroma_column (chroma_column),
    .luma_group    (luma_group),
    .chroma_group  (chroma_group),
    .out_valid     (scaled_valid),
    .out_first     (scaled_first),
    .out_last      (scaled_last),
    .luma          (scaled_luma),
    .blue_diff     (scaled_blue),
    .red_diff      (scaled_red)
  );

  // Colour and gamma
  vpp_colour_converter u_converter (
    .clk       (clk),
    .en        (en),
    .matrix    (matrix),
    .luma      (scaled_luma),
    .blue_diff (scaled_blue),
    .red_diff  (scaled_red),
    .red       (red),
    .green     (green),
    .blue      (blue)
  );

  vpp_gamma u_gamma (
    .clk     (clk),
    .en      (en),
    .knots   (gamma_knots),
    .in_rgb  ({red, green, blue}),
    .out_rgb (corrected)
  );

  // Carry the markers beside the colour pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (en) begin
      valid_q <= {valid_q[3:0], scaled_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      line_mark_q  <= {line_mark_q[3:0], scaled_first};
      frame_mark_q <= {frame_mark_q[3:0], scaled_first && plan_first_line};
      last_q       <= {last_q[3:0], scaled_last};
    end
  end

  assign line_done = en && valid_q[4] && last_q[4];

  // Output register, east lane 0
  vpp_skid #(.WIDTH(32)) u_out_reg (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid_q[4]),
    .in_data     ({frame_mark_q[4], line_mark_q[4], corrected}),
    .in_ready    (out_reg_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

endmodule
