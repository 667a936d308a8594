set database $env(CHECK_DATABASE)
set result_file $env(CHECK_RESULT)
set env(BUILD_DIR) [file dirname $database]
source flow/settings.tcl
set_thread_count 1

set failures {}
set figures {}

proc area_um2 {block inst} {
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        set used [expr {$used + [area_um2 $block $inst]}]
    }
    expr {$used / $core_area}
}

read_db $database
set block [ord::get_db_block]
if {[info exists env(CHECK_CHANGE)]} {
    source $env(CHECK_CHANGE)
}
set stage [file rootname [file tail $database]]
set utilization [utilization $block]
lappend figures [format "%s utilization %.2f%%" $stage [expr {100 * $utilization}]]

# the outline is sized for 52% with the cells after scan replacement and the macros
if {$stage eq "floorplan" && abs($utilization - 0.52) > 0.005} {
    lappend failures [format "starting utilization %.2f%%, not 52%%" [expr {100 * $utilization}]]
}

# clock gating: only the register file and the reset synchronizer of clk_core run on the free clock
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
    set source unknown
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set source gated
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set input [$inst findITerm A]
            set source [expr {[$input getNet] eq "NULL" ? "open" : [clock_source [$input getNet]]}]
        }
    }
    set clock_source_of($net) $source
    return $source
}

set free_clock_allowed {u_regs.* u_core_reset.* scan_lockup_*}
set gated 0
set free_allowed 0
set free_other {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm GATE_N] }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        lappend free_other [$inst getName]
        continue
    }
    switch [clock_source [$clock_pin getNet]] {
        gated { incr gated }
        hclk { }
        clk_core {
            set name [$inst getName]
            set allowed 0
            foreach pattern $free_clock_allowed {
                if {[string match $pattern $name]} { set allowed 1 }
            }
            if {$allowed} { incr free_allowed } else { lappend free_other $name }
        }
        default { lappend free_other [$inst getName] }
    }
}
lappend figures "$gated clk_core registers gated, $free_allowed on the free clock in the register file"
if {[llength $free_other] > 0} {
    lappend failures "[llength $free_other] clk_core registers outside the register file are not gated, such as [lindex $free_other 0]"
}
if {$gated == 0} {
    lappend failures "no gated register"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line "$verdict $stage: [join [concat $failures $figures] {, }]"
set channel [open $result_file w]
puts $channel $line
close $channel
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
