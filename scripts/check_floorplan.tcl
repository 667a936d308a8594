# reads CHECK_DATABASE, and applies CHECK_CHANGE to it first where that is set
set database $env(CHECK_DATABASE)
set env(BUILD_DIR) [file dirname $database]
source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {[info exists env(CHECK_CHANGE)]} {
    source $env(CHECK_CHANGE)
}

set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $inst
    }
}
# placement resizes and buffers, so the floorplan's own figure is held to the target
set floorplan_area [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$floorplan_area eq "NULL"} {
    fail "database has no cell area from the floorplan"
    set floorplan_area $cell_area
} else {
    set floorplan_area [$floorplan_area getValue]
}
set utilization [expr {($floorplan_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "core %.1f x %.1f um, utilization %.2f%%, aspect %.3f" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $utilization}] $aspect]
if {abs($utilization - $target_utilization) > 0.005} {
    fail [format "utilization %.2f%% is not %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {abs($aspect - $aspect_ratio) > 0.01 || $target_utilization != 0.52 || $aspect_ratio != 1.5} {
    fail "outline is not a 3:2 rectangle at 52%"
}

# memories
set history {}
set filter {}
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $history_macro { lappend history $inst } \
        $filter_macro { lappend filter $inst }
}
if {[llength $history] != 9 || [llength $filter] != 1} {
    fail "[llength $history] history and [llength $filter] filter-state memories"
}
set ram_width [um [[[lindex $history 0] getMaster] getWidth]]
set east_x [expr {$core_x1 - $east_gap_width - $ram_width}]
set west_x [expr {$east_x - $corridor_width - $ram_width}]
if {$east_gap_width < $corridor_width || $west_x - $core_x0 < $corridor_width} {
    fail [format "a channel end faces a gap under the corridor's %.0f um: %.1f um east, %.1f um west" \
        $corridor_width $east_gap_width [expr {$west_x - $core_x0}]]
}
set bank_index 0
foreach column [list $west_x $east_x] {
    set stack {}
    foreach inst [concat $history $filter] {
        if {abs([um [[$inst getBBox] xMin]] - $column) < 0.01} {
            lappend stack [list [um [[$inst getBBox] yMax]] [$inst getOrient] $inst]
        }
    }
    set stack [lsort -real -decreasing -index 0 $stack]
    set faces [lmap entry $stack {lindex $entry 1}]
    if {$faces ne {R0 MX R0 MX R0}} {
        fail "column at x [format %.2f $column] has orientations $faces, not R0 MX R0 MX R0"
    }
    if {[llength $stack] == 0} continue
    if {abs([lindex $stack 0 0] - $core_y1) > 0.01} {
        fail "column at x [format %.2f $column] does not start at the core's north edge"
    }
    set bottom [um [[[lindex $stack end 2] getBBox] yMin]]
    if {$core_y1 - $bottom > $memory_block_height + 0.01} {
        fail "column at x [format %.2f $column] reaches below the top $memory_block_height um"
    }
    for {set pair 0} {$pair < 2 && 2 * $pair + 1 < [llength $stack]} {incr pair} {
        set upper [lindex $stack [expr {2 * $pair}] 2]
        set lower [lindex $stack [expr {2 * $pair + 1}] 2]
        if {abs([um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]] - $pair_channel) > 0.01} {
            fail "channel of pair $pair at x [format %.2f $column] is not $pair_channel um"
        }
        set members [lmap inst [list $upper $lower] {string map {\\ {} .u_sram.u_macro {}} [$inst getName]}]
        if {[join $members] ne [join [lindex $memory_banks $bank_index]]} {
            fail "pair $pair at x [format %.2f $column] holds [join $members], not bank $bank_index"
        }
        incr bank_index
    }
}
set lone [lindex $memory_banks 4 0]
foreach inst $history {
    if {[string map {\\ {} .u_sram.u_macro {}} [$inst getName]] ne $lone} continue
    if {abs([um [[$inst getBBox] xMin]] - $east_x) > 0.01} {
        fail "$lone is not under the east column"
    }
}
if {[llength $filter] == 1 && abs([um [[[lindex $filter 0] getBBox] xMin]] - $west_x) > 0.01} {
    fail "filter-state memory is not under the west column"
}

# keep-outs
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $macro_halo * $dbu && [$box xMin] - $macro_halo * $dbu < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $macro_halo * $dbu && [$box yMin] - $macro_halo * $dbu < [$row_box yMax]} {
            fail "row [$row getName] reaches into the halo of [$inst getName]"
            break
        }
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100} { incr hard }
}
if {$hard < 4} {
    fail "$hard gap blockages, expected 4"
}

# bank cells in their channels
set banks 0
foreach group [$block getGroups] {
    if {![string match memory_bank_* [$group getName]]} continue
    incr banks
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set members [$group getInsts]
    set outside 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
    }
    puts "[$group getName]: [llength $members] cells, $outside outside the channel"
    if {[llength $members] == 0 || $outside > 0} {
        fail "[$group getName] has $outside of [llength $members] cells outside its channel"
    }
}
if {$banks != [llength $memory_banks]} {
    fail "$banks bank channels hold cells, expected [llength $memory_banks]"
}

# pins
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set previous -1
foreach name [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format "sample_data\[%d\]" $bit}] sample_valid] {
    lassign [pin_box $name] x0 y0 x1 y1
    if {$x0 > 0.01 || $y1 > $core_y0 + ($core_y1 - $core_y0) / 3} {
        fail "$name is not on the southern third of the west edge"
    }
    if {$y0 <= $previous} { fail "$name is out of bit order" }
    set previous $y0
}
foreach name {clk_core rst_core_n} {
    lassign [pin_box $name] x0 y0 x1 y1
    set offset [expr {$middle - ($x0 + $x1) / 2}]
    if {$y0 > 0.01 || $offset < $clock_pin_offset - 0.5 || $offset > $clock_pin_offset + 10} {
        fail "$name is not on the south edge 100 um west of the middle"
    }
}
set memory_bottom [expr {$core_y1 - $memory_block_height}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_box $name] x0 y0 x1 y1
    if {$y0 < 0.01 && abs(($x0 + $x1) / 2 - $middle) < $south_free_width / 2} {
        fail "$name lies in the free middle of the south edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { fail "$name has a pin on $layer" }
        }
    }
    if {[regexp {^(meas_|tic$|irq$|hclk$|hresetn$|h)} $name]} {
        if {$x1 < $die_x1 - 0.01 || $y1 > $memory_bottom} { fail "$name is not on the east edge south of the memories" }
    }
    if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
        if {$y1 < $die_y1 - 0.01 || $x1 > $west_x} { fail "$name is not on the north edge west of the memories" }
    }
}

# routing layers
if {$signal_layer_max ne "Metal5"} {
    fail "signals are allowed up to $signal_layer_max"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "supply net [$net getName] uses TopMetal2"
                break
            }
        }
    }
}

# scan chains
# the next register, lockup latch or scan output behind a net, through any buffers that repair put in
proc next_stage {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                return [list inst $inst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}
set plain [lmap inst $registers {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
if {[llength $plain] > 0} {
    fail "[llength $plain] registers without scan, such as [lindex $plain 0]"
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set domains 0
    set end ""
    while {1} {
        lassign [next_stage $net] kind inst
        if {$kind ne "inst"} {
            set end $inst
            break
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr length
            set last $inst
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            incr domains
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
    puts "chain $chain: $length registers, $domains lockup latches"
}
if {$chained != [llength $registers]} {
    fail "$chained of [llength $registers] registers are on a chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [tcl::mathfunc::max {*}$lengths] + 2} {
    fail "chain lengths $lengths are not balanced"
}

if {[llength $failures] > 0} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: passed"
