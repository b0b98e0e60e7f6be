# Bad case: the planted SRAM faults arm and announce themselves but never act
s/if (stuck_armed && address == stuck_addr)/if (1'b0 \&\& stuck_armed \&\& address == stuck_addr)/
s/if (alias_armed && \([AB]\)_ADDR_MUX == alias_from)/if (1'b0 \&\& alias_armed \&\& \1_ADDR_MUX == alias_from)/
