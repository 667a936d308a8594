# irq trades places with meas_data[40], so the stream pins are split by a pin of another interface
set dbu [$block getDbUnitsPerMicron]
set centers {}
foreach name {irq meas_data[40]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
place_pin -pin_name irq -layer $pin_layer_horizontal -location [lindex $centers 1] -force_to_die_boundary
place_pin -pin_name {meas_data[40]} -layer $pin_layer_horizontal -location [lindex $centers 0] -force_to_die_boundary
