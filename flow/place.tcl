source flow/settings.tcl
set start_stage global_place
source flow/setup.tcl

# port buffers
# every port gets a buffer of its own, so that no port meets logic directly (sign-off's electrical
# check found 32 that did, the bus inputs and read data among them).
buffer_ports

# the scan enable and other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
improve_placement

set grid_check_options {}
source flow/checks.tcl

# timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
source flow/interfaces.tcl
report_interfaces placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
