# Stuck-at bit in one SRAM

# Plant it in a copy of the kit's two-port core model, armed only in the instance whose %m the
# plusarg sram_fault names, so that every other instance of the model stays as the kit has it.
/^reg \[P_DATA_WIDTH-1:0\] *mem_arr /a\
\
// Planted stuck-at bit\
string stuck_path;\
string stuck_kind;\
bit stuck_armed = 1'b0;\
int stuck_addr;\
int stuck_bit;\
int stuck_value;\
\
initial begin\
  if ($value$plusargs("sram_fault=%s", stuck_path) && stuck_path == $sformatf("%m")\
      && $value$plusargs("sram_fault_kind=%s", stuck_kind) && stuck_kind == "stuck") begin\
    if (!$value$plusargs("sram_fault_addr=%d", stuck_addr) || !$value$plusargs("sram_fault_bit=%d", stuck_bit)\
        || !$value$plusargs("sram_fault_value=%d", stuck_value)) begin\
      $fatal(1, "sram fault: %m: stuck bit needs sram_fault_addr, sram_fault_bit and sram_fault_value");\
    end\
    if (stuck_addr < 0 || stuck_addr >= P_ADDR_COUNT || stuck_bit < 0 || stuck_bit >= P_DATA_WIDTH) begin\
      $fatal(1, "sram fault: %m: bit %0d of word %0d is outside the array", stuck_bit, stuck_addr);\
    end\
    stuck_armed = 1'b1;\
    $display("sram fault: armed in %m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);\
  end\
end\
\
function automatic [P_DATA_WIDTH-1:0] stuck_read(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);\
  stuck_read = word;\
  if (stuck_armed && address == stuck_addr) stuck_read[stuck_bit] = stuck_value[0];\
endfunction

# Read the stuck bit on both ports
s/dr_a_r<=mem_arr\[A_ADDR_MUX\];/dr_a_r<=stuck_read(A_ADDR_MUX, mem_arr[A_ADDR_MUX]);/
s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=stuck_read(B_ADDR_MUX, mem_arr[B_ADDR_MUX]);/
