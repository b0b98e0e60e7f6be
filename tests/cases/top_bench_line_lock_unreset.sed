# Let the line_lock pin register sample the pin during the core reset
s/^      lock_q <= 1'b0;$/      lock_q <= line_lock;/
