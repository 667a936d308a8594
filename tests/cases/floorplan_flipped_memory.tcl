# the lowest history memory of the east column is turned to face north, into the gap behind it
set lowest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
set origin [$lowest getLocation]
$lowest setPlacementStatus PLACED
$lowest setOrient MX
$lowest setLocation {*}$origin
