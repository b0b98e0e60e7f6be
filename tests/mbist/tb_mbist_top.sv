// Memory test bench of the top

`timescale 1ns/1ps

module tb_mbist_top;

  localparam real CLK_HALF_NS = 4.6295;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_START = 12'h100;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h104;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h108;
  localparam logic [11:0] ADDR_MBIST_FAIL_ADDR = 12'h10C;
  localparam int SLICE_WORDS = 1024;
  localparam int FIFO_WORDS = 256;
  localparam int SLICE_CLOCKS = 20486;
  localparam int FIFO_CLOCKS = 5124;
  // Allow for the bridge's crossings and a poll in flight between a test's end and its sight
  localparam int SEEN_WITHIN = 200;
  localparam int APB_WAIT_LIMIT = 300;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [3:0]  in_ready;
  wire  [3:0]  eg_valid;
  wire  [31:0] eg_data [4];
  wire  [5:0]  scan_out;
  longint      cycle = 0;

  arvensis_vpp u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_lock (1'b0),
    .in_valid  (1'b0),
    .in_head   (2'd0),
    .in_data   (32'd0),
    .in_ready  (in_ready),
    .eg0_valid (eg_valid[0]),
    .eg0_data  (eg_data[0]),
    .eg0_ready (1'b0),
    .eg1_valid (eg_valid[1]),
    .eg1_data  (eg_data[1]),
    .eg1_ready (1'b0),
    .eg2_valid (eg_valid[2]),
    .eg2_data  (eg_data[2]),
    .eg2_ready (1'b0),
    .eg3_valid (eg_valid[3]),
    .eg3_data  (eg_data[3]),
    .eg3_ready (1'b0),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (6'd0),
    .scan_out  (scan_out)
  );

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  `include "mbist_march.svh"
`ifdef MBIST_GATES
  `include "mbist_gates.svh"
`endif

  int errors = 0;
  int checked_memories = 0;

  function automatic void fail(string message);
    errors++;
    $display("mbist: ERROR %s", message);
  endfunction

  // One APB access, which must end without pslverr
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    #1;
    while (!pready) begin
      @(negedge pclk);
      #1;
      waits++;
      if (waits > APB_WAIT_LIMIT) $fatal(1, "mbist: APB access to %h never ended", addr);
    end
    rdata = prdata;
    if (pslverr) fail($sformatf("APB %s of %h ended with pslverr", write ? "write" : "read", addr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  initial begin
    string run;
    string kind;
    logic [4:0] start;
    logic [31:0] expect_fail;
    int expect_addr;
    int words;
    int fail_operation;
    int fail_address;
    int polls;
    longint write_from;
    longint write_end;
    longint seen [5];
    logic [31:0] status;

    // Read the run
    if (!$value$plusargs("run=%s", run)) run = "unnamed";
    if (!$value$plusargs("start=%h", start)) start = 5'h1F;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) $fatal(1, "mbist: no +expect_fail");
    if (!$value$plusargs("expect_addr=%d", expect_addr)) $fatal(1, "mbist: no +expect_addr");
    kind = fault_kind();
    $display("mbist: run %s, fault %s, tests %b started (bit 4 the FIFOs)", run, kind, start);

    // Check the bench's March model against the run list
    words = expect_fail[19:16] != 4'd0 ? FIFO_WORDS : SLICE_WORDS;
    first_failure(words, fail_operation, fail_address);
    if ((expect_fail == 32'd0) != (fail_operation < 0)) begin
      fail($sformatf("the run list expects fail %h, the bench's March model %s", expect_fail,
                     fail_operation < 0 ? "no failing read" : "a failing read"));
    end
    if (fail_operation >= 0 && fail_address != expect_addr) begin
      fail($sformatf("the bench's March model puts the first failing read at address %0d, the run list at %0d",
                     fail_address, expect_addr));
    end

    // Bring both domains out of reset
`ifdef MBIST_GATES
    plant_gate_fault();
`endif
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    repeat (5) @(posedge clk);
    #2.1 rst_n = 1'b1;
    polls = 0;
    do begin
      reg_read(ADDR_CORE_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) $fatal(1, "mbist: CORE_STATUS never showed the core out of reset");
    reg_expect(ADDR_MBIST_STATUS, 32'd0, "MBIST_STATUS after reset");
    reg_expect(ADDR_MBIST_FAIL, 32'd0, "MBIST_FAIL after reset");

    // Start the tests
    write_from = cycle;
    reg_write(ADDR_MBIST_START, {27'd0, start});
    write_end = cycle;
    $display("mbist: MBIST_START written between clocks %0d and %0d", write_from, write_end);
    reg_expect(ADDR_MBIST_START, 32'd0, "MBIST_START, which is write-only,");

    // Poll until every started test is done
    for (int k = 0; k < 5; k++) seen[k] = -1;
    polls = 0;
    do begin
      reg_read(ADDR_MBIST_STATUS, status);
      if (polls == 0 && status[4:0] !== start) begin
        fail($sformatf("busy reads %b in the first poll after the start, expected %b", status[4:0], start));
      end
      if (status[20:16] !== 5'd0) fail($sformatf("refused reads %b", status[20:16]));
      for (int k = 0; k < 5; k++) begin
        if (seen[k] < 0 && status[8 + k]) seen[k] = cycle;
        if (status[8 + k] && !start[k]) fail($sformatf("done of test %0d, which was not started", k));
      end
      polls++;
      if (polls % 100 == 0) $display("mbist: clock %0d, MBIST_STATUS %h", cycle, status);
    end while (status[12:8] !== start && cycle < write_end + SLICE_CLOCKS + 4 * SEEN_WITHIN);

    // Check when each test was seen done
    for (int k = 0; k < 5; k++) begin
      int clocks;
      clocks = k == 4 ? FIFO_CLOCKS : SLICE_CLOCKS;
      if (!start[k]) continue;
      if (seen[k] < 0) begin
        fail($sformatf("test %0d never showed done", k));
      end else begin
        if (seen[k] - write_from < clocks) begin
          fail($sformatf("test %0d done after %0d clocks, sooner than its %0d", k, seen[k] - write_from, clocks));
        end
        if (seen[k] - write_end > clocks + SEEN_WITHIN) begin
          fail($sformatf("test %0d done %0d clocks after the start write ended, later than %0d", k,
                         seen[k] - write_end, clocks + SEEN_WITHIN));
        end
      end
    end

    // Read the results
    reg_expect(ADDR_MBIST_STATUS, {11'd0, 5'd0, 3'd0, start, 3'd0, 5'd0}, "MBIST_STATUS at the end");
    reg_expect(ADDR_MBIST_FAIL, expect_fail, "MBIST_FAIL");
    for (int h = 0; h < 5; h++) begin
      bit found;
      found = h < 4 ? expect_fail[4 * h +: 4] != 4'd0 : expect_fail[19:16] != 4'd0;
      reg_expect(12'(ADDR_MBIST_FAIL_ADDR + 4 * h), found ? (32'h8000_0000 | 32'(expect_addr)) : 32'd0,
                 h < 4 ? $sformatf("MBIST_FAIL_ADDR_%0d", h) : "MBIST_FAIL_ADDR_FIFO");
    end

    // Check what the memories hold
`ifndef MBIST_GATES
    if (start == 5'h1F) begin
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_fifo0.u_macro.i_SRAM_2P_behavioral_bm_bist, FIFO_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_fifo1.u_macro.i_SRAM_2P_behavioral_bm_bist, FIFO_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_fifo2.u_macro.i_SRAM_2P_behavioral_bm_bist, FIFO_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_fifo3.u_macro.i_SRAM_2P_behavioral_bm_bist, FIFO_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice0.u_luma_a.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice0.u_luma_b.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice0.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice0.u_deblocked.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice1.u_luma_a.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice1.u_luma_b.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice1.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice1.u_deblocked.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice2.u_luma_a.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice2.u_luma_b.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice2.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice2.u_deblocked.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice3.u_luma_a.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice3.u_luma_b.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice3.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
      `MBIST_CONTENTS(tb_mbist_top, u_dut.u_slice3.u_deblocked.u_macro.i_SRAM_2P_behavioral_bm_bist, SLICE_WORDS)
    end
`endif

    // Say what was seen
    reg_read(ADDR_MBIST_FAIL, status);
    $write("mbist: result MBIST_FAIL %h, done after", status);
    for (int k = 0; k < 5; k++) begin
      if (start[k]) $write(" %0d", seen[k] - write_from);
    end
    $write(" clocks (spec %0d and %0d after the start's edge), failing address registers", SLICE_CLOCKS,
           FIFO_CLOCKS);
    for (int h = 0; h < 5; h++) begin
      logic [31:0] value;
      reg_read(12'(ADDR_MBIST_FAIL_ADDR + 4 * h), value);
      $write(" %h", value);
    end
    if (checked_memories > 0) $write(", contents checked in %0d memories", checked_memories);
    $display("");

    if (errors == 0) begin
      $display("mbist: PASS %s", run);
    end else begin
      $display("mbist: FAIL %s, %0d errors", run, errors);
    end
    $finish;
  end

endmodule
