# reads CHECK_DATABASE, and applies CHECK_CHANGE to it first where that is set. CHECK_REVISION=eco holds
# the pins to the ECO revision, against those of CHECK_BASE_DATABASE.
set database $env(CHECK_DATABASE)
set env(BUILD_DIR) [file dirname $database]
source flow/settings.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# every pin shape, by port
proc pin_shapes {block} {
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

set revision [expr {[info exists env(CHECK_REVISION)] ? $env(CHECK_REVISION) : "base"}]
if {$revision ni {base eco}} {
    puts "FAIL revision $revision is neither base nor eco"
    exit 1
}

# base pins
# one session holds one design, so the base database is read and cleared before the checked one
set base_pins {}
if {$revision eq "eco"} {
    if {![info exists env(CHECK_BASE_DATABASE)] || ![file exists $env(CHECK_BASE_DATABASE)]} {
        fail "the ECO revision is checked against the base database, and CHECK_BASE_DATABASE names none"
    } else {
        read_db $env(CHECK_BASE_DATABASE)
        set base_pins [pin_shapes [ord::get_db_block]]
        ord::clear
    }
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {[info exists env(CHECK_CHANGE)]} {
    source $env(CHECK_CHANGE)
}

# stage of the database
set clock_nets 0
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
puts "$database, revision $revision: $clock_nets clock tree nets, $routed_nets of $signal_nets signal nets routed"

set dbu [$block getDbUnitsPerMicron]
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
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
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
set placed [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "cells now %.0f um2 against %.0f um2 at the floorplan, %.2f%% of the core with the macros" \
    $cell_area $floorplan_area [expr {100 * $placed}]]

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
# the clock tree step drops the bank regions, so they are checked on a database before it alone
set regions_dropped [expr {[llength [$block getGroups]] == 0 && $clock_nets > 0}]
if {$regions_dropped} {
    puts "bank channels: not checked, because the bank regions are dropped before the clock tree is built"
}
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
if {$banks != [llength $memory_banks] && !$regions_dropped} {
    fail "$banks bank channels hold cells, expected [llength $memory_banks]"
}

# pins
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        return {0 0 0 0}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set sample_pins [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {format "sample_data\[%d\]" $bit}] sample_valid]
set previous -1
set first ""
foreach name $sample_pins {
    lassign [pin_box $name] x0 y0 x1 y1
    if {$revision eq "base"} {
        if {$x0 > 0.01 || $y1 > $core_y0 + ($core_y1 - $core_y0) / 3} {
            fail "$name is not on the southern third of the west edge"
        }
        set position $y0
    } else {
        if {$y0 > 0.01} {
            fail "$name is not on the south edge"
        }
        if {$x0 < $middle - $south_free_width / 2 - 0.01 || $x1 > $middle + $south_free_width / 2 + 0.01} {
            fail [format "%s at x %.2f um is outside the middle %.0f um of the south edge" $name $x0 $south_free_width]
        }
        set position $x0
    }
    if {$position <= $previous} { fail "$name is out of bit order" }
    set previous $position
    if {$first eq ""} { set first $position }
}
if {$revision eq "base"} {
    puts [format "sample pins: west edge, y %.2f to %.2f um" $first $previous]
} else {
    puts [format "sample pins: south edge, x %.2f to %.2f um, middle %.0f um from %.2f to %.2f um" $first $previous \
        $south_free_width [expr {$middle - $south_free_width / 2}] [expr {$middle + $south_free_width / 2}]]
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
    set moved [expr {$revision eq "eco" && $name in $sample_pins}]
    if {$y0 < 0.01 && abs(($x0 + $x1) / 2 - $middle) < $south_free_width / 2 && !$moved} {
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

# pin order by interface
# each interface is one run of pins on its edge, with nothing of another interface inside it, and each
# bus in it runs in bit order on consecutive pins.
set edge_pins {south {} east {} north {} west {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_box $name] x0 y0 x1 y1
    if {$y0 < 0.01} {
        dict lappend edge_pins south [list $name $x0]
    } elseif {$x1 > $die_x1 - 0.01} {
        dict lappend edge_pins east [list $name $y0]
    } elseif {$y1 > $die_y1 - 0.01} {
        dict lappend edge_pins north [list $name $x0]
    } elseif {$x0 < 0.01} {
        dict lappend edge_pins west [list $name $y0]
    } else {
        fail "$name is on no edge"
    }
}
set pin_index {}
dict for {edge pins} $edge_pins {
    set index 0
    foreach entry [lsort -real -index 1 $pins] {
        dict set pin_index [lindex $entry 0] [list $edge $index]
        incr index
    }
}
proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}
set interfaces [list \
    sample [expr {$revision eq "base" ? "west" : "south"}] [list [concat [bus sample_data 16] sample_valid]] \
    ahb east [list hclk hresetn hsel hwrite hready hreadyout hresp [bus htrans 2] [bus hsize 3] [bus haddr 16] \
        [bus hwdata 32] [bus hrdata 32]] \
    stream east [list meas_valid meas_last meas_ready [bus meas_data 64]] \
    event east [list tic irq] \
    test north [list test_mode scan_en [bus scan_in $scan_chains] [bus scan_out $scan_chains]]]
foreach {interface edge members} $interfaces {
    set indexes {}
    foreach member $members {
        set bits {}
        foreach name $member {
            if {![dict exists $pin_index $name]} {
                fail "$name of the $interface interface has no pin"
                continue
            }
            lassign [dict get $pin_index $name] pin_edge index
            if {$pin_edge ne $edge} {
                fail "$name of the $interface interface is on the $pin_edge edge, not the $edge edge"
            }
            lappend bits $index
            lappend indexes $index
        }
        if {[llength $member] > 1 && [llength $bits] == [llength $member]} {
            for {set bit 1} {$bit < [llength $bits]} {incr bit} {
                if {[lindex $bits $bit] != [lindex $bits $bit-1] + 1} {
                    fail "[lindex $member $bit] is out of bit order on the $edge edge"
                    break
                }
            }
        }
    }
    set indexes [lsort -integer $indexes]
    if {[llength $indexes] > 0 && [lindex $indexes end] - [lindex $indexes 0] + 1 != [llength $indexes]} {
        fail "the $interface pins are not contiguous on the $edge edge"
    }
    puts "pin order: $interface, [llength $indexes] pins on the $edge edge"
}

# the ECO revision moves the sample pins alone
if {$revision eq "eco" && [dict size $base_pins] > 0} {
    set pins [pin_shapes $block]
    set kept 0
    dict for {name shapes} $base_pins {
        if {$name in $sample_pins} continue
        if {![dict exists $pins $name]} {
            fail "$name of the base revision is missing"
        } elseif {[dict get $pins $name] ne $shapes} {
            fail "$name is not where the base revision has it"
        } else {
            incr kept
        }
    }
    dict for {name shapes} $pins {
        if {![dict exists $base_pins $name]} { fail "$name is not in the base revision" }
    }
    puts "other pins: $kept of [expr {[dict size $base_pins] - [llength $sample_pins]}] where the base has them"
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

# signal wires exist only after routing, and before it the layer setting above is what holds them
if {$routed_nets == 0} {
    puts "signal wires: not checked, because the database is not routed yet"
} else {
    set tech [$block getTech]
    set lowest [[$tech findLayer $signal_layer_min] getRoutingLevel]
    set highest [[$tech findLayer $signal_layer_max] getRoutingLevel]
    set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
        $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA $odb::dbWireDecoder_RECT]
    set decoder [odb::dbWireDecoder]
    set used {}
    set strays 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $decoder begin $wire
        set stray ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni $wire_ops} continue
            set layer [$decoder getLayer]
            dict set used [$layer getRoutingLevel] [$layer getName]
            if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
                set stray [$layer getName]
            }
        }
        if {$stray ne ""} {
            incr strays
            if {$strays <= 5} { fail "signal net [$net getName] is routed on $stray" }
        }
    }
    if {$strays > 5} {
        fail "$strays signal nets are routed outside $signal_layer_min to $signal_layer_max"
    }
    puts "signal wires: $routed_nets nets on [join [dict values [lsort -integer -stride 2 -index 0 $used]] {, }]"
}

# scan chains
# the next register, lockup latch or scan output behind a net, through the buffers, delay cells and
# inverter pairs that repair put in, with the number of inversions on the way
proc next_stage {net} {
    set queue [list $net 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                return [list inst $inst $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            switch -regexp [[$inst getMaster] getName] {
                {^sg13g2_(buf|dlygate)} { lappend queue [[$inst getFirstOutput] getNet] $inversions }
                {^sg13g2_inv_} { lappend queue [[$inst getFirstOutput] getNet] [expr {$inversions + 1}] }
            }
        }
    }
    return {}
}

# clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set plain [lmap inst $registers {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
if {[llength $plain] > 0} {
    fail "[llength $plain] registers without scan, such as [lindex $plain 0]"
}

set domain_of [dict create]
set unclocked {}
foreach inst $registers {
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain ni {clk_core hclk}} {
        lappend unclocked [$inst getName]
        set domain ""
    }
    dict set domain_of $inst $domain
}
set core_count [llength [lmap {inst domain} $domain_of {expr {$domain eq "clk_core" ? 1 : [continue]}}]]
set bus_count [llength [lmap {inst domain} $domain_of {expr {$domain eq "hclk" ? 1 : [continue]}}]]
puts "clock domains: clk_core $core_count registers, hclk $bus_count, not found [llength $unclocked]"
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] registers trace back to neither clk_core nor hclk, such as [lindex $unclocked 0]"
}

# shift mode has no hold check from hclk into clk_core registers, so no chain may pass that way. A
# change from clk_core to hclk goes through a lockup latch on the launching clock.
set lengths {}
set chained 0
set total_changes {clk_core 0 hclk 0}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set latches 0
    set latch_domain ""
    set changes {clk_core 0 hclk 0}
    set visited [dict create]
    set end ""
    while {1} {
        lassign [next_stage $net] kind inst inversions
        if {$kind eq ""} break
        if {$inversions % 2} {
            fail "chain $chain inverts its data on the way to [expr {$kind eq "port" ? $inst : [$inst getName]}]"
        }
        if {$kind ne "inst"} {
            set end $inst
            break
        }
        if {[dict exists $visited $inst]} {
            fail "chain $chain runs in a loop at [$inst getName]"
            break
        }
        dict set visited $inst 1
        set previous_domain [expr {$last eq "" ? "" : [dict get $domain_of $last]}]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set domain [dict get $domain_of $inst]
            if {$previous_domain ne "" && $domain ne "" && $domain ne $previous_domain} {
                dict incr changes $previous_domain
                if {$domain eq "clk_core"} {
                    fail "chain $chain passes from hclk register [$last getName] into clk_core register [$inst getName]"
                } elseif {$latch_domain ne $previous_domain} {
                    fail "chain $chain passes from clk_core into hclk at [$inst getName] without a lockup latch"
                }
            }
            set latch_domain ""
            incr length
            set last $inst
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            incr latches
            set latch_domain [clock_domain [$inst findITerm GATE_N]]
            if {$latch_domain ne $previous_domain} {
                fail "lockup latch [$inst getName] runs on '$latch_domain', its launching register on '$previous_domain'"
            }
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
    dict for {from count} $changes {
        dict incr total_changes $from $count
    }
    puts "chain $chain: $length registers, $latches lockup latches, clk_core to hclk [dict get $changes clk_core],\
        hclk to clk_core [dict get $changes hclk]"
}
puts "domain changes: clk_core to hclk [dict get $total_changes clk_core],\
    hclk to clk_core [dict get $total_changes hclk]"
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
