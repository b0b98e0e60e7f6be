# Slice constraints naming a port that does not exist

source [file join [file dirname [info script]] .. .. .. constraints vpp_slice func.sdc]
set_input_delay -clock clk -max 4.5 [get_ports src_payload*]
