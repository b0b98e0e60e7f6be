// Head register file

module vpp_head_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         overrun_set,
  input  logic         underflow_set,
  input  logic         header_error_set,
  input  logic [1:0]   frame_format,
  input  logic         frame_parity,
  input  logic [9:0]   frame_line,
  output logic         matrix,
  output logic [509:0] gamma_knots,
  output logic         status_error
);

  localparam logic [6:0] CONTROL_ADDR = 7'd0;
  localparam logic [6:0] STATUS_ADDR  = 7'd1;
  localparam logic [6:0] FRAME_ADDR   = 7'd2;
  localparam int         GAMMA_BASE   = 16;

  logic        valid_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [9:0]  wdata_q;
  logic [2:0]  status_q;
  logic        write_access;
  logic [2:0]  status_clear;
  logic [31:0] read_value;
  logic        access_clk;
  logic        read_clk;

  // Register the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  // Gate the access clock
  vpp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (cfg_valid) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata[9:0];
    end
  end

  assign write_access = valid_q && write_q;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix <= 1'b0;
    end else if (write_access && addr_q == CONTROL_ADDR) begin
      matrix <= wdata_q[0];
    end
  end

  // Clear STATUS flags on written ones, keeping a flag set in the same clock
  assign status_clear = (write_access && addr_q == STATUS_ADDR) ? wdata_q[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | {header_error_set, underflow_set, overrun_set};
    end
  end

  // Register the error summary for the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else begin
      status_error <= |status_q;
    end
  end

  // Gate the knot clocks per channel
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    localparam int FIRST = GAMMA_BASE + 17 * channel;

    logic         channel_write;
    logic         gated_clk;
    logic [169:0] knot_q;

    assign channel_write = write_access && (addr_q >= 7'(FIRST)) && (addr_q <= 7'(FIRST + 16));

    // Open the gate during reset too. The knots then also take a reset that is already low
    // when the clock starts, which an edge-triggered reset alone would miss in simulation.
    vpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_write || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    for (genvar i = 0; i < 17; i++) begin : g_knot
      localparam logic [9:0] RESET_VALUE = (64 * i > 1023) ? 10'd1023 : 10'(64 * i);

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          knot_q[i*10 +: 10] <= RESET_VALUE;
        end else if (write_access && addr_q == 7'(FIRST + i)) begin
          knot_q[i*10 +: 10] <= wdata_q;
        end
      end
    end

    assign gamma_knots[channel*170 +: 170] = knot_q;
  end

  // Read back two clocks after the request
  always_comb begin
    read_value = '0;
    case (addr_q)
      CONTROL_ADDR: read_value = {31'd0, matrix};
      STATUS_ADDR:  read_value = {29'd0, status_q};
      FRAME_ADDR:   read_value = {6'd0, frame_line, 13'd0, frame_parity, frame_format};
      default: begin
        for (int k = 0; k < 51; k++) begin
          if (addr_q == 7'(GAMMA_BASE + k)) begin
            read_value = {22'd0, gamma_knots[k*10 +: 10]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= valid_q && !write_q;
    end
  end

  // Gate the read data clock
  vpp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_q && !write_q),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (valid_q && !write_q) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
