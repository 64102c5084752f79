name,figure,value
potteryl_vtd,bench_channels,5
potteryl_vtd,bench_filter_cycles,1488
potteryl_vtd,cell_area_um2,2.11127e+06
potteryl_vtd,core_area_um2,3.76353e+06
potteryl_vtd,die_area_um2,3.85054e+06
potteryl_vtd,die_aspect_ratio,1.58761
potteryl_vtd,excepted_endpoints,320
potteryl_vtd,exceptions,20
potteryl_vtd,filter_cycles_at_12_channels,20570.1
potteryl_vtd,hold_slack_ns,0.061885
potteryl_vtd,max_delays_ns,6.45
potteryl_vtd,period_ns,6.45
potteryl_vtd,power_mw,89.6604
potteryl_vtd,setup_slack_ns,0.386116
potteryl_vtd,synth_cells,99774
potteryl_vtd,timed_endpoints,81563
potteryl_vtd,wire_length_um,6.14467e+06
potteryl_vtd-eco,bench_channels,5
potteryl_vtd-eco,bench_filter_cycles,1488
potteryl_vtd-eco,cell_area_um2,2.11301e+06
potteryl_vtd-eco,core_area_um2,3.76353e+06
potteryl_vtd-eco,die_area_um2,3.85054e+06
potteryl_vtd-eco,die_aspect_ratio,1.58761
potteryl_vtd-eco,eco_cells_added_and_moved,188
potteryl_vtd-eco,excepted_endpoints,320
potteryl_vtd-eco,exceptions,20
potteryl_vtd-eco,filter_cycles_at_12_channels,20570.1
potteryl_vtd-eco,hold_slack_ns,0.061936
potteryl_vtd-eco,max_delays_ns,6.45
potteryl_vtd-eco,period_ns,6.45
potteryl_vtd-eco,power_mw,89.6879
potteryl_vtd-eco,setup_slack_ns,0.386115
potteryl_vtd-eco,synth_cells,100081
potteryl_vtd-eco,timed_endpoints,81573
potteryl_vtd-eco,wire_length_um,6.17098e+06
