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

  // Gate each entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && write_index_q == i;

    vpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry_q[i] <= write_data;
      end
    end
  end

  assign read_data = entry_q[read_index];

endmodule
