# tic moves 20 um north along the east edge, away from where the base revision has it
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm tic] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 20}]
place_pin -pin_name tic -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
