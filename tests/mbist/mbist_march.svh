// March C- reference of the memory test benches

  // Name the run's fault
  function automatic string fault_kind();
    string kind;
    int gate;
    if ($value$plusargs("sram_fault_kind=%s", kind)) return kind;
    if ($value$plusargs("gate_fault=%d", gate)) return "read_gate";
    return "none";
  endfunction

  // Give the checkerboard background of an address
  function automatic logic [31:0] checkerboard(int address);
    return address[0] != address[2] ? 32'hFFFF_FFFF : 32'h0000_0000;
  endfunction

  // Find the first failing read of both backgrounds on a faulty memory of the given size
  // Operation k counts reads and writes alike, in the order of the Arvensis-VPP specification,
  // section Memory test, so the controller's flags take it at edge 5 + k.
  function automatic void first_failure(int words, output int operation, output int address);
    logic [31:0] memory [];
    string kind;
    int fault_addr;
    int fault_bit;
    int fault_value;
    int fault_to;
    int k;

    kind = fault_kind();
    if (kind != "none" && kind != "read_gate" && kind != "stuck" && kind != "alias") begin
      $fatal(1, "mbist: no fault kind %s", kind);
    end
    if (kind == "stuck" || kind == "alias") begin
      if (!$value$plusargs("sram_fault_addr=%d", fault_addr)) $fatal(1, "mbist: no +sram_fault_addr");
    end
    if (kind == "stuck") begin
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit) || !$value$plusargs("sram_fault_value=%d", fault_value)) begin
        $fatal(1, "mbist: a stuck bit needs +sram_fault_bit and +sram_fault_value");
      end
    end
    if (kind == "alias" && !$value$plusargs("sram_fault_to=%d", fault_to)) $fatal(1, "mbist: no +sram_fault_to");

    memory = new[words];
    operation = -1;
    address = 0;
    k = 0;
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < words; step++) begin
          int a;
          logic [31:0] data;
          a = element < 3 ? step : words - 1 - step;
          data = background == 1 ? checkerboard(a) : 32'h0000_0000;

          // Read, in M1 to M5
          // With its gate shut the read data register keeps its start value, which matches no
          // expected word.
          if (element > 0) begin
            logic [31:0] expected;
            logic [31:0] seen;
            expected = (element == 2 || element == 4) ? ~data : data;
            seen = memory[a];
            if (kind == "stuck" && a == fault_addr) seen[fault_bit] = fault_value[0];
            if (kind == "read_gate") seen = ~expected;
            if (seen !== expected && operation < 0) begin
              operation = k;
              address = a;
            end
            k++;
          end

          // Write, in M0 to M4
          if (element < 5) begin
            logic [31:0] value;
            value = (element == 1 || element == 3) ? ~data : data;
            memory[a] = value;
            if (kind == "alias" && a == fault_addr) memory[fault_to] = value;
            k++;
          end
        end
      end
    end
    if (k != 20 * words) $fatal(1, "mbist: the March model counts %0d operations, not %0d", k, 20 * words);
  endfunction

  // Count the words of a memory that do not hold the checkerboard at the end of a test
  // A memory with a planted fault is left out, since the fault may have written over any word.
`define MBIST_CONTENTS(BENCH, PATH, WORDS) \
  begin \
    string fault_path; \
    int wrong; \
    if (!$value$plusargs("sram_fault=%s", fault_path) || fault_path != {`"BENCH`", ".", `"PATH`"}) begin \
      wrong = 0; \
      for (int a = 0; a < WORDS; a++) begin \
        if (PATH.mem_arr[a] !== checkerboard(a)) wrong++; \
      end \
      if (wrong > 0) fail($sformatf("%0d of the %0d words of %s do not hold the checkerboard", wrong, WORDS, `"PATH`")); \
      checked_memories++; \
    end \
  end
