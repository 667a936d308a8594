set database $env(CHECK_DATABASE)
set activity $env(CHECK_ACTIVITY)
set result_file $env(CHECK_RESULT)
set parasitics_dir [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : ""}]
set env(BUILD_DIR) [file dirname $database]
source flow/settings.tcl
set_thread_count 1

# power is taken at the typical corner
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $history_macro $filter_macro] {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics from sign-off, from the flow's extraction rules once routed, or estimated
set spef [lindex [glob -nocomplain $parasitics_dir/*typ*.spef] 0]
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

read_saif -scope $env(CHECK_SCOPE) $activity
report_activity_annotation

# groups of the power report, in watts
with_output_to_variable report { report_power -digits 6 }
set groups {}
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
puts $report
if {![dict exists $groups Total]} {
    puts "no power report"
    exit 1
}

# macros and pads are left out of the standard-cell figure
set macro_power [expr {[dict get $groups Macro] + [dict get $groups Pad]}]
set cell_power [expr {[dict get $groups Total] - $macro_power}]
set channel [open $result_file w]
puts $channel [format "cell_power_mw %.4f" [expr {1e3 * $cell_power}]]
puts $channel [format "macro_power_mw %.4f" [expr {1e3 * $macro_power}]]
puts $channel "parasitics $parasitics"
puts $channel "activity $activity"
close $channel
puts [format "standard-cell power %.4f mW, macros %.4f mW, %s parasitics" \
    [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}] $parasitics]
