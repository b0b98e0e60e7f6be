# Mutation check survivor of release 1.3 (top control draw #104): the output side's advance stuck
# at 1 as the condition of the chroma fetch's group registers
/next_group_q   <= LAST_GROUP + 8'd1;/,/if (begin_line) begin/s/^    end else if (en) begin$/    end else if (1'b1) begin/
