// Output line timing

module vpp_line_timing #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               en,
  input  logic               line_start,
  input  logic               frame_start,
  input  logic [7:0]         header_seq,
  input  logic [1:0]         header_format,
  input  logic               header_parity,
  input  logic [15:0]        header_dbk_base,
  input  logic [15:0]        header_chroma_base,
  input  logic [2:0]         header_dbk_slot,
  input  logic [2:0]         header_chroma_slot,
  input  logic [15:0]        dbk_written,
  input  logic [15:0]        chroma_written,
  input  logic               line_done,
  output logic [15:0]        dbk_released,
  output logic [15:0]        chroma_released,
  output logic               overrun_set,
  output logic               underflow_set,
  output logic [1:0]         frame_format,
  output logic               frame_parity,
  output logic [9:0]         frame_line,
  output logic               begin_line,
  output logic               begin_output,
  output logic               plan_first_line,
  output logic [TAPS-1:0]    plan_read_mask,
  output logic [TAPS*3-1:0]  plan_luma_slot,
  output logic [TAPS*3-1:0]  plan_chroma_slot,
  output logic [TAPS*3-1:0]  plan_tap_select,
  output logic [3:0]         plan_interp_above,
  output logic [3:0]         plan_interp_below,
  output logic [TAPS*8-1:0]  plan_luma_coeffs,
  output logic [TAPS*8-1:0]  plan_chroma_coeffs
);

  // Start the fetch early and the output late. OUTPUT_TICK puts the first pixel into the
  // output register exactly 128 clocks after line_start.
  localparam logic [10:0] FETCH_TICK  = 11'd8;
  localparam logic [10:0] OUTPUT_TICK = 11'd114;

  logic        framed_q;
  logic [7:0]  seen_seq_q;
  logic        frame_underflow_q;
  logic [15:0] dbk_seq_base_q;
  logic [15:0] chroma_seq_base_q;
  logic [2:0]  dbk_slot_q;
  logic [2:0]  chroma_slot_q;
  logic [9:0]  luma_base_q;
  logic [9:0]  luma_remainder_q;
  logic [9:0]  chroma_base_q;
  logic [9:0]  chroma_remainder_q;
  logic [15:0] dbk_written_q;
  logic [15:0] chroma_written_q;
  logic        plan_request_q;
  logic        plan_started_q;
  logic        busy_q;
  logic        skipped_q;
  logic [10:0] tick_q;
  logic [15:0] dbk_target_q;
  logic [15:0] chroma_target_q;
  logic [9:0]  luma_step;
  logic [9:0]  chroma_step;
  logic [9:0]  source_lines;
  logic [10:0] luma_sum;
  logic [10:0] chroma_sum;
  logic [9:0]  next_line;
  logic        start_line;
  logic        plan_valid;
  logic        plan_underflow;
  logic        plan_last_line;
  logic [15:0] plan_dbk_target;
  logic [15:0] plan_chroma_target;
  logic        line_clk;
  logic        release_clk;

  // Gate the per-line registers
  // Open the gate during reset too. The registers then also take a reset that is already low
  // when the clock starts, which an edge-triggered reset alone would miss in simulation.
  vpp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  // Latch the frame at its first strobe
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_seq_q        <= '0;
      frame_underflow_q <= 1'b0;
      frame_format      <= '0;
      frame_parity      <= 1'b0;
      dbk_seq_base_q    <= '0;
      chroma_seq_base_q <= '0;
      dbk_slot_q        <= '0;
      chroma_slot_q     <= '0;
    end else if (line_start && frame_start) begin
      seen_seq_q        <= header_seq;
      frame_underflow_q <= (header_seq == seen_seq_q);
      frame_format      <= header_format;
      frame_parity      <= header_parity;
      dbk_seq_base_q    <= header_dbk_base;
      chroma_seq_base_q <= header_chroma_base;
      dbk_slot_q        <= header_dbk_slot;
      chroma_slot_q     <= header_chroma_slot;
    end
  end

  // Step the source positions by H and C lines each output line
  always_comb begin
    luma_step    = frame_format[1] ? 10'd576 : 10'd480;
    source_lines = frame_format[0] ? {1'b0, luma_step[9:1]} : luma_step;
    chroma_step  = {1'b0, source_lines[9:1]};
    luma_sum     = {1'b0, luma_remainder_q} + {1'b0, luma_step};
    chroma_sum   = {1'b0, chroma_remainder_q} + {1'b0, chroma_step};
    next_line    = (frame_line == 10'd1023) ? frame_line : frame_line + 10'd1;
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q           <= 1'b0;
      frame_line         <= '0;
      luma_base_q        <= '0;
      luma_remainder_q   <= '0;
      chroma_base_q      <= '0;
      chroma_remainder_q <= '0;
    end else if (line_start) begin
      if (frame_start) begin
        framed_q           <= 1'b1;
        frame_line         <= '0;
        luma_base_q        <= '0;
        luma_remainder_q   <= '0;
        chroma_base_q      <= '0;
        chroma_remainder_q <= '0;
      end else begin
        frame_line <= next_line;
        if (luma_sum >= 11'd720) begin
          luma_base_q      <= luma_base_q + 10'd1;
          luma_remainder_q <= 10'(luma_sum - 11'd720);
        end else begin
          luma_remainder_q <= luma_sum[9:0];
        end
        if (chroma_sum >= 11'd720) begin
          chroma_base_q      <= chroma_base_q + 10'd1;
          chroma_remainder_q <= 10'(chroma_sum - 11'd720);
        end else begin
          chroma_remainder_q <= chroma_sum[9:0];
        end
      end
    end
  end

  // Start an active line unless one is still running
  assign start_line = line_start && !busy_q && (frame_start || (framed_q && next_line < 10'd720));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_request_q <= 1'b0;
      plan_started_q <= 1'b0;
      overrun_set    <= 1'b0;
      busy_q         <= 1'b0;
      skipped_q      <= 1'b0;
      tick_q         <= '0;
    end else begin
      plan_request_q <= line_start;
      plan_started_q <= start_line;
      overrun_set    <= line_start && busy_q;
      if (start_line) begin
        busy_q    <= 1'b1;
        skipped_q <= 1'b0;
        tick_q    <= '0;
      end else begin
        if (line_done) begin
          busy_q <= 1'b0;
        end else if (busy_q && en) begin
          tick_q <= tick_q + 11'd1;
        end
        if (line_start && busy_q) begin
          skipped_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (line_start) begin
      dbk_written_q    <= dbk_written;
      chroma_written_q <= chroma_written;
    end
  end

  assign begin_line   = busy_q && en && (tick_q == FETCH_TICK);
  assign begin_output = busy_q && en && (tick_q == OUTPUT_TICK);

  // Plan each counted line
  vpp_line_plan #(.TAPS(TAPS)) u_plan (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .in_valid           (plan_request_q),
    .in_started         (plan_started_q),
    .in_line            (frame_line),
    .luma_base          (luma_base_q),
    .luma_remainder     (luma_remainder_q),
    .chroma_base        (chroma_base_q),
    .chroma_remainder   (chroma_remainder_q),
    .format             (frame_format),
    .parity             (frame_parity),
    .frame_underflow    (frame_underflow_q),
    .dbk_base           (dbk_seq_base_q),
    .chroma_seq_base    (chroma_seq_base_q),
    .dbk_base_slot      (dbk_slot_q),
    .chroma_base_slot   (chroma_slot_q),
    .dbk_written        (dbk_written_q),
    .chroma_written     (chroma_written_q),
    .out_valid          (plan_valid),
    .underflow          (plan_underflow),
    .dbk_target         (plan_dbk_target),
    .chroma_target      (plan_chroma_target),
    .plan_first_line    (plan_first_line),
    .plan_last_line     (plan_last_line),
    .plan_read_mask     (plan_read_mask),
    .plan_luma_slot     (plan_luma_slot),
    .plan_chroma_slot   (plan_chroma_slot),
    .plan_tap_select    (plan_tap_select),
    .plan_interp_above  (plan_interp_above),
    .plan_interp_below  (plan_interp_below),
    .plan_luma_coeffs   (plan_luma_coeffs),
    .plan_chroma_coeffs (plan_chroma_coeffs)
  );

  assign underflow_set = plan_underflow;

  // Gate the release registers
  // A released count only changes while it differs from its target, so the compare opens the
  // gate for the clock after each new target and for as long as a skipped line holds it back.
  vpp_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (plan_valid || line_done || dbk_released != dbk_target_q
                  || chroma_released != chroma_target_q || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  // Release source lines, never past a line that is still being read
  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      dbk_target_q    <= '0;
      chroma_target_q <= '0;
      dbk_released    <= '0;
      chroma_released <= '0;
    end else begin
      if (plan_valid && !frame_underflow_q && framed_q) begin
        dbk_target_q    <= plan_dbk_target;
        chroma_target_q <= plan_chroma_target;
      end else if (line_done && plan_last_line && !skipped_q && !frame_underflow_q) begin
        dbk_target_q    <= dbk_seq_base_q + 16'(source_lines);
        chroma_target_q <= chroma_seq_base_q + 16'(chroma_step);
      end
      if (!busy_q || !skipped_q) begin
        dbk_released    <= dbk_target_q;
        chroma_released <= chroma_target_q;
      end
    end
  end

endmodule
