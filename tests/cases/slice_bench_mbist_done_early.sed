# End the memory test a clock early, from the second stage of the tail
s/^    end else if (tail_q\[2\]) begin$/    end else if (tail_q[1]) begin/
