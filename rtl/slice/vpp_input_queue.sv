// Slice input queue

module vpp_input_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_take
);

  logic [31:0] entry_q [8];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic        entry_clk;
  logic        pointer_clk;

  // Gate the entry clock
  vpp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // Store words
  always_ff @(posedge entry_clk) begin
    if (in_valid) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

  // Gate the pointer clock. It is also open during reset, so that a reset already low when the
  // clock starts still clears the pointers in simulation.
  vpp_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (in_valid || out_take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  // Move pointers
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else begin
      if (in_valid) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (out_take) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      if (in_valid && !out_take) begin
        count_q <= count_q + 4'd1;
      end else if (!in_valid && out_take) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  assign out_valid = count_q != 4'd0;
  assign out_data  = entry_q[read_ptr_q];

endmodule
