// Horizontal scaler

module vpp_horizontal_scaler #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        en,
  input  logic        begin_line,
  input  logic        start,
  output logic [3:0]  luma_index,
  input  logic [7:0]  luma_column,
  output logic [2:0]  chroma_index,
  input  logic [15:0] chroma_column,
  output logic [7:0]  luma_group,
  output logic [7:0]  chroma_group,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  luma,
  output logic [7:0]  blue_diff,
  output logic [7:0]  red_diff
);

  localparam int FILL = 3;

  logic              running_q;
  logic [10:0]       count_q;
  logic [13:0]       position_q;
  logic [9:0]        luma_load;
  logic [8:0]        chroma_load;
  logic [7:0]        luma_window_q [4];
  logic [7:0]        blue_window_q [4];
  logic [7:0]        red_window_q  [4];
  logic              filling;
  logic              stepping;
  logic [10:0]       step;
  logic              luma_shift;
  logic              chroma_shift;
  logic [TAPS*8-1:0] luma_coeffs;
  logic [TAPS*8-1:0] chroma_coeffs;
  logic [2:0]        luma_phase_q;
  logic [2:0]        chroma_phase_q;
  logic [TAPS*8-1:0] luma_samples;
  logic [TAPS*8-1:0] blue_samples;
  logic [TAPS*8-1:0] red_samples;
  logic [2:0]        valid_q;
  logic [2:0]        first_q;
  logic [2:0]        last_q;
  logic [7:0]        luma_result;
  logic [7:0]        blue_result;
  logic [7:0]        red_result;
  logic              run_clk;
  logic              luma_window_clk;
  logic              chroma_window_clk;

  // Sequence three fill steps, then one output pixel a clock
  assign filling  = running_q && (count_q < 11'(FILL));
  assign stepping = running_q && !filling;
  assign step     = count_q - 11'(FILL);

  // Gate the sequencer and the load counters, which move only from line start to line end
  // Open the gate during reset too. The registers then also take a reset that is already low
  // when the clock starts, which an edge-triggered reset alone would miss in simulation.
  vpp_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (en && (start || begin_line || running_q) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q  <= 1'b0;
      count_q    <= '0;
      position_q <= '0;
    end else if (en) begin
      if (start) begin
        running_q  <= 1'b1;
        count_q    <= '0;
        position_q <= '0;
      end else if (running_q) begin
        count_q <= count_q + 11'd1;
        if (stepping) begin
          position_q <= position_q + 14'd9;
        end
        if (stepping && step == 11'd1279) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // Load a new column when the source position crosses a column
  assign luma_shift   = filling || (stepping && step != 11'd0 && position_q[3:0] < 4'd9);
  assign chroma_shift = filling || (stepping && step != 11'd0 && position_q[4:0] < 5'd9);

  assign luma_index   = (luma_load > 10'd719) ? 4'd15 : luma_load[3:0];
  assign chroma_index = (chroma_load > 9'd359) ? 3'd7 : chroma_load[2:0];
  assign luma_group   = luma_load[9:2];
  assign chroma_group = chroma_load[8:1];

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_load   <= '0;
      chroma_load <= '0;
    end else if (en) begin
      if (begin_line) begin
        luma_load   <= '0;
        chroma_load <= '0;
      end else begin
        if (luma_shift && luma_load != 10'd720) begin
          luma_load <= luma_load + 10'd1;
        end
        if (chroma_shift && chroma_load != 9'd360) begin
          chroma_load <= chroma_load + 9'd1;
        end
      end
    end
  end

  // Shift the windows, filling all taps from the first column
  vpp_clock_gate u_luma_window_gate (
    .clk         (clk),
    .enable      (en && luma_shift),
    .test_enable (test_enable),
    .gated_clk   (luma_window_clk)
  );

  vpp_clock_gate u_chroma_window_gate (
    .clk         (clk),
    .enable      (en && chroma_shift),
    .test_enable (test_enable),
    .gated_clk   (chroma_window_clk)
  );

  always_ff @(posedge luma_window_clk) begin
    if (en && luma_shift) begin
      for (int k = 0; k < 3; k++) begin
        luma_window_q[k] <= (count_q == 11'd0) ? luma_column : luma_window_q[k+1];
      end
      luma_window_q[3] <= luma_column;
    end
  end

  always_ff @(posedge chroma_window_clk) begin
    if (en && chroma_shift) begin
      for (int k = 0; k < 3; k++) begin
        blue_window_q[k] <= (count_q == 11'd0) ? chroma_column[7:0] : blue_window_q[k+1];
        red_window_q[k]  <= (count_q == 11'd0) ? chroma_column[15:8] : red_window_q[k+1];
      end
      blue_window_q[3] <= chroma_column[7:0];
      red_window_q[3]  <= chroma_column[15:8];
    end
  end

  // Keep the phases beside the windows and look up their coefficients
  always_ff @(posedge clk) begin
    if (en) begin
      luma_phase_q   <= position_q[3:1];
      chroma_phase_q <= position_q[4:2];
    end
  end

  vpp_scaler_coeffs #(.TAPS(TAPS)) u_luma_coeffs (
    .phase  (luma_phase_q),
    .coeffs (luma_coeffs)
  );

  vpp_scaler_coeffs #(.TAPS(TAPS)) u_chroma_coeffs (
    .phase  (chroma_phase_q),
    .coeffs (chroma_coeffs)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (en) begin
      valid_q <= {valid_q[1:0], stepping};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      first_q <= {first_q[1:0], stepping && step == 11'd0};
      last_q  <= {last_q[1:0], stepping && step == 11'd1279};
    end
  end

  // Filter the window around the source position
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int SLOT = (TAPS == 4) ? k : k + 1;

    assign luma_samples[k*8 +: 8] = luma_window_q[SLOT];
    assign blue_samples[k*8 +: 8] = blue_window_q[SLOT];
    assign red_samples[k*8 +: 8]  = red_window_q[SLOT];
  end

  vpp_poly_filter #(.TAPS(TAPS)) u_luma_filter (
    .clk     (clk),
    .en      (en),
    .samples (luma_samples),
    .coeffs  (luma_coeffs),
    .result  (luma_result)
  );

  vpp_poly_filter #(.TAPS(TAPS)) u_blue_filter (
    .clk     (clk),
    .en      (en),
    .samples (blue_samples),
    .coeffs  (chroma_coeffs),
    .result  (blue_result)
  );

  vpp_poly_filter #(.TAPS(TAPS)) u_red_filter (
    .clk     (clk),
    .en      (en),
    .samples (red_samples),
    .coeffs  (chroma_coeffs),
    .result  (red_result)
  );

  always_ff @(posedge clk) begin
    if (en) begin
      luma      <= luma_result;
      blue_diff <= blue_result;
      red_diff  <= red_result;
    end
  end

  assign out_valid = valid_q[2];
  assign out_first = first_q[2];
  assign out_last  = last_q[2];

endmodule
