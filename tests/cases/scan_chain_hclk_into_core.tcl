# an hclk register feeds a clk_core scan input, as the first register of the chain that changes clock moves to its end
set latch ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_cell && [string match scan_lockup_* [$inst getName]]} {
        set latch $inst
    }
}
set chain [string range [$latch getName] [string length scan_lockup_] end]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    error "no scan input on [$net getName]"
}
set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
set scan_out [$block findBTerm "scan_out\[$chain\]"]
set first [scan_load $scan_in]
set second [scan_load [[$first findITerm Q] getNet]]
set last_net [$scan_out getNet]

[$second findITerm SCD] disconnect
[$second findITerm SCD] connect $scan_in
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $last_net
$scan_out disconnect
$scan_out connect [[$first findITerm Q] getNet]
