name,figure,value
pordenone_bb,bench_bus_hclk_per_candidate,256
pordenone_bb,bench_candidate_cycles,768
pordenone_bb,bench_dump_cycles,43
pordenone_bb,cell_area_um2,1.40035e+06
pordenone_bb,cell_power_mw,58.5023
pordenone_bb,core_area_um2,4.12056e+06
pordenone_bb,die_area_um2,4.29831e+06
pordenone_bb,excepted_endpoints,24472
pordenone_bb,exceptions,9
pordenone_bb,hold_slack_ns,0.062337
pordenone_bb,max_delays_ns,7.5
pordenone_bb,period_ns,7.5
pordenone_bb,power_mw,73.6088
pordenone_bb,setup_slack_ns,0.191038
pordenone_bb,synth_cells,57211
pordenone_bb,timed_endpoints,79939
pordenone_bb,wire_length_um,6.14709e+06
pordenone_bb_eco,bench_bus_hclk_per_candidate,256
pordenone_bb_eco,bench_candidate_cycles,768
pordenone_bb_eco,bench_dump_cycles,43
pordenone_bb_eco,cell_area_um2,1.40058e+06
pordenone_bb_eco,cell_power_mw,58.5912
pordenone_bb_eco,core_area_um2,4.12056e+06
pordenone_bb_eco,die_area_um2,4.29831e+06
pordenone_bb_eco,eco_cells,17
pordenone_bb_eco,excepted_endpoints,24472
pordenone_bb_eco,exceptions,9
pordenone_bb_eco,hold_slack_ns,0.062337
pordenone_bb_eco,max_delays_ns,7.5
pordenone_bb_eco,period_ns,7.5
pordenone_bb_eco,power_mw,73.6977
pordenone_bb_eco,setup_slack_ns,0.190282
pordenone_bb_eco,synth_cells,57211
pordenone_bb_eco,timed_endpoints,79939
pordenone_bb_eco,wire_length_um,6.17155e+06
