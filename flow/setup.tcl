define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

if {[info exists start_stage]} {
    read_db $build_dir/$start_stage.odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $build_dir/synth.v
    link_design $top
}

read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
if {[info exists start_stage]} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
}
