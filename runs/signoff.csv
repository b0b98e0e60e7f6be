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
arvensis_vpp_4tap,bench_head_skew,0
arvensis_vpp_4tap,bench_line_clocks,1415
arvensis_vpp_4tap,cell_area_um2,150055
arvensis_vpp_4tap,core_area_um2,1.6387e+07
arvensis_vpp_4tap,die_area_um2,1.65018e+07
arvensis_vpp_4tap,excepted_endpoints,1070
arvensis_vpp_4tap,exceptions,15
arvensis_vpp_4tap,hold_slack_ns,0.101344
arvensis_vpp_4tap,max_delays_ns,9.259
arvensis_vpp_4tap,period_ns,9.259
arvensis_vpp_4tap,power_mw,139.6
arvensis_vpp_4tap,setup_slack_ns,1.22008
arvensis_vpp_4tap,synth_cells,4670
arvensis_vpp_4tap,timed_endpoints,8959
arvensis_vpp_4tap,wire_length_um,1.02946e+06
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
vpp_slice_4tap,bench_line_clocks,1408
vpp_slice_4tap,cell_area_um2,706676
vpp_slice_4tap,core_area_um2,3.37426e+06
vpp_slice_4tap,die_area_um2,3.4174e+06
vpp_slice_4tap,excepted_endpoints,0
vpp_slice_4tap,exceptions,2
vpp_slice_4tap,hold_slack_ns,0.056632
vpp_slice_4tap,period_ns,9.259
vpp_slice_4tap,power_mw,32.3795
vpp_slice_4tap,setup_slack_ns,0.714654
vpp_slice_4tap,synth_cells,37501
vpp_slice_4tap,timed_endpoints,31037
vpp_slice_4tap,wire_length_um,2.14619e+06
