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
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master_name]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
