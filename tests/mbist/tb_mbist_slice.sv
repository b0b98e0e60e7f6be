// Memory test bench of the slice

`timescale 1ns/1ps

module tb_mbist_slice;

  localparam real HALF_NS = 4.6295;
  localparam int WORDS = 1024;
  localparam int OPERATIONS = 20 * WORDS;
  localparam int DONE_EDGE = OPERATIONS + 4;
  localparam int TAIL = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mbist_start = 1'b0;
  wire          mbist_busy;
  wire          mbist_done;
  wire  [3:0]   mbist_fail;
  wire  [9:0]   mbist_fail_addr;
  wire          src_credit;
  wire          cfg_rvalid;
  wire  [31:0]  cfg_rdata;
  wire          status_error;
  wire  [2:0]   ftw_ready;
  wire  [3:0]   fte_valid;
  wire  [127:0] fte_data;
  wire  [3:0]   scan_out;

  vpp_slice u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_start      (1'b0),
    .frame_start     (1'b0),
    .src_valid       (1'b0),
    .src_data        (32'd0),
    .src_credit      (src_credit),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (7'd0),
    .cfg_wdata       (32'd0),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .status_error    (status_error),
    .mbist_start     (mbist_start),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .ftw_valid       (3'd0),
    .ftw_data        (96'd0),
    .ftw_ready       (ftw_ready),
    .fte_valid       (fte_valid),
    .fte_data        (fte_data),
    .fte_ready       (4'd0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #(HALF_NS) clk = ~clk;

  `include "mbist_march.svh"
`ifdef MBIST_GATES
  `include "mbist_gates.svh"
`endif

  int errors = 0;
  int checked_memories = 0;

  int misses [string];
  string first_miss [string];

  function automatic void fail(string message);
    errors++;
    $display("mbist: ERROR %s", message);
  endfunction

  // Count the edges after which a port differs from the spec
  function automatic void compare(string name, int edge_index, logic [9:0] seen, logic [9:0] wanted);
    if (seen === wanted) return;
    if (!misses.exists(name)) begin
      misses[name] = 0;
      first_miss[name] = $sformatf("after edge %0d: %0d, expected %0d", edge_index, seen, wanted);
    end
    misses[name]++;
  endfunction

  initial begin
    string run;
    string kind;
    logic [3:0] expect_fail;
    int expect_addr;
    int fail_operation;
    int fail_address;
    int fail_edge;
    int rise_edge;
    int done_edge;
    logic [3:0] wanted_fail;
    logic [9:0] wanted_addr;
    string summary;

    // Read the run
    if (!$value$plusargs("run=%s", run)) run = "unnamed";
    if (!$value$plusargs("expect_fail=%h", expect_fail)) $fatal(1, "mbist: no +expect_fail");
    if (!$value$plusargs("expect_addr=%d", expect_addr)) $fatal(1, "mbist: no +expect_addr");
    kind = fault_kind();
    first_failure(WORDS, fail_operation, fail_address);
    $display("mbist: run %s, fault %s, slice test of %0d operations a macro", run, kind, OPERATIONS);

    // Check the bench's March model against the run list
    if ((expect_fail == 4'd0) != (fail_operation < 0)) begin
      fail($sformatf("the run list expects fail %h, the bench's March model %s", expect_fail,
                     fail_operation < 0 ? "no failing read" : "a failing read"));
    end
    if (fail_operation >= 0 && fail_address != expect_addr) begin
      fail($sformatf("the bench's March model puts the first failing read at address %0d, the run list at %0d",
                     fail_address, expect_addr));
    end
    fail_edge = fail_operation < 0 ? -1 : fail_operation + 5;
    if (fail_edge >= 0) begin
      $display("mbist: expecting fail %h at edge %0d (operation %0d), first failing address %0d",
               expect_fail, fail_edge, fail_operation, expect_addr);
    end else begin
      $display("mbist: expecting no fail");
    end

    // Reset, and plant the gate fault
`ifdef MBIST_GATES
    plant_gate_fault();
`endif
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (mbist_busy !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 4'd0 || mbist_fail_addr !== 10'd0) begin
      fail($sformatf("after reset busy %b done %b fail %b fail_addr %0d, all must be 0", mbist_busy, mbist_done,
                     mbist_fail, mbist_fail_addr));
    end

    // Pulse the start for the one edge that counts as edge 0
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;

    // Check the ports after every edge, keeping the first miss of each
    rise_edge = -1;
    done_edge = -1;
    for (int edge_index = 0; edge_index <= DONE_EDGE + TAIL; edge_index++) begin
      bit failed;
      failed = fail_edge >= 0 && edge_index >= fail_edge;
      wanted_fail = failed ? expect_fail : 4'd0;
      wanted_addr = failed ? 10'(expect_addr) : 10'd0;
      compare("busy", edge_index, 10'(mbist_busy), 10'(edge_index >= 1 && edge_index < DONE_EDGE));
      compare("done", edge_index, 10'(mbist_done), 10'(edge_index >= DONE_EDGE));
      compare("fail", edge_index, 10'(mbist_fail), 10'(wanted_fail));
      compare("fail_addr", edge_index, mbist_fail_addr, wanted_addr);
      if (done_edge < 0 && mbist_done === 1'b1) done_edge = edge_index;
      if (rise_edge < 0 && mbist_fail !== 4'd0) rise_edge = edge_index;
      if (edge_index % 4096 == 0 && edge_index > 0) begin
        $display("mbist: edge %0d, busy %b, fail %b", edge_index, mbist_busy, mbist_fail);
      end
      @(negedge clk);
    end

    // Check what the memories hold
`ifndef MBIST_GATES
    `MBIST_CONTENTS(tb_mbist_slice, u_dut.u_luma_a.u_macro.i_SRAM_2P_behavioral_bm_bist, WORDS)
    `MBIST_CONTENTS(tb_mbist_slice, u_dut.u_luma_b.u_macro.i_SRAM_2P_behavioral_bm_bist, WORDS)
    `MBIST_CONTENTS(tb_mbist_slice, u_dut.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist, WORDS)
    `MBIST_CONTENTS(tb_mbist_slice, u_dut.u_deblocked.u_macro.i_SRAM_2P_behavioral_bm_bist, WORDS)
`endif

    // Say what was seen
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("fail flags at the end are %b, expected %b", mbist_fail, expect_fail));
    end
    foreach (misses[name]) begin
      fail($sformatf("%s differs from the spec after %0d edges, first %s", name, misses[name], first_miss[name]));
    end
    summary = rise_edge < 0 ? "no fail" : $sformatf("fail %b from edge %0d (spec %0d), first failing address %0d",
                                                    mbist_fail, rise_edge, fail_edge, mbist_fail_addr);
    if (checked_memories > 0) summary = {summary, $sformatf(", contents checked in %0d memories", checked_memories)};
    $display("mbist: result done at edge %0d (spec %0d), %s", done_edge, DONE_EDGE, summary);
    if (errors == 0) begin
      $display("mbist: PASS %s", run);
    end else begin
      $display("mbist: FAIL %s, %0d errors", run, errors);
    end
    $finish;
  end

endmodule
