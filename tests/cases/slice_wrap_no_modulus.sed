# Compare the deblocked line count with the released count as 17-bit unsigned values
s/slot_free_q   <= \$signed(seq_lead) < 16'sd5;/slot_free_q   <= {1'b0, seq_q} < {1'b0, dbk_released} + 17'd5;/
