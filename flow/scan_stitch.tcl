# clock domain of a register, traced back through gates and buffers to a clock port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# registers by domain, each in a serpentine over vertical strips
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    dict lappend registers [clock_root [$inst findITerm CLK]] $inst
}
puts "scan: [join [lmap {domain members} $registers {format "%s %d" $domain [llength $members]}] {, }]"
if {[lsort [dict keys $registers]] ne {clk_core hclk}} {
    error "scan registers on clocks other than clk_core and hclk: [dict keys $registers]"
}

set order {}
foreach domain {clk_core hclk} {
    set members [dict get $registers $domain]
    set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set strip_size [expr {int(ceil(double([llength $by_x]) / $scan_chains))}]
    for {set strip 0} {$strip * $strip_size < [llength $by_x]} {incr strip} {
        set part [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
        set part [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $part]
        if {$strip % 2} { set part [lreverse $part] }
        lappend order {*}[lmap inst $part {list $inst $domain}]
    }
}

# chains are cut at equal lengths over both domains, so few chains change clock. Each change goes
# through a lockup latch that is open while the launching clock is low.
set chain_length [expr {int(ceil(double([llength $order]) / $scan_chains))}]
set tie_high ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $order [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

    # no chain ends on the first stage of a synchronizer
    while {[string match *stage1* [[lindex $members end 0] getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain [lindex $members 0 1]
    foreach entry $members {
        lassign $entry inst domain
        set data_in [$inst findITerm SCD]
        if {$domain ne $previous_domain} {
            if {$tie_high eq ""} {
                set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] scan_lockup_tie]
                set tie_high [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm L_HI] connect $tie_high
                $tie setLocation {*}[$inst getLocation]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$chain]
            set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$block findBTerm $previous_domain] getNet]
            [$latch findITerm RESET_B] connect $tie_high
            [$latch findITerm Q] connect $latched
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set previous $latched
        }
        $data_in disconnect
        $data_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_domain $domain
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan: chain $chain [llength $members] registers, [lindex $members 0 1] to [lindex $members end 1]"
}
global_connect
