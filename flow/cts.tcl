source flow/settings.tcl
set start_stage place
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unit and channel gates beside the clock pin, so that they sit in the first levels of the tree
set unit_gate_pitch 8.0
set unit_gate_offset 10.0
set root_x [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin]
set core [$block getCoreArea]
set unit_gates {}
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    if {![string match u_cg_* [$inst getName]] && ![string match g_channel_gate* [$inst getName]]} continue
    lappend unit_gates $inst
    set x [expr {$root_x + round((($index % 8) - 4) * $unit_gate_pitch * $dbu)}]
    set y [expr {[$core yMin] + round(($unit_gate_offset + ($index / 8) * $unit_gate_pitch) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
puts "clock: $index unit and channel gates placed beside the clock pin"
detailed_placement

# memories off the clock
# the tree builder gives macros a tree of their own, which reached the memories about 1 ns ahead of
# their registers. Their clock pins are left out of the build, and each memory then gets a buffer of
# its own beside its clock pin, driven from the nearest leaf of its gate's tree. Fed from the parent
# of a leaf, beside it, a memory came 0.7 ns ahead of the bank registers, which sit behind gates of
# their own.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    lappend memory_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
}

# bank regions off
# the tree builder keeps its cells out of every region, and it put the leaves of the bank registers
# south of the memories, 230 um across a memory from their registers. The registers are placed by now,
# so the regions are dropped before the build and the leaves can stand in the channels.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# clock trees
# the kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger.
set clock_cluster_size 8
set clock_tree_options {}

# one buffer behind each synthesis clock gate
# the tree builder gave each synthesis gate of up to eight registers a tree of its own, a root buffer
# and two or three leaves: 3,498 buffers that took 8.9 mW of release 1.1's 69.2 mW of standard-cell
# power (runs/power.rst). Each such gate now drives one buffer at the middle of its registers, which
# drives them, and the tree is built to the gates. The tree builder adds a small tree behind the
# buffer only where the gate's registers lie far apart. Driven by the gate alone, its registers saw
# clock edges of up to 0.2 ns at the typical corner, where the tree gives them 0.065 ns.
set gate_buffer_cell sg13g2_buf_4
set gate_buffer_master [[ord::get_db] findMaster $gate_buffer_cell]
set gate_driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_buffer_reach 300.0
set gate_drivers 0
set leaf_clock_gates {}
set gate_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    if {[string match u_cg_* [$inst getName]] || [string match g_channel_gate* [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] > $clock_cluster_size} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set index [llength $gate_buffers]
    set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_$index]
    set buffer_net [odb::dbNet_create $block clknet_gate_$index]
    $buffer_net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $buffer_net
    set buffer_x [expr {$sum_x / [llength $sinks]}]
    set buffer_y [expr {$sum_y / [llength $sinks]}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    lappend leaf_clock_gates [$inst getName]
    lappend gate_buffers [$buffer getName]

    # a gate that the placer left far from its registers gets a second buffer beside it, since the
    # gate's own drive gave edges of 1.0 ns over a millimetre, beyond the 0.75 ns limit
    lassign [$inst getLocation] gate_x gate_y
    set reach [expr {double(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / $dbu}]
    if {$reach > $gate_buffer_reach} {
        set index [llength $gate_buffers]
        set driver [odb::dbInst_create $block $gate_driver_master clkbuf_gate_$index]
        set driver_net [odb::dbNet_create $block clknet_gate_$index]
        $driver_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $driver_net
        [$driver findITerm A] connect $gated_net
        [$driver findITerm X] connect $driver_net
        $driver setLocation $gate_x $gate_y
        $driver setPlacementStatus PLACED
        lappend gate_buffers [$driver getName]
        incr gate_drivers
    }
}
puts "clock: $gate_drivers gates farther than $gate_buffer_reach um from their registers drive a second buffer"
global_connect
detailed_placement
set_dont_touch [get_cells $gate_buffers]
puts "clock: [llength $leaf_clock_gates] synthesis clock gates drive a buffer each"

# the tree's own buffers no larger than sg13g2_buf_8 but at the root
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter 100 {*}$clock_tree_options

# depth of the unit and channel gates below the clock port
foreach inst $unit_gates {
    set iterm [$inst findITerm CLK]
    set depth 0
    while {[llength [[$iterm getNet] getBTerms]] == 0} {
        set driver [lindex [lmap candidate [[$iterm getNet] getITerms] {
            expr {[$candidate isOutputSignal] ? $candidate : [continue]} }] 0]
        set iterm [[$driver getInst] findITerm A]
        incr depth
    }
    puts "clock: [$inst getName] $depth buffers below clk_core"
}

# memory buffers
# each memory is fed from the leaf of its gate's tree whose registers, one buffer earlier, come nearest
# the middle of the clk_core register latencies, so that the memories fall inside their spread.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
    lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set target [expr {([lindex $latencies 0] + [lindex $latencies end]) / 2}]
set buffer_stage 0.15
puts [format "clock: clk_core registers from %.3f to %.3f ns, memories aimed at %.3f ns" \
    [lindex $latencies 0] [lindex $latencies end] $target]

set memory_buffer_offset 8.0
foreach {inst gated_net} $memory_clocks {
    set clock_pin [$inst findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost 0
    set frontier [list $gated_net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
                set buffer [$iterm getInst]
                set output [[$buffer findITerm X] getNet]
                lappend next $output
                set leaf 1
                set loads 0
                set latency 0.0
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
                        set leaf 0
                        continue
                    }
                    set pin [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
                    set latency [expr {max($latency, [get_property $pin arrival_max_rise])}]
                }
                if {!$leaf || $loads >= $clock_cluster_size} continue
                lassign [$buffer getLocation] x y
                set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
                # a nanosecond away from the aim weighs as much as a millimetre of wire
                set cost [expr {abs($latency + $buffer_stage - $target) + $distance / 1000.0}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $buffer
                    set best_cost $cost
                    set best_distance $distance
                    set best_latency $latency
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} {
        error "no leaf of [$gated_net getName] free for [$inst getName]"
    }
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$name]
    set memory_net [odb::dbNet_create $block clknet_memory_$name]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm X] getNet]
    [$buffer findITerm X] connect $memory_net
    $clock_pin connect $memory_net
    set macro_box [$inst getBBox]
    set side [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
    $buffer setLocation $pin_x [expr {$pin_y + $side * round($memory_buffer_offset * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s fed from the leaf %s, %.0f um away, whose registers see %.3f ns" \
        [$inst getName] [[[$best findITerm X] getNet] getName] $best_distance $best_latency]
}
global_connect
detailed_placement

# port budgets follow the built tree
set clock_tree_built 1
read_sdc $sdc_file

# tree as built
estimate_parasitics -placement
report_clock_latency -clock clk_core -corner slow -digits 3
report_clock_latency -clock clk_core -corner fast -digits 3
report_clock_latency -clock hclk -corner slow -digits 3

# setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing after the tree
estimate_parasitics -placement
report_clock_latency -clock clk_core -corner slow -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v
