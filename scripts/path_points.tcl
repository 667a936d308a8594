# worst late paths of a routed layout at the slow corner, point by point, for the speed grade record
# PATHS_DEF layout, PATHS_SPEF its parasitics, PATHS_OUT the table, PATHS_SLACK the slack below which an
# end is listed, PATHS_LIBS (optional) Liberty files in place of the flow's. CORE_PERIOD, when set, gives
# the SDC its period.
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[info exists ::env(PATHS_LIBS)]} {
    set slow_libs $::env(PATHS_LIBS)
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
# early and late derates on one path, with the common clock path credited
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# one line a path: end, start and slack, and one a point: pin, cell, arrival, slew and the cell's place in um
set out [open $::env(PATHS_OUT) w]
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK)]
foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    puts $out [join [list end $end $start $slack] \t]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set cell ""
        set x ""
        set y ""
        if {![get_property $pin is_port]} {
            set instance [get_cells -of_objects $pin]
            set cell [get_property $instance ref_name]
            lassign [[sta::sta_to_db_inst $instance] getLocation] x y
            set x [expr {$x / $dbu}]
            set y [expr {$y / $dbu}]
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts $out [join [list point $name $cell [get_property $point arrival] $slew $x $y] \t]
    }
}
close $out
puts "wrote [llength $path_ends] paths to $::env(PATHS_OUT)"
