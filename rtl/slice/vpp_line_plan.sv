// Output line tap plan

module vpp_line_plan #(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic              in_started,
  input  logic [9:0]        in_line,
  input  logic [9:0]        luma_base,
  input  logic [9:0]        luma_remainder,
  input  logic [9:0]        chroma_base,
  input  logic [9:0]        chroma_remainder,
  input  logic [1:0]        format,
  input  logic              parity,
  input  logic              frame_underflow,
  input  logic [15:0]       dbk_base,
  input  logic [15:0]       chroma_seq_base,
  input  logic [2:0]        dbk_base_slot,
  input  logic [2:0]        chroma_base_slot,
  input  logic [15:0]       dbk_written,
  input  logic [15:0]       chroma_written,
  output logic              out_valid,
  output logic              underflow,
  output logic [15:0]       dbk_target,
  output logic [15:0]       chroma_target,
  output logic              plan_first_line,
  output logic              plan_last_line,
  output logic [TAPS-1:0]   plan_read_mask,
  output logic [TAPS*3-1:0] plan_luma_slot,
  output logic [TAPS*3-1:0] plan_chroma_slot,
  output logic [TAPS*3-1:0] plan_tap_select,
  output logic [3:0]        plan_interp_above,
  output logic [3:0]        plan_interp_below,
  output logic [TAPS*8-1:0] plan_luma_coeffs,
  output logic [TAPS*8-1:0] plan_chroma_coeffs
);

  // The frame inputs and the written counts change only at a strobe, and strobes come
  // thousands of clocks apart, so every stage reads them directly.

  localparam int PAIRS = TAPS / 2;
  localparam logic [9:0] FIRST_OFFSET = (TAPS == 4) ? 10'd1 : 10'd0;

  logic [9:0] height;
  logic [9:0] source_lines;
  logic [9:0] chroma_lines;
  logic       interlaced;

  // Stage registers
  logic        s1_valid_q;
  logic        s1_started_q;
  logic        s1_active_q;
  logic        s1_first_q;
  logic        s1_last_q;
  logic [2:0]  s1_luma_phase_q;
  logic [2:0]  s1_chroma_phase_q;
  logic [9:0]  s1_luma_tap_q   [TAPS];
  logic [9:0]  s1_chroma_tap_q [TAPS];

  logic        s2_valid_q;
  logic        s2_started_q;
  logic        s2_active_q;
  logic        s2_first_q;
  logic        s2_last_q;
  logic [2:0]  s2_luma_phase_q;
  logic [2:0]  s2_chroma_phase_q;
  logic [9:0]  s2_read_line_q [TAPS];
  logic [9:0]  s2_low_line_q;
  logic [9:0]  s2_high_line_q;
  logic [2:0]  s2_tap_select_q [TAPS];
  logic [1:0]  s2_above_q [PAIRS];
  logic [1:0]  s2_below_q [PAIRS];
  logic [2:0]  s2_chroma_line_slot_q [TAPS];
  logic [15:0] s2_chroma_target_q;
  logic [15:0] s2_chroma_margin_q;

  logic        s3_valid_q;
  logic        s3_started_q;
  logic        s3_active_q;
  logic        s3_first_q;
  logic        s3_last_q;
  logic [2:0]  s3_luma_phase_q;
  logic [2:0]  s3_chroma_phase_q;
  logic [2:0]  s3_tap_select_q [TAPS];
  logic [1:0]  s3_above_q [PAIRS];
  logic [1:0]  s3_below_q [PAIRS];
  logic [2:0]  s3_luma_line_slot_q   [TAPS];
  logic [2:0]  s3_chroma_line_slot_q [TAPS];
  logic [15:0] s3_dbk_target_q;
  logic [15:0] s3_chroma_target_q;
  logic [15:0] s3_dbk_margin_q;
  logic [15:0] s3_chroma_margin_q;

  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;
  logic        hold_clk;

  // Decode the frame size
  always_comb begin
    interlaced   = format[0];
    height       = format[1] ? 10'd576 : 10'd480;
    source_lines = interlaced ? {1'b0, height[9:1]} : height;
    chroma_lines = {1'b0, source_lines[9:1]};
  end

  // Find phases and clamped tap lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= in_valid;
    end
  end

  // Gate each stage on the valid that loads it
  vpp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (in_valid) begin
      s1_started_q      <= in_started;
      s1_active_q       <= (in_line < 10'd720);
      s1_first_q        <= (in_line == 10'd0);
      s1_last_q         <= (in_line == 10'd719);
      s1_luma_phase_q   <= phase_of(luma_remainder);
      s1_chroma_phase_q <= phase_of(chroma_remainder);
      for (int k = 0; k < TAPS; k++) begin
        s1_luma_tap_q[k]   <= clamp_line(luma_base, 10'(k), height);
        s1_chroma_tap_q[k] <= clamp_line(chroma_base, 10'(k), chroma_lines);
      end
    end
  end

  // Map taps to field lines, interpolators and read lines
  logic       first_built;
  logic [9:0] low_line;
  logic [9:0] high_line;
  logic [9:0] read_line [TAPS];
  logic [2:0] tap_select [TAPS];
  logic [1:0] above [PAIRS];
  logic [1:0] below [PAIRS];

  always_comb begin
    logic [9:0] last_tap;
    logic [9:0] last_below;
    logic [9:0] built_line;
    logic [9:0] up;
    logic [9:0] down;

    first_built = interlaced && (s1_luma_tap_q[0][0] != parity);
    last_tap    = s1_luma_tap_q[TAPS-1];
    last_below  = (last_tap >= height - 10'd1) ? last_tap - 10'd1 : last_tap + 10'd1;

    if (!interlaced) begin
      low_line  = s1_luma_tap_q[0];
      high_line = last_tap;
    end else begin
      if (!first_built) begin
        low_line = field_of(s1_luma_tap_q[0], parity);
      end else if (s1_luma_tap_q[0] == 10'd0) begin
        low_line = 10'd0;
      end else begin
        low_line = field_of(s1_luma_tap_q[0] - 10'd1, parity);
      end
      if (last_tap[0] != parity) begin
        high_line = field_of(last_below, parity);
      end else begin
        high_line = field_of(last_tap, parity);
      end
    end

    for (int k = 0; k < TAPS; k++) begin
      if (!interlaced) begin
        read_line[k]  = s1_luma_tap_q[k];
        tap_select[k] = 3'(k);
      end else begin
        read_line[k] = (low_line + 10'(k) > source_lines - 10'd1) ? source_lines - 10'd1
                                                                  : low_line + 10'(k);
        if (s1_luma_tap_q[k][0] == parity) begin
          tap_select[k] = {1'b0, 2'(field_of(s1_luma_tap_q[k], parity) - low_line)};
        end else begin
          tap_select[k] = {2'b10, s1_luma_tap_q[k] >= s1_luma_tap_q[0] + 10'd2};
        end
      end
    end

    for (int j = 0; j < PAIRS; j++) begin
      built_line = s1_luma_tap_q[0] + 10'(2 * j) + {9'd0, !first_built};
      up         = (built_line == 10'd0) ? 10'd1 : built_line - 10'd1;
      down       = (built_line >= height - 10'd1) ? up : built_line + 10'd1;
      above[j]   = 2'(field_of(up, parity) - low_line);
      below[j]   = 2'(field_of(down, parity) - low_line);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  vpp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s1_valid_q) begin
      s2_started_q       <= s1_started_q;
      s2_active_q        <= s1_active_q;
      s2_first_q         <= s1_first_q;
      s2_last_q          <= s1_last_q;
      s2_luma_phase_q    <= s1_luma_phase_q;
      s2_chroma_phase_q  <= s1_chroma_phase_q;
      s2_read_line_q     <= read_line;
      s2_low_line_q      <= low_line;
      s2_high_line_q     <= high_line;
      s2_tap_select_q    <= tap_select;
      s2_above_q         <= above;
      s2_below_q         <= below;
      for (int k = 0; k < TAPS; k++) begin
        s2_chroma_line_slot_q[k] <= mod5(16'(s1_chroma_tap_q[k]));
      end
      s2_chroma_target_q <= chroma_seq_base
                          + 16'(s1_active_q ? s1_chroma_tap_q[0] : chroma_lines);
      s2_chroma_margin_q <= chroma_written - chroma_seq_base - 16'(s1_chroma_tap_q[TAPS-1]);
    end
  end

  // Reduce read lines to slots and form the luma release target and margin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  vpp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (s2_valid_q) begin
      s3_started_q          <= s2_started_q;
      s3_active_q           <= s2_active_q;
      s3_first_q            <= s2_first_q;
      s3_last_q             <= s2_last_q;
      s3_luma_phase_q       <= s2_luma_phase_q;
      s3_chroma_phase_q     <= s2_chroma_phase_q;
      s3_tap_select_q       <= s2_tap_select_q;
      s3_above_q            <= s2_above_q;
      s3_below_q            <= s2_below_q;
      s3_chroma_line_slot_q <= s2_chroma_line_slot_q;
      s3_chroma_target_q    <= s2_chroma_target_q;
      s3_chroma_margin_q    <= s2_chroma_margin_q;
      for (int k = 0; k < TAPS; k++) begin
        s3_luma_line_slot_q[k] <= mod5(16'(s2_read_line_q[k]));
      end
      s3_dbk_target_q <= dbk_base + 16'(s2_active_q ? s2_low_line_q : source_lines);
      s3_dbk_margin_q <= dbk_written - dbk_base - 16'(s2_high_line_q);
    end
  end

  // Form slots and coefficients and check for underflow
  logic [TAPS*8-1:0] luma_coeffs;
  logic [TAPS*8-1:0] chroma_coeffs;

  vpp_scaler_coeffs #(.TAPS(TAPS)) u_luma_coeffs (
    .phase  (s3_luma_phase_q),
    .coeffs (luma_coeffs)
  );

  vpp_scaler_coeffs #(.TAPS(TAPS)) u_chroma_coeffs (
    .phase  (s3_chroma_phase_q),
    .coeffs (chroma_coeffs)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      out_valid <= s3_valid_q;
      underflow <= s3_valid_q && s3_started_q && s3_active_q
                   && (frame_underflow || s3_dbk_margin_q[15] || s3_dbk_margin_q == 16'd0
                       || s3_chroma_margin_q[15] || s3_chroma_margin_q == 16'd0);
    end
  end

  vpp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (s3_valid_q),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (s3_valid_q) begin
      dbk_target    <= s3_dbk_target_q;
      chroma_target <= s3_chroma_target_q;
    end
  end

  // Hold the plan of a started line
  always_ff @(posedge hold_clk) begin
    if (s3_valid_q && s3_started_q) begin
      plan_first_line    <= s3_first_q;
      plan_last_line     <= s3_last_q;
      plan_luma_coeffs   <= luma_coeffs;
      plan_chroma_coeffs <= chroma_coeffs;
      for (int k = 0; k < TAPS; k++) begin
        plan_read_mask[k]          <= !(interlaced && k == 3);
        plan_tap_select[k*3 +: 3]  <= s3_tap_select_q[k];
        plan_luma_slot[k*3 +: 3]   <= add_mod5(dbk_base_slot, s3_luma_line_slot_q[k]);
        plan_chroma_slot[k*3 +: 3] <= add_mod5(chroma_base_slot, s3_chroma_line_slot_q[k]);
      end
      plan_interp_above <= '0;
      plan_interp_below <= '0;
      for (int j = 0; j < PAIRS; j++) begin
        plan_interp_above[j*2 +: 2] <= s3_above_q[j];
        plan_interp_below[j*2 +: 2] <= s3_below_q[j];
      end
    end
  end

  function automatic logic [2:0] phase_of(input logic [9:0] remainder);
    logic [2:0] phase;
    phase = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (remainder >= 10'(90 * i)) begin
        phase = 3'(i);
      end
    end
    return phase;
  endfunction

  function automatic logic [9:0] clamp_line(input logic [9:0] base, input logic [9:0] k,
                                            input logic [9:0] lines);
    logic signed [11:0] line;
    line = $signed({2'b00, base}) + $signed({2'b00, k}) - $signed({2'b00, FIRST_OFFSET});
    if (line < 0) begin
      return 10'd0;
    end else if (line >= $signed({2'b00, lines})) begin
      return lines - 10'd1;
    end else begin
      return line[9:0];
    end
  endfunction

  function automatic logic [9:0] field_of(input logic [9:0] line, input logic line_parity);
    logic [9:0] offset;
    offset = line - {9'd0, line_parity};
    return offset >> 1;
  endfunction

  function automatic logic [2:0] mod5(input logic [15:0] value);
    logic [5:0] nibbles;
    logic [4:0] folded;
    nibbles = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[15:12]);
    folded  = 5'(nibbles[3:0]) + 5'(nibbles[5:4]);
    if (folded >= 5'd15) begin
      folded = folded - 5'd15;
    end else if (folded >= 5'd10) begin
      folded = folded - 5'd10;
    end else if (folded >= 5'd5) begin
      folded = folded - 5'd5;
    end
    return 3'(folded);
  endfunction

  function automatic logic [2:0] add_mod5(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] sum;
    sum = 4'(first) + 4'(second);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

endmodule
