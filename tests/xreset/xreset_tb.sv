// Four-state reset testbench

`timescale 1ns/1ps

module xreset_tb;

  localparam real CLK_HALF_NS = 4.6295;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int RESET_CLOCKS = 16;
  localparam int SETTLE_CLOCKS = 64;
  localparam logic [31:0] ID_VALUE = 32'h5650_0001;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        line_lock = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_head = 2'd0;
  logic [31:0] in_data = 32'd0;
  logic [3:0]  eg_ready = 4'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = 6'd0;

  wire  [3:0]  in_ready;
  wire  [3:0]  eg_valid;
  wire  [31:0] eg_data [4];
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [5:0]  scan_out;

  arvensis_vpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_lock (line_lock),
    .in_valid  (in_valid),
    .in_head   (in_head),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .eg0_valid (eg_valid[0]),
    .eg0_data  (eg_data[0]),
    .eg0_ready (eg_ready[0]),
    .eg1_valid (eg_valid[1]),
    .eg1_data  (eg_data[1]),
    .eg1_ready (eg_ready[1]),
    .eg2_valid (eg_valid[2]),
    .eg2_data  (eg_data[2]),
    .eg2_ready (eg_ready[2]),
    .eg3_valid (eg_valid[3]),
    .eg3_data  (eg_data[3]),
    .eg3_ready (eg_ready[3]),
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Results
  int errors = 0;
  int samples = 0;
  int clocks_checked = 0;
  string first_unknown [$];
  int unknown_count [string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $error("xreset: %s", message);
  endfunction

  function automatic void note(string message);
    $display("xreset: [%0t] %s", $time, message);
  endfunction

  function automatic string bits(logic [7:0] value, int width);
    string text = "";
    for (int k = width - 1; k >= 0; k--) text = {text, $sformatf("%b", value[k])};
    return text;
  endfunction

  // Record a control signal that is X or Z
  function automatic void expect_known(string name, logic [7:0] value, int width);
    samples++;
    for (int k = 0; k < width; k++) begin
      if ($isunknown(value[k])) begin
        if (!unknown_count.exists(name)) begin
          unknown_count[name] = 0;
          first_unknown.push_back($sformatf("%s = %s at %0t", name, bits(value, width), $time));
          fail($sformatf("%s is %s after reset, at %0t", name, bits(value, width), $time));
        end
        unknown_count[name]++;
        break;
      end
    end
  endfunction

  // Control outputs at the top ports
  function automatic void check_top_ports();
    expect_known("in_ready", 8'(in_ready), 4);
    expect_known("eg0_valid", 8'(eg_valid[0]), 1);
    expect_known("eg1_valid", 8'(eg_valid[1]), 1);
    expect_known("eg2_valid", 8'(eg_valid[2]), 1);
    expect_known("eg3_valid", 8'(eg_valid[3]), 1);
    expect_known("pready", 8'(pready), 1);
    expect_known("pslverr", 8'(pslverr), 1);
    expect_known("irq", 8'(irq), 1);
    expect_known("scan_out", 8'(scan_out), 6);
  endfunction

  // Control nets at the slice boundaries, by hierarchical name
  // The top ports reach these only through registers, so each is also looked at where it crosses.
  `define SLICE_CONTROLS(slice) \
    expect_known(`"slice.rst_n`", 8'(dut.slice.rst_n), 1); \
    expect_known(`"slice.line_start`", 8'(dut.slice.line_start), 1); \
    expect_known(`"slice.frame_start`", 8'(dut.slice.frame_start), 1); \
    expect_known(`"slice.src_valid`", 8'(dut.slice.src_valid), 1); \
    expect_known(`"slice.src_credit`", 8'(dut.slice.src_credit), 1); \
    expect_known(`"slice.cfg_valid`", 8'(dut.slice.cfg_valid), 1); \
    expect_known(`"slice.cfg_rvalid`", 8'(dut.slice.cfg_rvalid), 1); \
    expect_known(`"slice.status_error`", 8'(dut.slice.status_error), 1); \
    expect_known(`"slice.ftw_valid`", 8'(dut.slice.ftw_valid), 3); \
    expect_known(`"slice.ftw_ready`", 8'(dut.slice.ftw_ready), 3); \
    expect_known(`"slice.fte_valid`", 8'(dut.slice.fte_valid), 4); \
    expect_known(`"slice.fte_ready`", 8'(dut.slice.fte_ready), 4); \
    expect_known(`"slice.mbist_start`", 8'(dut.slice.mbist_start), 1); \
    expect_known(`"slice.mbist_busy`", 8'(dut.slice.mbist_busy), 1); \
    expect_known(`"slice.mbist_done`", 8'(dut.slice.mbist_done), 1); \
    expect_known(`"slice.mbist_fail`", 8'(dut.slice.mbist_fail), 4); \
    expect_known(`"slice.scan_out`", 8'(dut.slice.scan_out), 4);

  function automatic void check_slices();
    `SLICE_CONTROLS(u_slice0)
    `SLICE_CONTROLS(u_slice1)
    `SLICE_CONTROLS(u_slice2)
    `SLICE_CONTROLS(u_slice3)
  endfunction

  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      check_top_ports();
      check_slices();
      clocks_checked++;
    end
  end

  always @(negedge pclk) begin
    if (checking) check_top_ports();
  end

  // Count data bits still unknown, which the specification allows before a first load
  function automatic int unknown_bits(logic [31:0] value);
    int count = 0;
    for (int k = 0; k < 32; k++) if ($isunknown(value[k])) count++;
    return count;
  endfunction

  function automatic void report_data(string when);
    int egress = 0;
    int lanes = 0;
    egress += unknown_bits(eg_data[0]) + unknown_bits(eg_data[1]);
    egress += unknown_bits(eg_data[2]) + unknown_bits(eg_data[3]);
    for (int j = 0; j < 4; j++) lanes += unknown_bits(dut.u_slice3.fte_data[32*j +: 32]);
    note($sformatf("data bits still X %s: egN_data %0d of 128, u_slice3 fte_data %0d of 128, prdata %0d of 32",
                   when, egress, lanes, unknown_bits(prdata)));
  endfunction

  // One APB read, with every control output still watched
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      #1;
      if (pready === 1'b1) break;
      if (++waits > 200) begin
        fail($sformatf("APB read of %h got no pready in 200 pclk cycles", address));
        break;
      end
    end
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Steps of the run
  initial begin : run
    logic [31:0] data;
    logic error;

    note("checked after reset, each clock: in_ready, egN_valid, pready, pslverr, irq, scan_out");
    note("checked at each slice: rst_n, line_start, frame_start, src_valid, src_credit, cfg_valid,");
    note("  cfg_rvalid, status_error, ftw_valid, ftw_ready, fte_valid, fte_ready, scan_out");
    note("not checked: egN_data, prdata, fte_data, cfg_rdata, src_data (unreset data flops)");

    // See that the registers start unknown
    #1;
    if (!$isunknown(in_ready) || !$isunknown(eg_valid) || !$isunknown(pready)) begin
      fail($sformatf("registers did not start at X (in_ready %b, egN_valid %b, pready %b)",
                     in_ready, eg_valid, pready));
    end else begin
      note($sformatf("start: in_ready %b, egN_valid %b, pready %b", in_ready, eg_valid, pready));
    end

    // Assert both resets with every input known
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    note("rst_n and presetn asserted");
    #1;
    if (in_ready !== 4'd0 || eg_valid !== 4'd0 || pready !== 1'b0) begin
      fail($sformatf("reset did not clear the ready and valid outputs at once (in_ready %b, egN_valid %b, pready %b)",
                     in_ready, eg_valid, pready));
    end
    repeat (RESET_CLOCKS) @(posedge clk);
    if (in_ready !== 4'd0 || eg_valid !== 4'd0 || pready !== 1'b0) begin
      fail($sformatf("outputs not low in reset (in_ready %b, egN_valid %b, pready %b)",
                     in_ready, eg_valid, pready));
    end

    // Release both resets between edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    note("rst_n and presetn released");
    checking = 1'b1;

    // Hold every egress ready low, so that an unreset valid cannot be flushed out
    repeat (SETTLE_CLOCKS) @(posedge clk);
    note($sformatf("%0d clocks after release with egN_ready low: in_ready %b, egN_valid %b, pready %b, irq %b",
                   SETTLE_CLOCKS, in_ready, eg_valid, pready, irq));
    if (in_ready !== 4'hF) fail($sformatf("in_ready is %b, not 1111, with every FIFO empty", in_ready));
    if (eg_valid !== 4'h0) fail($sformatf("egN_valid is %b with no stream sent", eg_valid));
    report_data("with egN_ready low");

    // Raise the egress readies
    eg_ready = 4'hF;
    repeat (16) @(posedge clk);
    note($sformatf("16 clocks with egN_ready high: egN_valid %b", eg_valid));

    // Review finding 10: lane 3 ready of the western slices tied high
    if (dut.u_slice0.fte_ready[3] !== 1'b1 || dut.u_slice1.fte_ready[3] !== 1'b1 ||
        dut.u_slice2.fte_ready[3] !== 1'b1) begin
      fail($sformatf("fte_ready[3] of u_slice0 to u_slice2 is %b%b%b, not tied high",
                     dut.u_slice2.fte_ready[3], dut.u_slice1.fte_ready[3], dut.u_slice0.fte_ready[3]));
    end else begin
      note("fte_ready[3] of u_slice0 to u_slice2 is 1");
    end

    // Read a global and a head register across the bridge
    apb_read(12'h000, data, error);
    note($sformatf("ID reads %h, pslverr %b", data, error));
    if (data !== ID_VALUE || error !== 1'b0) fail($sformatf("ID reads %h with pslverr %b", data, error));
    apb_read(12'h800, data, error);
    note($sformatf("head 0 CONTROL reads %h, pslverr %b", data, error));
    if (data !== 32'd0 || error !== 1'b0) fail($sformatf("head 0 CONTROL reads %h with pslverr %b", data, error));
    repeat (8) @(posedge clk);
    report_data("at the end");
    checking = 1'b0;

    // Summary
    note($sformatf("%0d control samples over %0d clocks after reset, %0d signals ever X or Z",
                   samples, clocks_checked, unknown_count.num()));
    foreach (first_unknown[k]) note($sformatf("  first X: %s", first_unknown[k]));
    if (errors == 0) begin
      $display("xreset: PASS no control output X or Z after reset");
    end else begin
      $display("xreset: FAIL %0d errors", errors);
    end
    $finish;
  end

  // Guard against a hang
  initial begin
    #200us;
    $error("xreset: FAIL time limit reached");
    $finish;
  end

endmodule
