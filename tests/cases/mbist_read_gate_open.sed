# Bad case: the luma A read gate's test enable tied high in the netlist
/^ *sg13g2_slgcp_1 \\u_luma_a\.u_read_gate\.u_cell /,/);/s/\.SCE([^)]*)/.SCE(1'b1)/
