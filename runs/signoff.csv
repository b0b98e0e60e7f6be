name,figure,value
arvensis_vpp,bench_head_skew,0
arvensis_vpp,bench_line_clocks,1415
arvensis_vpp,cell_area_um2,148157
arvensis_vpp,core_area_um2,1.54605e+07
arvensis_vpp,die_area_um2,1.55719e+07
arvensis_vpp,excepted_endpoints,1070
arvensis_vpp,exceptions,15
arvensis_vpp,hold_slack_ns,0.054972
arvensis_vpp,max_delays_ns,9.259
arvensis_vpp,period_ns,9.259
arvensis_vpp,power_mw,118.876
arvensis_vpp,setup_slack_ns,1.1667
arvensis_vpp,synth_cells,4662
arvensis_vpp,timed_endpoints,8959
arvensis_vpp,wire_length_um,1.01159e+06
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
