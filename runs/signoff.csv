name,figure,value
pordenone_bb,bench_bus_hclk_per_candidate,256
pordenone_bb,bench_candidate_cycles,768
pordenone_bb,bench_dump_cycles,43
pordenone_bb,cell_area_um2,1.46032e+06
pordenone_bb,cell_power_mw,61.7759
pordenone_bb,core_area_um2,4.12374e+06
pordenone_bb,die_area_um2,4.30157e+06
pordenone_bb,excepted_endpoints,24472
pordenone_bb,exceptions,9
pordenone_bb,hold_slack_ns,0.076587
pordenone_bb,max_delays_ns,7.5
pordenone_bb,period_ns,7.5
pordenone_bb,power_mw,76.8824
pordenone_bb,setup_slack_ns,0.890156
pordenone_bb,synth_cells,57468
pordenone_bb,timed_endpoints,79029
pordenone_bb,wire_length_um,6.50373e+06
pordenone_bb_150,bench_bus_hclk_per_candidate,251
pordenone_bb_150,bench_candidate_cycles,768
pordenone_bb_150,bench_dump_cycles,43
pordenone_bb_150,cell_area_um2,1.46032e+06
pordenone_bb_150,cell_power_mw,69.0539
pordenone_bb_150,core_area_um2,4.12374e+06
pordenone_bb_150,die_area_um2,4.30157e+06
pordenone_bb_150,excepted_endpoints,24472
pordenone_bb_150,exceptions,9
pordenone_bb_150,hold_slack_ns,0.076587
pordenone_bb_150,max_delays_ns,7.5
pordenone_bb_150,period_ns,6.667
pordenone_bb_150,power_mw,85.8504
pordenone_bb_150,setup_slack_ns,0.057155
pordenone_bb_150,synth_cells,57468
pordenone_bb_150,timed_endpoints,79029
pordenone_bb_150,wire_length_um,6.50373e+06
pordenone_bb_eco,bench_bus_hclk_per_candidate,256
pordenone_bb_eco,bench_candidate_cycles,768
pordenone_bb_eco,bench_dump_cycles,43
pordenone_bb_eco,cell_area_um2,1.46065e+06
pordenone_bb_eco,cell_power_mw,61.8748
pordenone_bb_eco,core_area_um2,4.12374e+06
pordenone_bb_eco,die_area_um2,4.30157e+06
pordenone_bb_eco,eco_cells,34
pordenone_bb_eco,excepted_endpoints,24472
pordenone_bb_eco,exceptions,9
pordenone_bb_eco,hold_slack_ns,0.076587
pordenone_bb_eco,max_delays_ns,7.5
pordenone_bb_eco,period_ns,7.5
pordenone_bb_eco,power_mw,76.9813
pordenone_bb_eco,setup_slack_ns,0.890156
pordenone_bb_eco,synth_cells,57468
pordenone_bb_eco,timed_endpoints,79029
pordenone_bb_eco,wire_length_um,6.52811e+06
