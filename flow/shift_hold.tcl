source flow/settings.tcl
set start_stage cts
set clock_tree_built 1
set ::env(TIMING_MODE) shift
source flow/setup.tcl

# hold in shift
# the other stages time func alone, where hclk and clk_core have no hold check between them. In shift
# both clocks come from the tester in phase, and the chain that ends on an hclk register drives its
# scan output about 1.6 ns ahead of the clk_core registers from which the output budget counts.
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v
