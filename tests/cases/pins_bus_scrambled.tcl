# haddr[3] and haddr[7] trade places on the east edge, so the address bus leaves bit order
set dbu [$block getDbUnitsPerMicron]
set centers {}
foreach name {haddr[3] haddr[7]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
place_pin -pin_name {haddr[3]} -layer $pin_layer_horizontal -location [lindex $centers 1] -force_to_die_boundary
place_pin -pin_name {haddr[7]} -layer $pin_layer_horizontal -location [lindex $centers 0] -force_to_die_boundary
