name,figure,value
edgel_linker,bench_strip_margin_cycles,6352
edgel_linker,cell_area_um2,1.26143e+06
edgel_linker,core_area_um2,3.40151e+06
edgel_linker,die_area_um2,3.48741e+06
edgel_linker,excepted_endpoints,96
edgel_linker,exceptions,12
edgel_linker,hold_slack_ns,0.052882
edgel_linker,max_delays_ns,8
edgel_linker,multicycles,9
edgel_linker,period_ns,8.474
edgel_linker,power_mw,98.1373
edgel_linker,setup_slack_ns,0.095381
edgel_linker,synth_cells,143260
edgel_linker,timed_endpoints,33441
edgel_linker,wire_length_um,4.01263e+06
edgel_linker_eco,bench_strip_margin_cycles,6352
edgel_linker_eco,cell_area_um2,1.26523e+06
edgel_linker_eco,core_area_um2,3.40151e+06
edgel_linker_eco,die_area_um2,3.48741e+06
edgel_linker_eco,excepted_endpoints,96
edgel_linker_eco,exceptions,12
edgel_linker_eco,hold_slack_ns,0.051714
edgel_linker_eco,max_delays_ns,8
edgel_linker_eco,multicycles,9
edgel_linker_eco,period_ns,8.474
edgel_linker_eco,power_mw,98.4448
edgel_linker_eco,setup_slack_ns,0.055425
edgel_linker_eco,synth_cells,144430
edgel_linker_eco,timed_endpoints,33653
edgel_linker_eco,wire_length_um,4.0796e+06
