name,figure,value
vpp_slice,bench_line_clocks,1408
vpp_slice,cell_area_um2,590297
vpp_slice,core_area_um2,3.16477e+06
vpp_slice,die_area_um2,3.20262e+06
vpp_slice,excepted_endpoints,0
vpp_slice,exceptions,2
vpp_slice,hold_slack_ns,0.067802
vpp_slice,period_ns,9.259
vpp_slice,power_mw,27.2075
vpp_slice,setup_slack_ns,0.418868
vpp_slice,synth_cells,30292
vpp_slice,timed_endpoints,27492
vpp_slice,wire_length_um,1.70968e+06
