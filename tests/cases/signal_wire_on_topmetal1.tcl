# the routed tic net gets a 40 um segment on TopMetal1, above the signal layers
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm tic] getNet]
set box [[lindex [[$block findBTerm tic] getBPins] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$box xMin] - 20 * $dbu}] [$box yMin]
$encoder addPoint [expr {[$box xMin] - 60 * $dbu}] [$box yMin]
$encoder end
