# Address fault in one SRAM

# Plant it in a copy of the kit's two-port core model, armed only in the instance whose %m the
# plusarg sram_fault names. A write to the fault's word then lands on a second word as well.
/^reg \[P_DATA_WIDTH-1:0\] *mem_arr /a\
\
// Planted address fault\
string alias_path;\
string alias_kind;\
bit alias_armed = 1'b0;\
int alias_from;\
int alias_to;\
\
initial begin\
  if ($value$plusargs("sram_fault=%s", alias_path) && alias_path == $sformatf("%m")\
      && $value$plusargs("sram_fault_kind=%s", alias_kind) && alias_kind == "alias") begin\
    if (!$value$plusargs("sram_fault_addr=%d", alias_from) || !$value$plusargs("sram_fault_to=%d", alias_to)) begin\
      $fatal(1, "sram fault: %m: address fault needs sram_fault_addr and sram_fault_to");\
    end\
    if (alias_from < 0 || alias_from >= P_ADDR_COUNT || alias_to < 0 || alias_to >= P_ADDR_COUNT\
        || alias_from == alias_to) begin\
      $fatal(1, "sram fault: %m: words %0d and %0d are not two words of the array", alias_from, alias_to);\
    end\
    alias_armed = 1'b1;\
    $display("sram fault: armed in %m: writes to word %0d also land on word %0d", alias_from, alias_to);\
  end\
end

# Repeat each write on the second word
/^ *mem_arr\[A_ADDR_MUX\] <= /a\
        if (alias_armed && A_ADDR_MUX == alias_from) mem_arr[alias_to] <= (mem_arr[alias_to] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX);
/^ *mem_arr\[B_ADDR_MUX\] <= /a\
        if (alias_armed && B_ADDR_MUX == alias_from) mem_arr[alias_to] <= (mem_arr[alias_to] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX);
