// Input FIFO reader

module vpp_fifo_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        filled,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        src_valid,
  output logic [31:0] src_data,
  input  logic        src_credit
);

  logic [3:0]  credit_q;
  logic [7:0]  rd_ptr_q;
  logic [1:0]  read_pipe_q;
  logic        src_valid_q;
  logic [31:0] src_data_q;

  assign rd_en = filled & (credit_q != 4'd0);

  // Spend a credit per read, regain one per returned credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'd8;
      rd_ptr_q <= 8'd0;
    end else begin
      if (rd_en && !src_credit) begin
        credit_q <= credit_q - 4'd1;
      end else if (!rd_en && src_credit) begin
        credit_q <= credit_q + 4'd1;
      end
      if (rd_en) begin
        rd_ptr_q <= rd_ptr_q + 8'd1;
      end
    end
  end

  // Follow the read through the macro and its DOUT flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= 2'b00;
      src_valid_q <= 1'b0;
    end else begin
      read_pipe_q <= {read_pipe_q[0], rd_en};
      src_valid_q <= read_pipe_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe_q[1]) begin
      src_data_q <= rd_data;
    end
  end

  assign rd_addr   = rd_ptr_q;
  assign src_valid = src_valid_q;
  assign src_data  = src_data_q;

endmodule
