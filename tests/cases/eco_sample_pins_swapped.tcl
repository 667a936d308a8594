# sample_data[3] and sample_data[4] trade places on the south edge, so the sample bus leaves bit order
set dbu [$block getDbUnitsPerMicron]
set centers {}
foreach name {sample_data[3] sample_data[4]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend centers [list $x $y]
}
place_pin -pin_name {sample_data[3]} -layer $pin_layer_vertical -location [lindex $centers 1] -force_to_die_boundary
place_pin -pin_name {sample_data[4]} -layer $pin_layer_vertical -location [lindex $centers 0] -force_to_die_boundary
