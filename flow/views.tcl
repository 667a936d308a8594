source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

# one corner and one mode a session, so that each view gets its own corner's delays and its own mode's
# case analysis
set typ_libs [list \
    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${history_macro}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${filter_macro}_typ_1p20V_25C.lib]
set libs [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/$::env(VIEW_STAGE).odb

# the top drives the ports with its own cells, so the revision's SDC is read without its driving cells
set ::clock_tree_built 1
set ::timing_view 1
set ::env(TIMING_MODE) $mode
read_sdc $::env(VIEW_SDC)
if {$mode eq "shift"} {
    # the top drives scan_en high to shift and low for the capture cycle, so the shift view times it as a
    # data input and gives it setup and hold arcs, where the SDC holds it at its shift value
    unset_case_analysis [get_ports scan_en]
} elseif {$mode ne "func"} {
    error "VIEW_MODE must be func or shift, not $mode"
}

# parasitics as sign-off takes them
# the wire factor of each corner (flow/settings.tcl) goes into the SPEF's capacitance unit. The 133 MHz
# func session of a corner extracts and writes the SPEF, and its other sessions read that SPEF.
set spef_file $view_dir/${top}_$corner.spef
set grade [expr {[info exists ::env(VIEW_GRADE)] ? "_$::env(VIEW_GRADE)" : ""}]
if {$mode eq "func" && $grade eq ""} {
    set capacitance_unit [dict get $wire_scale $corner]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef_file.unscaled

    set unscaled [open $spef_file.unscaled]
    set scaled [open $spef_file w]
    while {[gets $unscaled line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $scaled "*C_UNIT $capacitance_unit PF"
            break
        }
        puts $scaled $line
    }
    if {[eof $unscaled]} {
        error "no *C_UNIT line in $spef_file.unscaled"
    }
    fcopy $unscaled $scaled
    close $unscaled
    close $scaled
    file delete $spef_file.unscaled
}

read_spef $spef_file
write_timing_model -library_name ${top}${grade}_${mode}_$corner $view_dir/${top}${grade}_${mode}_$corner.lib
