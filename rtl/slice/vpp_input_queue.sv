// Slice input queue

module vpp_input_queue (
  input  logic        clk,
  input  logic        rst_n,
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

  // Store words
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

  // Move pointers
  always_ff @(posedge clk or negedge rst_n) begin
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
