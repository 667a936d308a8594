# scan twins
# the swap is an odb edit ahead of the power grid, because the stock scan insertion crashes on this
# kit once the grid exists. The scan data pin loops back to the flop's own output until the chains
# are stitched after placement.
set twin_of [dict create {*}$scan_twins]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin_of $master_name]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block ${name}_scan_q]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master_name]] $name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# clock gate test enables
# synthesis ties the test enable of each gate that it infers low. Every gate is moved here onto the net
# of the RTL's own unit gates (gate_test_enable, scan_en or test_mode), so that scan shift clocks
# every register.
set clock_gates [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]} }]
set test_enable ""
foreach inst $clock_gates {
    if {[string match u_cg_* [$inst getName]]} {
        set test_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$test_enable eq "" || $test_enable eq "NULL"} {
    error "no unit clock gate with a test enable"
}
foreach iterm [$test_enable getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        error "the unit clock gates have their test enable tied"
    }
}
set retied 0
foreach inst $clock_gates {
    set enable_pin [$inst findITerm SCE]
    set old_net [$enable_pin getNet]
    if {$old_net eq $test_enable} continue
    $enable_pin disconnect
    $enable_pin connect $test_enable
    incr retied
    if {$old_net eq "NULL"} continue
    set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set drivers [lmap iterm [$old_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] == 0 && [llength [$old_net getBTerms]] == 0 &&
        [llength $drivers] == 1 && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $old_net
    }
}
puts "scan: $retied clock gates moved onto [$test_enable getName]"
