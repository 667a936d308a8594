# arrival of the reference registers from which the port budgets count, at CHECK_CORNER with the
# hand-off views' SPEF of that corner, in the revision build CHECK_BUILD with its SDC CHECK_SDC
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set build $::env(CHECK_BUILD)

set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib_dir/sg13g2_stdcell_$corner_name.lib
foreach macro [list $history_macro $filter_macro] {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$memory_corner.lib
}
read_db $::env(CHECK_DATABASE)
read_spef $build/views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

foreach {clock reference} [list clk_core $core_arrival hclk $bus_arrival] {
    set pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
    if {$pin eq ""} {
        error "the SDC gives no reference pin for $clock"
    }
    puts [format "%s %s: reference register %s, clock arrival %.3f ns" $corner $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise]]
}
