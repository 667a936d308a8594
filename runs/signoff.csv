name,figure,value
pordenone_bb,bench_bus_hclk_per_candidate,256
pordenone_bb,bench_candidate_cycles,768
pordenone_bb,bench_dump_cycles,43
pordenone_bb,cell_area_um2,1.46215e+06
pordenone_bb,cell_power_mw,60.5464
pordenone_bb,core_area_um2,4.14351e+06
pordenone_bb,die_area_um2,4.32177e+06
pordenone_bb,excepted_endpoints,24570
pordenone_bb,exceptions,9
pordenone_bb,hold_slack_ns,0.046927
pordenone_bb,max_delays_ns,7.5
pordenone_bb,period_ns,7.5
pordenone_bb,power_mw,75.6528
pordenone_bb,setup_slack_ns,0.923393
pordenone_bb,synth_cells,58612
pordenone_bb,timed_endpoints,78987
pordenone_bb,wire_length_um,6.49058e+06
pordenone_bb_150,bench_bus_hclk_per_candidate,251
pordenone_bb_150,bench_candidate_cycles,768
pordenone_bb_150,bench_dump_cycles,43
pordenone_bb_150,cell_area_um2,1.46215e+06
pordenone_bb_150,cell_power_mw,67.6722
pordenone_bb_150,core_area_um2,4.14351e+06
pordenone_bb_150,die_area_um2,4.32177e+06
pordenone_bb_150,excepted_endpoints,24570
pordenone_bb_150,exceptions,9
pordenone_bb_150,hold_slack_ns,0.046927
pordenone_bb_150,max_delays_ns,7.5
pordenone_bb_150,period_ns,6.667
pordenone_bb_150,power_mw,84.4686
pordenone_bb_150,setup_slack_ns,0.090393
pordenone_bb_150,synth_cells,58612
pordenone_bb_150,timed_endpoints,78987
pordenone_bb_150,wire_length_um,6.49058e+06
pordenone_bb_eco,bench_bus_hclk_per_candidate,256
pordenone_bb_eco,bench_candidate_cycles,768
pordenone_bb_eco,bench_dump_cycles,43
pordenone_bb_eco,cell_area_um2,1.46246e+06
pordenone_bb_eco,cell_power_mw,60.6448
pordenone_bb_eco,core_area_um2,4.14351e+06
pordenone_bb_eco,die_area_um2,4.32177e+06
pordenone_bb_eco,eco_cells,34
pordenone_bb_eco,excepted_endpoints,24570
pordenone_bb_eco,exceptions,9
pordenone_bb_eco,hold_slack_ns,0.046926
pordenone_bb_eco,max_delays_ns,7.5
pordenone_bb_eco,period_ns,7.5
pordenone_bb_eco,power_mw,75.7512
pordenone_bb_eco,setup_slack_ns,0.923393
pordenone_bb_eco,synth_cells,58612
pordenone_bb_eco,timed_endpoints,78987
pordenone_bb_eco,wire_length_um,6.51236e+06
