name,figure,value
arvensis_vpp,bench_head_skew,0
arvensis_vpp,bench_line_clocks,1415
arvensis_vpp,bench_mbist_fifo_clocks,5130
arvensis_vpp,bench_mbist_fifo_ready_clocks,5125
arvensis_vpp,bench_mbist_slice_clocks,20499
arvensis_vpp,bench_mbist_slice_ready_clocks,20487
arvensis_vpp,cell_area_um2,190481
arvensis_vpp,core_area_um2,1.54605e+07
arvensis_vpp,die_area_um2,1.55719e+07
arvensis_vpp,excepted_endpoints,3634
arvensis_vpp,exceptions,19
arvensis_vpp,hold_slack_ns,0.071499
arvensis_vpp,max_delays_ns,9.259
arvensis_vpp,own_logic_power_mw,8.22644
arvensis_vpp,period_ns,9.259
arvensis_vpp,power_mw,53.3443
arvensis_vpp,setup_slack_ns,0.808374
arvensis_vpp,synth_cells,5712
arvensis_vpp,timed_endpoints,15787
arvensis_vpp,wire_length_um,1.28708e+06
arvensis_vpp-eco,bench_head_skew,0
arvensis_vpp-eco,bench_line_clocks,1415
arvensis_vpp-eco,cell_area_um2,157659
arvensis_vpp-eco,core_area_um2,1.54605e+07
arvensis_vpp-eco,die_area_um2,1.55719e+07
arvensis_vpp-eco,excepted_endpoints,2861
arvensis_vpp-eco,exceptions,19
arvensis_vpp-eco,hold_slack_ns,0.10014
arvensis_vpp-eco,max_delays_ns,9.259
arvensis_vpp-eco,own_logic_power_mw,7.76633
arvensis_vpp-eco,period_ns,9.259
arvensis_vpp-eco,power_mw,52.1008
arvensis_vpp-eco,setup_slack_ns,1.5365
arvensis_vpp-eco,synth_cells,4696
arvensis_vpp-eco,timed_endpoints,14222
arvensis_vpp-eco,wire_length_um,1.03836e+06
arvensis_vpp_4tap,bench_head_skew,0
arvensis_vpp_4tap,bench_line_clocks,1415
arvensis_vpp_4tap,bench_mbist_fifo_clocks,5130
arvensis_vpp_4tap,bench_mbist_fifo_ready_clocks,5125
arvensis_vpp_4tap,bench_mbist_slice_clocks,20499
arvensis_vpp_4tap,bench_mbist_slice_ready_clocks,20487
arvensis_vpp_4tap,cell_area_um2,189416
arvensis_vpp_4tap,core_area_um2,1.6387e+07
arvensis_vpp_4tap,die_area_um2,1.65018e+07
arvensis_vpp_4tap,excepted_endpoints,3634
arvensis_vpp_4tap,exceptions,19
arvensis_vpp_4tap,hold_slack_ns,0.084025
arvensis_vpp_4tap,max_delays_ns,9.259
arvensis_vpp_4tap,own_logic_power_mw,7.88221
arvensis_vpp_4tap,period_ns,9.259
arvensis_vpp_4tap,power_mw,66.1057
arvensis_vpp_4tap,setup_slack_ns,0.772455
arvensis_vpp_4tap,synth_cells,5713
arvensis_vpp_4tap,timed_endpoints,15787
arvensis_vpp_4tap,wire_length_um,1.30412e+06
arvensis_vpp_4tap-eco,bench_head_skew,0
arvensis_vpp_4tap-eco,bench_line_clocks,1415
arvensis_vpp_4tap-eco,cell_area_um2,156975
arvensis_vpp_4tap-eco,core_area_um2,1.6387e+07
arvensis_vpp_4tap-eco,die_area_um2,1.65018e+07
arvensis_vpp_4tap-eco,excepted_endpoints,2861
arvensis_vpp_4tap-eco,exceptions,19
arvensis_vpp_4tap-eco,hold_slack_ns,0.097898
arvensis_vpp_4tap-eco,max_delays_ns,9.259
arvensis_vpp_4tap-eco,own_logic_power_mw,7.70565
arvensis_vpp_4tap-eco,period_ns,9.259
arvensis_vpp_4tap-eco,power_mw,65.2725
arvensis_vpp_4tap-eco,setup_slack_ns,1.28908
arvensis_vpp_4tap-eco,synth_cells,4696
arvensis_vpp_4tap-eco,timed_endpoints,14222
arvensis_vpp_4tap-eco,wire_length_um,1.06961e+06
vpp_slice,bench_line_clocks,1408
vpp_slice,bench_mbist_clocks,20484
vpp_slice,cell_area_um2,617096
vpp_slice,core_area_um2,3.16477e+06
vpp_slice,die_area_um2,3.20262e+06
vpp_slice,excepted_endpoints,0
vpp_slice,exceptions,1
vpp_slice,hold_slack_ns,0.10222
vpp_slice,period_ns,9.259
vpp_slice,power_mw,11.0737
vpp_slice,setup_slack_ns,0.737995
vpp_slice,synth_cells,31232
vpp_slice,timed_endpoints,44671
vpp_slice,wire_length_um,1.81077e+06
vpp_slice-eco,bench_line_clocks,1408
vpp_slice-eco,cell_area_um2,597204
vpp_slice-eco,core_area_um2,3.16477e+06
vpp_slice-eco,die_area_um2,3.20262e+06
vpp_slice-eco,excepted_endpoints,0
vpp_slice-eco,exceptions,3
vpp_slice-eco,hold_slack_ns,0.096469
vpp_slice-eco,period_ns,9.259
vpp_slice-eco,power_mw,10.8787
vpp_slice-eco,setup_slack_ns,0.633896
vpp_slice-eco,synth_cells,30602
vpp_slice-eco,timed_endpoints,43960
vpp_slice-eco,wire_length_um,1.73803e+06
vpp_slice_4tap,bench_line_clocks,1408
vpp_slice_4tap,bench_mbist_clocks,20484
vpp_slice_4tap,cell_area_um2,726645
vpp_slice_4tap,core_area_um2,3.37426e+06
vpp_slice_4tap,die_area_um2,3.4174e+06
vpp_slice_4tap,excepted_endpoints,0
vpp_slice_4tap,exceptions,1
vpp_slice_4tap,hold_slack_ns,0.102417
vpp_slice_4tap,period_ns,9.259
vpp_slice_4tap,power_mw,14.3556
vpp_slice_4tap,setup_slack_ns,0.670453
vpp_slice_4tap,synth_cells,38374
vpp_slice_4tap,timed_endpoints,50343
vpp_slice_4tap,wire_length_um,2.11645e+06
vpp_slice_4tap-eco,bench_line_clocks,1408
vpp_slice_4tap-eco,cell_area_um2,708743
vpp_slice_4tap-eco,core_area_um2,3.37426e+06
vpp_slice_4tap-eco,die_area_um2,3.4174e+06
vpp_slice_4tap-eco,excepted_endpoints,0
vpp_slice_4tap-eco,exceptions,3
vpp_slice_4tap-eco,hold_slack_ns,0.082216
vpp_slice_4tap-eco,period_ns,9.259
vpp_slice_4tap-eco,power_mw,14.1918
vpp_slice_4tap-eco,setup_slack_ns,0.589769
vpp_slice_4tap-eco,synth_cells,37744
vpp_slice_4tap-eco,timed_endpoints,49632
vpp_slice_4tap-eco,wire_length_um,2.05376e+06
