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
# cut resistances as the kit's technology LEF gives them, which sign-off's extraction takes too. The
# platform's script sets them ten to ten thousand times lower in the database, and the router's own
# extraction then read the routed timing that much better than sign-off.
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
set_dont_use $dont_use_cells
set_thread_count $threads
if {[info exists start_stage]} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
}
