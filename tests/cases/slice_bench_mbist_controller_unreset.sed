# Keep the slice's memory test controller out of rst_n
/^  vpp_mbist #(.ADDR_WIDTH(10)) u_mbist ($/,/^  );$/s/^    \.rst_n        (rst_n),$/    .rst_n        (1'b1),/
