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
# their registers. Their clock pins are left out of the build, and each memory then gets a leaf buffer
# of its own beside its clock pin, driven from the parent of the nearest leaf of its gate's tree.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    lappend memory_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
}

# clock trees
# the kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger.
set clock_cluster_size 8
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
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

# memory leaf buffers
set memory_buffer_offset 8.0
foreach {inst gated_net} $memory_clocks {
    set clock_pin [$inst findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    set frontier [list $gated_net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set loads 0
            set buffers {}
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                incr loads
                if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffers [$iterm getInst]
                }
            }
            foreach buffer $buffers {
                set output [[$buffer findITerm X] getNet]
                lappend next $output
                set leaf 1
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                        set leaf 0
                    }
                }
                if {!$leaf || $loads >= $clock_cluster_size || $driver eq ""} continue
                lassign [$driver getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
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
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $memory_net
    $clock_pin connect $memory_net
    set macro_box [$inst getBBox]
    set side [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
    $buffer setLocation $pin_x [expr {$pin_y + $side * round($memory_buffer_offset * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on a leaf buffer beside its pin, fed from %s, whose driver is %.0f um away" \
        [$inst getName] [[[$best findITerm A] getNet] getName] [expr {double($best_distance) / $dbu}]]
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
