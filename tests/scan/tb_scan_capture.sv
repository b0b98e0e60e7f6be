// Scan capture testbench

module tb_scan_capture;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WORDS = 1 << 20;
  localparam int MOST = 1 << 16;

  logic clk = 1'b0;
  logic [3:0] clock_on = '1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int patterns;
  int capture;
  int fault;
  int stuck;
  string file;
  int pattern_index [MOST];
  logic [CHAINS-1:0] unload [WORDS];
  logic [CHAINS-1:0] expected [WORDS];
  logic [CHAINS-1:0] loaded [2][MOST];
  int unsigned lfsr;

  `include "dut_instance.svh"
  `include "capture_gates.svh"

  bit [GATES-1:0] enable_bits [MOST];
  bit [GATES-1:0] moved_bits [MOST];
  bit unknown_bit [CHAINS][MOST];
  int enable_ones [GATES];
  int sce_ones [GATES];

  always #20 clk = ~clk;

  // Draw one bit
  function automatic bit draw();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    bit compare;
    bit [1:0] pins;
    int first_index;
    int handle;
    int differ;
    int changed;
    int captured;
    int detected;
    int first;
    int opened;
    int opened_changed;

    // Read the run
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "scan_capture: no length for chain %0d", k);
      end
      if (length[k] > longest) longest = length[k];
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) $fatal(1, "scan_capture: no pattern count");
    if (!$value$plusargs("capture=%d", capture) || capture < -1 || capture > 3) begin
      $fatal(1, "scan_capture: no capture clock");
    end
    if (!$value$plusargs("fault=%d", fault)) fault = -1;
    if (fault >= GATES) $fatal(1, "scan_capture: no gate %0d", fault);
    if (fault >= 0 && !$value$plusargs("stuck=%d", stuck)) $fatal(1, "scan_capture: no stuck value");
    if (patterns * longest > WORDS || longest > MOST || patterns >= MOST) begin
      $fatal(1, "scan_capture: %0d patterns of %0d bits do not fit", patterns, longest);
    end

    // Number the patterns, from a list or from the first index on
    for (int n = 0; n <= patterns; n++) pattern_index[n] = -1;
    if ($value$plusargs("pattern_list=%s", file)) begin
      handle = $fopen(file, "r");
      if (handle == 0) $fatal(1, "scan_capture: cannot read %s", file);
      $fclose(handle);
      $readmemh(file, pattern_index, 0, patterns - 1);
      if (pattern_index[patterns - 1] < 0) $fatal(1, "scan_capture: %s holds fewer than %0d patterns", file, patterns);
    end else begin
      if (!$value$plusargs("first=%d", first_index)) first_index = 0;
      for (int n = 0; n < patterns; n++) pattern_index[n] = first_index + n;
    end
    pattern_index[patterns] = 0;

    compare = $value$plusargs("reference=%s", file);
    if (compare) begin
      handle = $fopen(file, "r");
      if (handle == 0) $fatal(1, "scan_capture: cannot read %s", file);
      $fclose(handle);
      $readmemh(file, expected, 0, patterns * longest - 1);
    end

    // Mark the flops of memory read data, which a tester sees as unknown
    for (int n = 0; n < UNKNOWN; n++) begin
      if (unknown_chain[n] >= 0) unknown_bit[unknown_chain[n]][unknown_distance[n]] = 1'b1;
    end
    // Put the fault in
    if (fault >= 0) begin
      set_fault(fault, stuck[0]);
      $display("scan_capture: %s enable stuck at %0d, capture on clock %0d", gate_name[fault], stuck, capture);
    end else begin
      $display("scan_capture: no fault, capture on clock %0d", capture);
    end

    for (int index = 0; index < GATES; index++) begin
      enable_ones[index] = 0;
      sce_ones[index] = 0;
    end
    detected = 0;
    captured = 0;
    first = -1;
    opened = 0;
    opened_changed = 0;
    @(negedge clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin

      // Unload the last capture while loading the next pattern
      // Each pattern draws from a seed of its own, so that any list of patterns loads the same.
      lfsr = 32'h1d872b41 ^ (pattern_index[pattern] * 32'h9e3779b9);
      if (lfsr == 0) lfsr = 1;
      differ = 0;
      for (int cycle = 0; cycle < longest; cycle++) begin
        if (pattern > 0) begin
          int word;
          word = (pattern - 1) * longest + cycle;
          unload[word] = scan_out;
          for (int k = 0; k < CHAINS; k++) begin
            if (compare && cycle < length[k] && !unknown_bit[k][cycle] && scan_out[k] !== expected[word][k]) differ++;
          end
        end
        for (int k = 0; k < CHAINS; k++) scan_in[k] = draw();
        loaded[pattern % 2][cycle] = scan_in;
        @(negedge clk);
      end

      // Compare the unload with its load and with the run without a fault
      // The flop d places from scan_out of a chain of length L holds the bit of load cycle
      // longest-L+d.
      if (pattern > 0) begin
        int base;
        int last;
        base = (pattern - 1) * longest;
        last = (pattern - 1) % 2;
        changed = 0;
        for (int k = 0; k < CHAINS; k++) begin
          for (int d = 0; d < length[k]; d++) begin
            if (unload[base + d][k] !== loaded[last][longest - length[k] + d][k]) changed++;
          end
        end
        captured += changed;

        // Note the gates with a flop behind them that changed
        for (int index = 0; index < GATES; index++) begin
          moved_bits[pattern - 1][index] = 0;
          for (int n = behind_first[index]; n < behind_first[index] + behind_count[index]; n++) begin
            int k;
            int d;
            k = behind_chain[n];
            d = behind_distance[n];
            if (unload[base + d][k] !== loaded[last][longest - length[k] + d][k]) moved_bits[pattern - 1][index] = 1;
          end
        end
        if (fault >= 0 && stuck == 1 && !enable_bits[pattern - 1][fault]) begin
          opened++;
          opened_changed += moved_bits[pattern - 1][fault];
        end
        $display("scan_capture: pattern %0d, capture changed %0d flops, %0d unloaded bits differ",
                 pattern_index[pattern - 1], changed, differ);
        if (differ > 0) begin
          detected++;
          if (first < 0) first = pattern_index[pattern - 1];
        end
      end
      if (pattern == patterns) break;

      // Drive the data inputs at random
      for (int b = 0; b < PRIMARY_BITS; b++) primary_in[b] = draw();

      // Capture on one clock with scan_en low, or give no pulse
      scan_en = 1'b0;
      clock_on = capture < 0 ? 4'b0000 : 4'b0001 << capture;
      #5;
      for (int index = 0; index < GATES; index++) begin
        pins = gate_pins(index);
        enable_bits[pattern][index] = pins[1];
        enable_ones[index] += pins[1];
        sce_ones[index] += pins[0];
      end
      @(negedge clk);
      scan_en = 1'b1;
      clock_on = '1;
    end

    // Write what later runs read
    if ($value$plusargs("unload=%s", file)) begin
      $writememh(file, unload, 0, patterns * longest - 1);
      $display("scan_capture: unload written to %s", file);
    end
    if ($value$plusargs("gates=%s", file)) begin
      bit [2*GATES-1:0] both [MOST];
      for (int n = 0; n < patterns; n++) both[n] = {moved_bits[n], enable_bits[n]};
      $writememh(file, both, 0, patterns - 1);
      $display("scan_capture: enables and changes behind each gate written to %s", file);
    end
    if (fault < 0) begin
      for (int index = 0; index < GATES; index++) begin
        $display("scan_capture: gate %s enable 1 in %0d, SCE 1 in %0d of %0d captures",
                 gate_name[index], enable_ones[index], sce_ones[index], patterns);
      end
    end
    $write("scan_capture: result gate=%s stuck=%0d patterns=%0d compared=%0d detected=%0d first=%0d ",
           fault < 0 ? "none" : gate_name[fault], fault < 0 ? -1 : stuck, patterns, compare, detected, first);
    $display("captured=%0d enable=%0d sce=%0d opened=%0d changed=%0d", captured,
             fault < 0 ? -1 : enable_ones[fault], fault < 0 ? -1 : sce_ones[fault], opened, opened_changed);
    $finish;
  end

endmodule
