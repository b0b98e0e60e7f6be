// Ingress port and FIFO write side

module vpp_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_head,
  input  logic [31:0] in_data,
  output logic [3:0]  in_ready,
  input  logic [3:0]  hold,
  input  logic [3:0]  pop,
  output logic [3:0]  wr_en,
  output logic [31:0] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  filled
);

  // Keep room for two uncounted words, one in the pin register and one
  // accepted before the ready flop sees the count.
  localparam logic [8:0] ReadyLimit = 9'd255;

  logic        pin_valid_q;
  logic [1:0]  pin_head_q;
  logic [31:0] pin_data_q;
  logic [3:0]  ready_seen_q;
  logic [3:0]  in_ready_q;
  logic [7:0]  wr_ptr_q [4];
  logic [8:0]  count_q [4];
  logic [3:0]  filled_q;
  logic [3:0]  push;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q  <= 1'b0;
      ready_seen_q <= 4'd0;
    end else begin
      pin_valid_q  <= in_valid;
      ready_seen_q <= in_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_head_q <= in_head;
    pin_data_q <= in_data;
  end

  // Decode the transfer into a FIFO write
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      push[h] = pin_valid_q & (pin_head_q == 2'(h)) & ready_seen_q[h];
    end
  end

  // Count words per head and derive ready
  for (genvar h = 0; h < 4; h++) begin : g_head
    logic [8:0] count_next;

    always_comb begin
      count_next = count_q[h];
      if (push[h] && !pop[h]) begin
        count_next = count_q[h] + 9'd1;
      end else if (!push[h] && pop[h]) begin
        count_next = count_q[h] - 9'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr_q[h]   <= 8'd0;
        count_q[h]    <= 9'd0;
        filled_q[h]   <= 1'b0;
        in_ready_q[h] <= 1'b0;
      end else begin
        if (push[h]) begin
          wr_ptr_q[h] <= wr_ptr_q[h] + 8'd1;
        end
        count_q[h]    <= count_next;
        filled_q[h]   <= count_next != 9'd0;
        in_ready_q[h] <= (count_next < ReadyLimit) & ~hold[h];
      end
    end

    assign wr_addr[8*h+:8] = wr_ptr_q[h];
  end

  assign in_ready = in_ready_q;
  assign wr_en    = push;
  assign wr_data  = pin_data_q;
  assign filled   = filled_q;

endmodule
