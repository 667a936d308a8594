source flow/settings.tcl
set start_stage cts
set clock_tree_built 1
source flow/setup.tcl

# global route
# the lower layers get the largest cuts, which moves wiring upwards. Cuts of 0.65 on Metal2 and 0.5 on
# Metal3 pushed the read data in the corridor round detours that cost 0.5 ns at the scorer.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set congestion_report $build_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -format end
source flow/interfaces.tcl
report_interfaces "global route"

# gate to detailed routing
# the overflow counts against the cut capacity, so it is reported but does not stop the flow: a global
# route 7,150 tracks over it, most of them in the corridor, was routed in detail without a violation.
# The setup slack stops the flow here, and any violation after detailed routing does.
set route_setup_floor -0.3
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
}
set setup_slack [sta::worst_slack -max]
puts [format "global route: %d congested gcells, worst setup slack %.3f ns" $overflow $setup_slack]
if {$setup_slack < $route_setup_floor} {
    write_db $build_dir/global_route.odb
    write_def $build_dir/global_route.def
    error "global route not ready for detailed routing: setup slack $setup_slack ns"
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# fill ahead of detailed routing
# decap cells break the kit's Metal1 rule M1.b, so the rows get plain fill alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
set drc_report $build_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# repair on routed wires
# sign-off found a net led round the crowded corridor over its slew limit, which only the routed wires
# show.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)/routed_repair.tcl
}
check_antennas -report_file $build_dir/route_antenna.rpt
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
}
puts "detailed route: $violations violations"

# timing on extracted wires
# each corner reads a copy of the SPEF with its wire factor in the capacitance unit
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
    set factor [dict get $wire_scale $corner]
    exec sed "1,40s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $build_dir/route.spef > $build_dir/route_$corner.spef
    read_spef -corner $corner $build_dir/route_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_interfaces routed

if {$violations > 0} {
    write_db $build_dir/route_violations.odb
    write_def $build_dir/route_violations.def
    error "detailed route left $violations violations"
}
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
