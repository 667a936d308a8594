source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# one corner a session, so that each view gets its own corner's delays
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/route.odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_file

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $view_dir/${top}_$corner.spef
read_spef $view_dir/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    write_verilog $view_dir/$top.v
}
