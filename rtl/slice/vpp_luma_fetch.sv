// Deblocked line fetch

module vpp_luma_fetch #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               en,
  input  logic               begin_line,
  input  logic [TAPS-1:0]    read_mask,
  input  logic [TAPS*3-1:0]  store_slot,
  input  logic [7:0]         load_group,
  output logic               rd_en,
  output logic [9:0]         rd_addr,
  input  logic [31:0]        rd_data,
  output logic               col_valid,
  output logic [TAPS*8-1:0]  left,
  output logic [TAPS*8-1:0]  centre,
  output logic [TAPS*8-1:0]  right
);

  import vpp_slot_pkg::*;

  localparam logic [7:0] TAIL_GROUP = 8'd180;

  logic [1:0]  sub_q;
  logic [7:0]  next_group_q;
  logic        slot_valid_q;
  logic [7:0]  slot_group_q;
  logic        arrive_valid_q;
  logic [7:0]  arrive_group_q;
  logic        feed_valid_q;
  logic [7:0]  feed_group_q;
  logic        token_valid_q [2];
  logic [1:0]  token_line_q  [2];
  logic [31:0] word_q  [TAPS];
  logic [31:0] head;
  logic        slot_tail;
  logic        feed_tail;
  logic        allow;
  logic        issue;
  logic        take;
  logic [1:0]  feed_index;
  logic        feeding;
  logic        first_pixel;
  logic        group_clk;
  logic        stage_clk;
  logic        word_clk;
  logic        window_clk;

  // Count slot phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_q <= 2'd0;
    end else if (en) begin
      sub_q <= begin_line ? 2'd3 : sub_q + 2'd1;
    end
  end

  // Start a group each slot while the column buffer has room
  assign allow = (next_group_q <= TAIL_GROUP)
               && ({1'b0, next_group_q} <= {1'b0, load_group} + 9'd3);

  // Gate the group registers, which load only at a line start and in slot phases 1 and 3
  // Open the gate during reset too. The registers then also take a reset that is already low
  // when the clock starts, which an edge-triggered reset alone would miss in simulation.
  vpp_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (en && (begin_line || sub_q[0]) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_group_q   <= TAIL_GROUP + 8'd1;
      slot_valid_q   <= 1'b0;
      arrive_valid_q <= 1'b0;
      feed_valid_q   <= 1'b0;
    end else if (en) begin
      if (begin_line) begin
        next_group_q   <= 8'd0;
        slot_valid_q   <= 1'b0;
        arrive_valid_q <= 1'b0;
        feed_valid_q   <= 1'b0;
      end else begin
        if (sub_q == 2'd3) begin
          slot_valid_q   <= allow;
          arrive_valid_q <= slot_valid_q;
          if (allow) begin
            next_group_q <= next_group_q + 8'd1;
          end
        end
        if (sub_q == 2'd1) begin
          feed_valid_q <= arrive_valid_q;
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (en) begin
      if (sub_q == 2'd3) begin
        slot_group_q   <= next_group_q;
        arrive_group_q <= slot_group_q;
      end
      if (sub_q == 2'd1) begin
        feed_group_q <= arrive_group_q;
      end
    end
  end

  assign slot_tail = (slot_group_q == TAIL_GROUP);
  assign feed_tail = (feed_group_q == TAIL_GROUP);

  // Read one line of the group each clock
  assign issue   = slot_valid_q && !slot_tail && ({1'b0, sub_q} < 3'(TAPS))
                   && read_mask[sub_q[$clog2(TAPS)-1:0]];
  assign rd_en   = en & issue;
  assign rd_addr = slot_base(store_slot[sub_q[$clog2(TAPS)-1:0]*3 +: 3]) + {2'b00, slot_group_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid_q[0] <= 1'b0;
      token_valid_q[1] <= 1'b0;
    end else if (en) begin
      token_valid_q[0] <= issue;
      token_valid_q[1] <= token_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      token_line_q[0] <= sub_q;
      token_line_q[1] <= token_line_q[0];
    end
  end

  assign take = en & token_valid_q[1];

  vpp_read_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (rd_en),
    .rd_data     (rd_data),
    .take        (take),
    .head        (head)
  );

  // Collect the group's words and hand them to the feeder together
  vpp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  vpp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (en && sub_q == 2'd1),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_line
    if (k == 3) begin : g_direct
      always_ff @(posedge word_clk) begin
        if (en && sub_q == 2'd1) begin
          word_q[k] <= head;
        end
      end
    end else begin : g_staged
      logic [31:0] stage_q;

      always_ff @(posedge stage_clk) begin
        if (take && token_line_q[1] == 2'(k)) begin
          stage_q <= head;
        end
      end

      always_ff @(posedge word_clk) begin
        if (en && sub_q == 2'd1) begin
          word_q[k] <= stage_q;
        end
      end
    end
  end

  // Feed one pixel a clock into the three-pixel windows
  assign feed_index  = sub_q + 2'd2;
  assign feeding     = feed_valid_q && (!feed_tail || feed_index == 2'd0);
  assign first_pixel = (feed_group_q == 8'd0) && (feed_index == 2'd0);

  vpp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (en && feeding),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_window
    logic [7:0] pixel;

    assign pixel = feed_tail ? right[k*8 +: 8] : word_q[k][feed_index*8 +: 8];

    always_ff @(posedge window_clk) begin
      if (en && feeding) begin
        if (first_pixel) begin
          left[k*8 +: 8]   <= pixel;
          centre[k*8 +: 8] <= pixel;
        end else begin
          left[k*8 +: 8]   <= centre[k*8 +: 8];
          centre[k*8 +: 8] <= right[k*8 +: 8];
        end
        right[k*8 +: 8] <= pixel;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else if (en) begin
      col_valid <= feeding && !first_pixel;
    end
  end

endmodule
