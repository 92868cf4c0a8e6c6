name,figure,value
edgel_linker,bench_strip_margin_cycles,6353
edgel_linker,cell_area_um2,1.26005e+06
edgel_linker,core_area_um2,3.40151e+06
edgel_linker,die_area_um2,3.48741e+06
edgel_linker,excepted_endpoints,96
edgel_linker,exceptions,12
edgel_linker,hold_slack_ns,0.045134
edgel_linker,max_delays_ns,8
edgel_linker,multicycles,9
edgel_linker,period_ns,8.474
edgel_linker,power_mw,97.8512
edgel_linker,setup_slack_ns,0.101046
edgel_linker,synth_cells,143436
edgel_linker,timed_endpoints,33395
edgel_linker,wire_length_um,3.97587e+06
edgel_linker_eco,bench_strip_margin_cycles,6353
edgel_linker_eco,cell_area_um2,1.26414e+06
edgel_linker_eco,core_area_um2,3.40151e+06
edgel_linker_eco,die_area_um2,3.48741e+06
edgel_linker_eco,excepted_endpoints,96
edgel_linker_eco,exceptions,12
edgel_linker_eco,hold_slack_ns,0.054751
edgel_linker_eco,max_delays_ns,8
edgel_linker_eco,multicycles,9
edgel_linker_eco,period_ns,8.474
edgel_linker_eco,power_mw,98.1613
edgel_linker_eco,setup_slack_ns,0.012725
edgel_linker_eco,synth_cells,144769
edgel_linker_eco,timed_endpoints,33607
edgel_linker_eco,wire_length_um,4.04376e+06
