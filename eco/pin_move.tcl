source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/route.odb
set clock_tree_built 1
read_sdc constraints/pordenone_bb_eco.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set sample_pins {}
foreach port [get_ports {sample_data[*]}] {
    lappend sample_pins [get_full_name $port]
}
set sample_pins [lsort -dictionary $sample_pins]
lappend sample_pins sample_valid
set sample_nets {}
foreach pin $sample_pins {
    lappend sample_nets [[$block findBTerm $pin] getNet]
}
set stream_ports [get_ports {meas_data[*] meas_valid meas_last}]

proc report_ports {title} {
    puts "$title"
    foreach {path corner} {max slow min fast} {
        report_checks -from [get_ports $::sample_pins] -path_delay $path -corner $corner -format end \
            -group_path_count 3
        report_checks -to $::stream_ports -path_delay $path -corner $corner -format end -group_path_count 3
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# timing of the base layout on the new budgets
read_spef $build_dir/route.spef
report_ports "base layout, revision budgets"

# base cells and clock tree
# fill is compared apart: it is taken out for the edit and put back where it still fits.
proc cell_table {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc unchanged {inst cells} {
    set name [$inst getName]
    return [expr {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]}]
}

proc clock_table {block} {
    set clock {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation]]
        }
        dict set clock [$net getName] [lsort $pins]
    }
    return $clock
}

set base_cells [cell_table $block]
set base_clock [clock_table $block]
puts "base: [dict size $base_cells] cells, [dict size $base_clock] clock nets"

set base_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend base_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

global_route -start_incremental

# pins to the middle of the south edge
# the pins spread over the whole free window in bit order from the west, sample_valid last, on a pitch
# of whole tracks.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_pitch [expr {floor($south_free_width / [llength $sample_pins] / $track_pitch_x) * $track_pitch_x}]
set first_x [expr {$die_middle - ([llength $sample_pins] - 1) * $pin_pitch / 2.0}]
set index 0
foreach pin $sample_pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [expr {$first_x + $index * $pin_pitch}] 0] \
        -force_to_die_boundary
    incr index
}

# the antenna diodes of the west routes would pull every net back there, so they go and the new
# routes get their own.
set removed_diodes 0
foreach net $sample_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            odb::dbInst_destroy $inst
            incr removed_diodes
        }
    }
}
puts "removed $removed_diodes antenna diodes of the west routes"

# a buffer at each pin
# the top sees one buffer input, and the buffer drives the long wire to the port buffer.
set core [$block getCoreArea]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [$core yMin]} {
        set bottom_row $row
        break
    }
}
set row_x [lindex [$bottom_row getOrigin] 0]
set site_width [[$bottom_row getSite] getWidth]
set pin_buffer_master [[$block getDb] findMaster sg13g2_buf_4]
set buffer_width [$pin_buffer_master getWidth]
set buffered_nets {}
set index 0
foreach pin $sample_pins net $sample_nets {
    set buffered [odb::dbNet_create $block sample_pin_buffered_$index]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block $pin_buffer_master sample_pin_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered

    set box [[$block findBTerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set x [expr {$row_x + round(($pin_x - $buffer_width / 2.0 - $row_x) / $site_width) * $site_width}]
    $buffer setOrient [$bottom_row getOrient]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    lappend buffered_nets $buffered
    incr index
}

# repair on the sample nets alone
# every other cell and net is held, so the repairs can only buffer and resize the sample nets and
# their first loads.
set free_cells {}
foreach net [concat $sample_nets $buffered_nets] {
    foreach iterm [$net getITerms] {
        lappend free_cells [[$iterm getInst] getName]
    }
}
set held_cells [get_cells *]
set held_nets [get_nets *]
set_dont_touch $held_cells
set_dont_touch $held_nets
unset_dont_touch [get_cells $free_cells]
foreach net [concat $sample_nets $buffered_nets] {
    unset_dont_touch [get_nets [$net getName]]
}

estimate_parasitics -placement
report_ports "pins moved, placement estimate"
repair_design

# the timing repair resizes port buffers even where no path is under the margin, so it runs only
# when a sample path is.
set sample_path [find_timing_paths -from [get_ports $sample_pins] -path_delay max]
set sample_slack [get_property $sample_path slack]
puts [format "sample inputs: worst setup slack %.3f ns" $sample_slack]
if {$sample_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

unset_dont_touch $held_cells
unset_dont_touch $held_nets

# legalize new and resized cells, every other cell locked
set placement_status {}
foreach inst [$block getInsts] {
    if {[unchanged $inst $base_cells]} {
        dict set placement_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $placement_status {
    [$block findInst $name] setPlacementStatus $status
}

set buffer_offset 0.0
foreach pin $sample_pins net $sample_nets {
    set pin_box [[$block findBTerm $pin] getBBox]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set offset [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0 / $dbu}]
        set buffer_offset [expr {max($buffer_offset, $offset)}]
    }
}
puts [format "sample pin buffers: at most %.2f um from their pins" $buffer_offset]

# nets to route again
set rerouted {}
foreach inst [$block getInsts] {
    if {[unchanged $inst $base_cells]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [concat $sample_nets $buffered_nets] {
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental

estimate_parasitics -global_routing
report_ports "pins moved, global route"

# base fill where it still fits
set changed_boxes {}
foreach inst [$block getInsts] {
    if {[unchanged $inst $base_cells]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $base_fill {
    lassign $fill name master x y orient
    if {[dict exists $changed_boxes $y]} {
        set width [[[$block getDb] findMaster $master] getWidth]
        set overlap 0
        foreach span [dict get $changed_boxes $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            continue
        }
    }
    set inst [odb::dbInst_create $block [[$block getDb] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "fill restored: $restored of [llength $base_fill]"
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect

# detailed route
set drc_report $eco_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $eco_dir/eco_antenna.rpt
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
}
puts "detailed route: $violations violations"

# the router's antenna cure moves its diode fill, which can leave gaps in the rows
filler_placement -prefix ECO_ROUTE_FILL_ $fill_masters
global_connect
check_placement -verbose

# timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef
report_ports "revision layout, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# frozen clock tree
set eco_clock [clock_table $block]
set clock_changes 0
dict for {name pins} $base_clock {
    if {![dict exists $eco_clock $name] || [dict get $eco_clock $name] ne $pins} {
        puts "clock net changed: $name"
        incr clock_changes
    }
}
dict for {name pins} $eco_clock {
    if {![dict exists $base_clock $name]} {
        puts "clock net added: $name"
        incr clock_changes
    }
}
puts "clock tree: $clock_changes nets changed"

# cell changes
set eco_cells [cell_table $block]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name cell} $eco_cells {
    if {![dict exists $base_cells $name]} {
        lappend added "$name [lindex $cell 0]"
        continue
    }
    set base_cell [dict get $base_cells $name]
    if {[lindex $cell 0] ne [lindex $base_cell 0]} {
        lappend resized "$name [lindex $base_cell 0] -> [lindex $cell 0]"
    }
    if {[lrange $cell 1 end] ne [lrange $base_cell 1 end]} {
        lappend moved "$name [lrange $base_cell 1 2] -> [lrange $cell 1 2]"
    }
}
dict for {name cell} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed "$name [lindex $cell 0]"
    }
}
foreach {title list} [list added $added resized $resized moved $moved removed $removed] {
    puts "cells $title: [llength $list]"
    foreach line $list {
        puts "  $line"
    }
}
set changed_cells [expr {[llength $added] + [llength $resized] + [llength $moved]}]
puts "cells added, resized or moved: $changed_cells"

set faults {}
if {$violations > 0} {
    lappend faults "detailed route left $violations violations"
}
if {$clock_changes > 0} {
    lappend faults "the clock tree changed on $clock_changes nets"
}
if {$changed_cells > 400} {
    lappend faults "$changed_cells cells added, resized or moved, over 400"
}
if {[llength $faults] > 0} {
    write_db $eco_dir/eco_failed.odb
    write_def $eco_dir/eco_failed.def
    error [join $faults "; "]
}
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $fill_masters $eco_dir/eco.v
