set database $env(CHECK_DATABASE)
set result_file $env(CHECK_RESULT)
set parasitics_dir [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]
set env(BUILD_DIR) [file dirname $database]
source flow/settings.tcl
set_thread_count 1

set corner $env(CHECK_CORNER)

# corner libraries
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
# the memories are characterized at -55 C for the fast corner
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro [list $history_macro $filter_macro] {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$memory_corner.lib
}

read_db $database
set block [ord::get_db_block]
if {[info exists env(CHECK_CHANGE)]} {
    source $env(CHECK_CHANGE)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the tree is judged without the sign-off derates, which would count a tenth of the insertion as skew
unset_timing_derate

# parasitics from sign-off, from the flow's extraction rules once routed, or estimated
set spef [lindex [glob -nocomplain $parasitics_dir/*$corner*.spef] 0]
set routed_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$parasitics_dir ne "" && $spef ne ""} {
    read_spef $spef
    set parasitics "sign-off"
} elseif {[llength $routed_nets] > 0} {
    source tools/hooks/extract.tcl
    extract_routed $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# sinks of clk_core
set sink_names {}
foreach pin [concat [all_registers -clock clk_core -clock_pins] [get_pins -hierarchical */A_CLK]] {
    dict set sink_names [get_full_name $pin] $pin
}
set memory_sinks [llength [dict keys $sink_names */A_CLK]]

# arrivals
set failures {}
set earliest ""
set latest ""
dict for {name pin} $sink_names {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend failures "no clock arrival at $name"
        continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set early_pin $name
    }
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set late_pin $name
    }
}
if {[dict size $sink_names] == 0 || $memory_sinks != 10} {
    lappend failures "[dict size $sink_names] sinks, of them $memory_sinks memory clock pins, not 10"
}

set channel [open $result_file w]
foreach failure [lrange $failures 0 9] {
    puts $failure
    puts $channel $failure
}
if {$latest ne ""} {
    set line [format "%s %s parasitics, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
        $corner $parasitics [dict size $sink_names] $earliest $latest [expr {$latest - $earliest}]]
    puts $channel $line
    puts $channel "  earliest $early_pin"
    puts $channel "  latest $late_pin"
    puts $line
}
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
