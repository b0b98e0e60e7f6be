# Build the FIFOs' memory test controller for 512 words instead of 256
s/^  vpp_mbist #(.ADDR_WIDTH(8)) u_mbist ($/  vpp_mbist #(.ADDR_WIDTH(9)) u_mbist (/
