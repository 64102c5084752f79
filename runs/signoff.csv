name,figure,value
potteryl_vtd,bench_channels,5
potteryl_vtd,bench_filter_cycles,1488
potteryl_vtd,cell_area_um2,2.18217e+06
potteryl_vtd,core_area_um2,3.76353e+06
potteryl_vtd,die_area_um2,3.85054e+06
potteryl_vtd,die_aspect_ratio,1.58761
potteryl_vtd,excepted_endpoints,320
potteryl_vtd,exceptions,20
potteryl_vtd,filter_cycles_at_12_channels,20570.1
potteryl_vtd,hold_slack_ns,0.050244
potteryl_vtd,max_delays_ns,6.45
potteryl_vtd,period_ns,6.45
potteryl_vtd,power_mw,98.3784
potteryl_vtd,setup_slack_ns,0.274979
potteryl_vtd,synth_cells,100553
potteryl_vtd,timed_endpoints,82011
potteryl_vtd,wire_length_um,6.40419e+06
potteryl_vtd-eco,bench_channels,5
potteryl_vtd-eco,bench_filter_cycles,1488
potteryl_vtd-eco,cell_area_um2,2.1839e+06
potteryl_vtd-eco,core_area_um2,3.76353e+06
potteryl_vtd-eco,die_area_um2,3.85054e+06
potteryl_vtd-eco,die_aspect_ratio,1.58761
potteryl_vtd-eco,eco_cells_added_and_moved,187
potteryl_vtd-eco,excepted_endpoints,320
potteryl_vtd-eco,exceptions,20
potteryl_vtd-eco,filter_cycles_at_12_channels,20570.1
potteryl_vtd-eco,hold_slack_ns,0.050708
potteryl_vtd-eco,max_delays_ns,6.45
potteryl_vtd-eco,period_ns,6.45
potteryl_vtd-eco,power_mw,98.3917
potteryl_vtd-eco,setup_slack_ns,0.24334
potteryl_vtd-eco,synth_cells,100512
potteryl_vtd-eco,timed_endpoints,82021
potteryl_vtd-eco,wire_length_um,6.43527e+06
potteryl_vtd-eco2,bench_channels,5
potteryl_vtd-eco2,bench_filter_cycles,1488
potteryl_vtd-eco2,cell_area_um2,2.18404e+06
potteryl_vtd-eco2,core_area_um2,3.76353e+06
potteryl_vtd-eco2,die_area_um2,3.85054e+06
potteryl_vtd-eco2,die_aspect_ratio,1.58761
potteryl_vtd-eco2,excepted_endpoints,320
potteryl_vtd-eco2,exceptions,20
potteryl_vtd-eco2,filter_cycles_at_12_channels,20570.1
potteryl_vtd-eco2,hold_slack_ns,0.049924
potteryl_vtd-eco2,max_delays_ns,6.45
potteryl_vtd-eco2,period_ns,6.45
potteryl_vtd-eco2,power_mw,98.3949
potteryl_vtd-eco2,setup_slack_ns,0.236376
potteryl_vtd-eco2,synth_cells,100682
potteryl_vtd-eco2,timed_endpoints,82021
potteryl_vtd-eco2,wire_length_um,6.43588e+06
