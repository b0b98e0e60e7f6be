# Memory test bus planned at 3 cycles
/^   \* - memory test$/,/^   \* - line lock$/s/^     - 2$/     - 3/
