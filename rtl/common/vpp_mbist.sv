// Memory test controller

module vpp_mbist #(
  parameter int ADDR_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,
  input  logic [3:0]            error,
  output logic                  busy,
  output logic                  done,
  output logic [3:0]            fail,
  output logic [ADDR_WIDTH-1:0] fail_addr,
  output logic                  bist_active,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_invert,
  output logic                  bist_checker
);

  localparam int LAST_ELEMENT = 5;

  logic [2:0]                 element_q;
  logic [2:0]                 tail_q;
  logic [2:0][ADDR_WIDTH-1:0] read_addr_q;
  logic                       accept;
  logic                       going_up;
  logic                       address_end;
  logic                       address_done;
  logic                       element_end;
  logic                       background_end;
  logic                       test_end;
  logic                       step;
  logic                       next_active;
  logic                       next_write;
  logic                       next_read;
  logic                       next_checker;
  logic [2:0]                 next_element;
  logic [ADDR_WIDTH-1:0]      next_addr;
  logic                       mbist_clk;

  // Take a start while idle
  assign accept = start & ~busy;

  // Find where the sequence stands
  assign going_up       = element_q < 3'd3;
  assign address_end    = going_up ? &bist_addr : ~|bist_addr;
  assign address_done   = bist_write | (element_q == 3'(LAST_ELEMENT));
  assign element_end    = address_done & address_end;
  assign background_end = element_end & (element_q == 3'(LAST_ELEMENT));
  assign test_end       = background_end & bist_checker;

  // Step the address after its last operation
  // The address stays where an element ends on the address the next one starts from, and
  // wraps where one ends on the last address and the next starts on the first.
  assign step = address_done & ~(element_end & (element_q == 3'd2 || element_q == 3'(LAST_ELEMENT)));

  always_comb begin
    next_addr = bist_addr;
    if (step) begin
      next_addr = going_up ? bist_addr + 1'b1 : bist_addr - 1'b1;
    end
  end

  // Choose the next operation
  always_comb begin
    next_active  = 1'b1;
    next_element = element_q;
    next_checker = bist_checker;
    next_write   = 1'b0;
    next_read    = 1'b0;
    if (!address_done) begin
      next_write = 1'b1;
    end else if (!element_end) begin
      next_write = element_q == 3'd0;
      next_read  = element_q != 3'd0;
    end else if (test_end) begin
      next_active = 1'b0;
    end else if (background_end) begin
      next_element = 3'd0;
      next_checker = 1'b1;
      next_write   = 1'b1;
    end else begin
      next_element = element_q + 1'b1;
      next_read    = 1'b1;
    end
  end

  // Gate the controller clock while idle
  // The gate opens in reset too, so that the registers take a reset that is already low when the
  // clock starts, which an edge-triggered reset alone would miss in simulation.
  vpp_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (mbist_clk)
  );

  // Issue one operation a clock
  // Odd elements write the complement and even ones read it. M0 never reads and M5 never writes.
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q    <= 3'd0;
      bist_active  <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_addr    <= '0;
      bist_invert  <= 1'b0;
      bist_checker <= 1'b0;
    end else if (accept) begin
      element_q    <= 3'd0;
      bist_active  <= 1'b1;
      bist_write   <= 1'b1;
      bist_read    <= 1'b0;
      bist_addr    <= '0;
      bist_invert  <= 1'b0;
      bist_checker <= 1'b0;
    end else if (bist_active) begin
      element_q    <= next_element;
      bist_active  <= next_active;
      bist_write   <= next_write;
      bist_read    <= next_read;
      bist_addr    <= next_addr;
      bist_invert  <= next_element[0] ? next_write : next_read;
      bist_checker <= next_checker;
    end
  end

  // Follow the last operation to the fail flags
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 3'b000;
    end else begin
      tail_q <= {tail_q[1:0], bist_active & test_end};
    end
  end

  // Carry each address to its compare
  always_ff @(posedge mbist_clk) begin
    read_addr_q <= {read_addr_q[1:0], bist_addr};
  end

  // Track the test
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (tail_q[2]) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Keep the failing macros and the first failing address
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 4'b0000;
      fail_addr <= '0;
    end else if (accept) begin
      fail      <= 4'b0000;
      fail_addr <= '0;
    end else begin
      fail <= fail | error;
      if (|error && !(|fail)) begin
        fail_addr <= read_addr_q[2];
      end
    end
  end

endmodule
