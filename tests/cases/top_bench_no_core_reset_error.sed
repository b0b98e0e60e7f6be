# End head accesses without pslverr while the core is in reset
s/assign error      = immediate ? (head_sel | ~global_sel) : core_in_reset;/assign error      = immediate ? ~global_sel \& ~head_sel : 1'b0;/
