name,figure,value
pordenone_bb,cell_area_um2,1.47284e+06
pordenone_bb,core_area_um2,4.15374e+06
pordenone_bb,die_area_um2,4.33218e+06
pordenone_bb,hold_slack_ns,0.084653
pordenone_bb,period_ns,7.5
pordenone_bb,setup_slack_ns,0.189626
pordenone_bb,synth_cells,57700
