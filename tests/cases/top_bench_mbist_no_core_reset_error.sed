# End memory test register accesses without pslverr while the core is in reset
s/^  assign error        = immediate ? (bridge_sel | ~global_sel) : core_in_reset;$/  assign error        = immediate ? (head_sel | ~global_sel \& ~core_sel) : core_in_reset;/
