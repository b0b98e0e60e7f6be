// Scan flush testbench

module tb_scan_flush;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA = 96;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int errors;
  int checked;
  int skipped;
  logic pattern [CHAINS][0:65535];
  int unsigned lfsr;

  `include "dut_instance.svh"

  always #20 clk = ~clk;

  initial begin
    lfsr = 32'h1d872b41;
    longest = 0;
    errors = 0;
    checked = 0;
    skipped = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "scan_flush: no length for chain %0d", k);
      end
      if (length[k] > longest) longest = length[k];
      if (length[k] < 0 || length[k] > 65535 - EXTRA) $fatal(1, "scan_flush: chain %0d length %0d", k, length[k]);
      if (length[k] == 0) begin
        skipped++;
        $display("scan_flush: chain %0d is left out", k);
      end
    end
    $display("scan_flush: %0d chains, longest %0d flops", CHAINS, longest);

    // Shift and compare after each chain's length
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = cycle - length[k];
        if (length[k] > 0 && index >= 0 && index < EXTRA) begin
          checked++;
          if (scan_out[k] !== pattern[k][index]) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_flush: chain %0d bit %0d: got %b, expected %b", k, index,
                       scan_out[k], pattern[k][index]);
            end
          end
        end

        // Draw the next bit from a 32-bit LFSR
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][cycle] = lfsr[0];
        scan_in[k] = lfsr[0];
      end
    end

    $display("scan_flush: %0d bits compared, %0d wrong", checked, errors);
    if (errors != 0 || checked != (CHAINS - skipped) * EXTRA || skipped == CHAINS) begin
      $display("scan_flush: FAIL");
      $fatal(1, "scan_flush: chains do not shift");
    end
    $display("scan_flush: PASS");
    $finish;
  end

endmodule
