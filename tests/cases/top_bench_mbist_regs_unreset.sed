# Keep the memory test registers out of the core reset
/^  vpp_mbist_regs u_mbist_regs ($/,/^  );$/s/^    \.rst_n           (core_rst_n),$/    .rst_n           (1'b1),/
