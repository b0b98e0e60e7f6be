// Memory test collar

module vpp_mbist_collar #(
  parameter int ADDR_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [31:0]           wr_data,
  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  input  logic                  bist_active,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_invert,
  input  logic                  bist_checker,
  input  logic [31:0]           read_data,
  output logic                  macro_write,
  output logic [ADDR_WIDTH-1:0] macro_write_addr,
  output logic [31:0]           macro_write_data,
  output logic                  macro_read,
  output logic [ADDR_WIDTH-1:0] macro_read_addr,
  output logic                  error
);

  logic [1:0] check_q;
  logic [1:0] expect_q;
  logic       error_q;
  logic       pattern;
  logic       mismatch;
  logic       compare_clk;

  // Form the background word
  // Neighbouring cells differ in address bit 0 along a row and in bit 2 along a column, so the
  // checkerboard follows the difference of the two bits rather than the address's parity.
  assign pattern = bist_invert ^ (bist_checker & (bist_addr[0] ^ bist_addr[2]));

  // Select the test command
  assign macro_write      = ~scan_en & (bist_active ? bist_write : wr_en);
  assign macro_write_addr = bist_active ? bist_addr : wr_addr;
  assign macro_write_data = bist_active ? {32{pattern}} : wr_data;
  assign macro_read       = ~scan_en & (bist_active ? bist_read : rd_en);
  assign macro_read_addr  = bist_active ? bist_addr : rd_addr;

  // Gate the compare clock while idle
  // The gate opens in reset too, so that the registers take a reset that is already low when the
  // clock starts, which an edge-triggered reset alone would miss in simulation.
  vpp_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bist_active || (|check_q) || error_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // Delay the expected word to the read data register
  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 2'b00;
    end else begin
      check_q <= {check_q[0], bist_read};
    end
  end

  always_ff @(posedge compare_clk) begin
    expect_q <= {expect_q[0], pattern};
  end

  // Compare the read data register
  assign mismatch = read_data != {32{expect_q[1]}};

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= check_q[1] & mismatch;
    end
  end

  assign error = error_q;

endmodule
