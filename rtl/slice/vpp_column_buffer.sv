// Column buffer between the vertical and horizontal passes

module vpp_column_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     clear,
  input  logic                     write,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  output logic [WIDTH-1:0]         read_data
);

  logic [$clog2(DEPTH)-1:0] write_index_q;
  logic [WIDTH-1:0]         entry_q [DEPTH];
  logic                     write_clk;

  // Write columns in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
    end else if (clear) begin
      write_index_q <= '0;
    end else if (write) begin
      write_index_q <= write_index_q + 1'b1;
    end
  end

  // Gate the entries on a write
  // One gate serves all entries, so that the entries stay one memory with one write clock.
  vpp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write) begin
      entry_q[write_index_q] <= write_data;
    end
  end

  assign read_data = entry_q[read_index];

endmodule
