// Two-port 1024x32 SRAM wrapper

module vpp_sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  output logic        bist_error
);

  logic [31:0] macro_dout;
  logic        rd_pending_q;
  logic [31:0] rd_data_q;
  logic        read_clk;
  logic        macro_write;
  logic [9:0]  macro_write_addr;
  logic [31:0] macro_write_data;
  logic        macro_read;
  logic [9:0]  macro_read_addr;

  // Select functional or test access
  vpp_mbist_collar #(.ADDR_WIDTH(10)) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .read_data        (rd_data_q),
    .macro_write      (macro_write),
    .macro_write_addr (macro_write_addr),
    .macro_write_data (macro_write_data),
    .macro_read       (macro_read),
    .macro_read_addr  (macro_read_addr),
    .error            (bist_error)
  );

  // Write on port A, read on port B
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_write),
    .A_WEN       (macro_write),
    .A_REN       (1'b0),
    .A_ADDR      (macro_write_addr),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (macro_read),
    .B_WEN       (1'b0),
    .B_REN       (macro_read),
    .B_ADDR      (macro_read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture DOUT one clock after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending_q <= 1'b0;
    end else begin
      rd_pending_q <= macro_read;
    end
  end

  // Gate the read data clock
  vpp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_pending_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rd_pending_q) begin
      rd_data_q <= macro_dout;
    end
  end

  assign rd_data = rd_data_q;

endmodule
