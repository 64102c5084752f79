name,figure,value
potteryl_vtd,bench_channels,5
potteryl_vtd,bench_filter_cycles,1488
potteryl_vtd,cell_area_um2,2.19106e+06
potteryl_vtd,core_area_um2,3.76353e+06
potteryl_vtd,die_area_um2,3.85054e+06
potteryl_vtd,die_aspect_ratio,1.58761
potteryl_vtd,excepted_endpoints,320
potteryl_vtd,exceptions,20
potteryl_vtd,filter_cycles_at_12_channels,20570.1
potteryl_vtd,hold_slack_ns,0.021683
potteryl_vtd,max_delays_ns,6.45
potteryl_vtd,period_ns,6.45
potteryl_vtd,power_mw,101.18
potteryl_vtd,setup_slack_ns,0.400088
potteryl_vtd,synth_cells,99774
potteryl_vtd,timed_endpoints,81797
potteryl_vtd,wire_length_um,6.39436e+06
potteryl_vtd-eco,bench_channels,5
potteryl_vtd-eco,bench_filter_cycles,1488
potteryl_vtd-eco,cell_area_um2,2.19265e+06
potteryl_vtd-eco,core_area_um2,3.76353e+06
potteryl_vtd-eco,die_area_um2,3.85054e+06
potteryl_vtd-eco,die_aspect_ratio,1.58761
potteryl_vtd-eco,eco_cells_added_and_moved,171
potteryl_vtd-eco,excepted_endpoints,320
potteryl_vtd-eco,exceptions,20
potteryl_vtd-eco,filter_cycles_at_12_channels,20570.1
potteryl_vtd-eco,hold_slack_ns,0.022326
potteryl_vtd-eco,max_delays_ns,6.45
potteryl_vtd-eco,period_ns,6.45
potteryl_vtd-eco,power_mw,101.203
potteryl_vtd-eco,setup_slack_ns,0.399985
potteryl_vtd-eco,synth_cells,100081
potteryl_vtd-eco,timed_endpoints,81807
potteryl_vtd-eco,wire_length_um,6.42165e+06
potteryl_vtd-eco2,bench_channels,5
potteryl_vtd-eco2,bench_filter_cycles,1488
potteryl_vtd-eco2,cell_area_um2,2.19279e+06
potteryl_vtd-eco2,core_area_um2,3.76353e+06
potteryl_vtd-eco2,die_area_um2,3.85054e+06
potteryl_vtd-eco2,die_aspect_ratio,1.58761
potteryl_vtd-eco2,excepted_endpoints,320
potteryl_vtd-eco2,exceptions,20
potteryl_vtd-eco2,filter_cycles_at_12_channels,20570.1
potteryl_vtd-eco2,hold_slack_ns,0.022358
potteryl_vtd-eco2,max_delays_ns,6.45
potteryl_vtd-eco2,period_ns,6.45
potteryl_vtd-eco2,power_mw,101.209
potteryl_vtd-eco2,setup_slack_ns,0.111997
potteryl_vtd-eco2,synth_cells,100181
potteryl_vtd-eco2,timed_endpoints,81807
potteryl_vtd-eco2,wire_length_um,6.42234e+06
