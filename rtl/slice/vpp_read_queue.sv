// Read data queue behind an SRAM

module vpp_read_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read,
  input  logic [31:0] rd_data,
  input  logic        take,
  output logic [31:0] head
);

  logic        read_q;
  logic        arrive_q;
  logic [1:0]  count_q;
  logic [31:0] entry_q [2];
  logic        push;
  logic        pop;
  logic        entry_clk;

  // Track reads in flight to the data flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      read_q   <= read;
      arrive_q <= read_q;
    end
  end

  // Keep arrived words until the pipeline takes them. The DOUT flop loads in the clock after
  // every read whatever the enable, so words that land during a stall must wait here.
  assign head = (count_q == 2'd0) ? rd_data : entry_q[0];
  assign pop  = take & (count_q != 2'd0);
  assign push = arrive_q & ~(take & (count_q == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  vpp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (pop) begin
      entry_q[0] <= entry_q[1];
    end
    if (push) begin
      if (count_q == 2'd0 || (count_q == 2'd1 && pop)) begin
        entry_q[0] <= rd_data;
      end else begin
        entry_q[1] <= rd_data;
      end
    end
  end

endmodule
