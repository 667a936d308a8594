source flow/settings.tcl
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist
set twin_of [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[dict exists $twin_of [$master getName]]} {
        set master [$db findMaster [dict get $twin_of [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $track_pitch_x) * $track_pitch_x}]
set core_height [expr {round($core_width / $aspect_ratio / 3.78) * 3.78}]
puts [format "floorplan: cells %.0f um2 (after scan), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# memories by query
set history_rams {}
set filter_ram ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] \
        $history_macro {
            if {![string match u_history.h* $name]} { error "history memory $name is outside u_history.h*" }
            lappend history_rams $inst
        } \
        $filter_macro {
            if {![string match u_loop.filter_state* $name]} { error "filter-state memory $name is outside u_loop.filter_state" }
            set filter_ram $inst
        }
}
if {[llength $history_rams] != 9 || $filter_ram eq ""} {
    error "expected nine history memories and one filter-state memory, found [llength $history_rams]"
}

# memory block in the north-east
# the east column stands clear of the core's east edge by at least the corridor, so that its channels
# can be left at both ends.
set ram_width [expr {double([[[lindex $history_rams 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $history_rams 0] getMaster] getHeight]) / $dbu}]
set filter_height [expr {double([[$filter_ram getMaster] getHeight]) / $dbu}]
set east_x [expr {$core_x1 - $east_gap_width - $ram_width}]
set west_x [expr {$east_x - $corridor_width - $ram_width}]
set block_bottom [expr {$core_y1 - $memory_block_height}]
set pair_height [expr {2 * $ram_height + $pair_channel}]
set back_gap [expr {($memory_block_height - 2 * $pair_height - $ram_height) / 2}]
if {$west_x - $core_x0 < $corridor_width} {
    error "the west column leaves [format %.1f [expr {$west_x - $core_x0}]] um to the core's west edge"
}

proc snap {value} {
    expr {round($value / 0.005) * 0.005}
}

proc find_memory {name} {
    foreach inst $::history_rams {
        if {[string map {\\ {}} [$inst getName]] eq "$name.u_sram.u_macro"} {
            return $inst
        }
    }
    error "no history memory $name"
}

# each column holds two banks, R0 above MX, pins meeting in the channel
set bank_slots {}
foreach {column_x first_bank} [list $west_x 0 $east_x 2] {
    for {set slot 0} {$slot < 2} {incr slot} {
        set pair_top [expr {$core_y1 - $slot * ($pair_height + $back_gap)}]
        lassign [lindex $memory_banks [expr {$first_bank + $slot}]] upper lower
        place_macro -macro_name [[find_memory $upper] getName] \
            -location [list [snap $column_x] [snap [expr {$pair_top - $ram_height}]]] -orientation R0 -exact
        place_macro -macro_name [[find_memory $lower] getName] \
            -location [list [snap $column_x] [snap [expr {$pair_top - $pair_height}]]] -orientation MX -exact
        lappend bank_slots [list $column_x [expr {$pair_top - $ram_height - $pair_channel}] [expr {$pair_top - $ram_height}]]
    }
}

# under the columns, facing south
set last_top [expr {$block_bottom + $ram_height}]
place_macro -macro_name [[find_memory [lindex $memory_banks 4 0]] getName] \
    -location [list [snap $east_x] [snap $block_bottom]] -orientation R0 -exact
place_macro -macro_name [$filter_ram getName] \
    -location [list [snap $west_x] [snap [expr {$last_top - $filter_height}]]] -orientation R0 -exact
foreach inst [concat $history_rams [list $filter_ram]] {
    $inst setPlacementStatus FIRM
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc add_blockage {block dbu x0 y0 x1 y1} {
    odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# the gaps between the backs of two memories have no pins to serve and can only be left through
# Metal5, so they are closed to cells.
foreach column_x [list $west_x $east_x] {
    set gap_top [expr {$core_y1 - $pair_height}]
    add_blockage $block $dbu $column_x [expr {$gap_top - $back_gap}] [expr {$column_x + $ram_width}] $gap_top
    set gap_top [expr {$core_y1 - 2 * $pair_height - $back_gap}]
    add_blockage $block $dbu $column_x [expr {$last_top}] [expr {$column_x + $ram_width}] $gap_top
}

# memory pin registers
# the placer draws the pin and read registers of the history memories out of their channels, towards
# the scorer, and their wires then run round the memory block. The registers of each bank, with the
# buffers and multiplexers at its memory pins, are held in its channel, and those of the lone bank in a
# band of the channel's depth under it.
set bank_boxes {}
foreach slot $bank_slots {
    lassign $slot column_x y0 y1
    lappend bank_boxes [list $column_x [expr {$y0 + $macro_halo}] [expr {$column_x + $ram_width}] [expr {$y1 - $macro_halo}]]
}
lappend bank_boxes [list $east_x [expr {$block_bottom - $pair_channel + $macro_halo}] \
    [expr {$east_x + $ram_width}] [expr {$block_bottom - $macro_halo}]]

set bank_of_memory [dict create]
set bank_groups {}
foreach bank_members $memory_banks box $bank_boxes {
    set bank [llength $bank_groups]
    set region [odb::dbRegion_create $block memory_bank_$bank]
    $region setRegionType SUGGESTED
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend bank_groups [odb::dbGroup_create $region memory_bank_$bank]
    foreach name $bank_members {
        dict set bank_of_memory [find_memory $name] $bank
    }
}

# the registers are found by their wiring, with the buffers and read multiplexers between them and the
# memory pins.
proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}
set bank_cells [dict create]
dict for {memory bank} $bank_of_memory {
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set frontier [list $net]
        for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
            set next {}
            foreach net $frontier {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {[$iterm isInputSignal]} {
                        if {![$other isOutputSignal]} continue
                        if {[is_register $inst]} {
                            dict set bank_cells $inst $bank
                        } elseif {[is_buffer $inst]} {
                            dict set bank_cells $inst $bank
                            lappend next [[$inst findITerm A] getNet]
                        }
                    } else {
                        if {![$other isInputSignal] || [[$inst getMaster] isBlock]} continue
                        dict set bank_cells $inst $bank
                        if {[is_register $inst]} continue
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
}

# registers that select among the read data, such as the bank's last-read member, join their
# multiplexers.
dict for {inst bank} $bank_cells {
    if {[is_register $inst] || [is_buffer $inst]} continue
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set path {}
        for {set level 0} {$level < 4} {incr level} {
            set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
            if {$driver eq "" || [dict exists $bank_cells $driver]} break
            lappend path $driver
            if {[is_register $driver]} {
                foreach cell $path {
                    dict set bank_cells $cell $bank
                }
                break
            }
            if {![is_buffer $driver]} break
            set net [[$driver findITerm A] getNet]
        }
    }
}

# clock gates whose registers all belong to one bank stand in that bank's channel too, so that the
# clock enters each channel on few nets.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set banks {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            set load_inst [$load getInst]
            lappend banks [expr {[dict exists $bank_cells $load_inst] ? [dict get $bank_cells $load_inst] : "none"}]
        }
    }
    set banks [lsort -unique $banks]
    if {[llength $banks] == 1 && $banks ne "none"} {
        dict set bank_cells $inst $banks
    }
}
dict for {inst bank} $bank_cells {
    [lindex $bank_groups $bank] addInst $inst
}
puts "floorplan: [dict size $bank_cells] registers, drivers and clock gates held in the bank channels"

# pins
set core_middle [expr {($core_x0 + $core_x1) / 2}]
# the clock pin stands two tracks clear of the free middle, which snapping to a track could enter
set clock_pin_x [expr {$core_middle - $clock_pin_offset - 2 * $track_pitch_x}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical \
    -location [list [expr {$clock_pin_x - $pin_spacing}] 0] -force_to_die_boundary

# probe placement for the pin plan
# the interfaces' pins stand beside the cells that serve them, so a placement without the pins finds
# those cells first. Its cells are unplaced again, and the next stage places them anew. The ports but
# the two placed ones are cut from their nets for it: left on, the unplaced pins drew the cells of
# their nets to the core's south end, and the stream's 66 output registers and its ready input's gates,
# which the stream group's anchor averages, lay between y = 22 and 49 um (anchor 33.92 um), while the
# stream's other cells lay about y = 444 um (runs/power.rst, Stream pins).
set cut_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core rst_core_n}} continue
    lappend cut_ports $bterm $net
    $bterm disconnect
}
global_placement -skip_io -density $place_density
foreach {bterm net} $cut_ports {
    $bterm connect $net
}
proc net_cells {names} {
    set cells {}
    foreach name $names {
        set net [[$::block findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            dict set cells [$iterm getInst] 1
        }
    }
    dict keys $cells
}
proc mean_y {cells} {
    set sum 0.0
    foreach inst $cells {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
    }
    expr {$sum / [llength $cells] / $::dbu}
}
proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

# east edge groups, south to north within each
# the AHB group has its clock and reset in the middle, between the read data and the rest, and is
# centred on the hclk sinks, so that the clock enters level with the middle of its tree.
set ahb_pins [concat [bus hrdata 32] hreadyout hresp hclk hresetn hsel [bus htrans 2] hwrite [bus hsize 3] hready \
    [bus haddr 16] [bus hwdata 32]]
set stream_pins [concat [bus meas_data 64] meas_valid meas_last meas_ready]
set event_pins {tic irq}
set east_groups [list \
    [list ahb $ahb_pins [mean_y [net_cells hclk]] [lsearch $ahb_pins hclk]] \
    [list stream $stream_pins [mean_y [net_cells $stream_pins]] [expr {[llength $stream_pins] / 2}]] \
    [list event $event_pins [mean_y [net_cells $event_pins]] 0]]

# groups in the order of their anchors, pushed apart where they overlap and held inside the edge's span
set east_pitch [expr {10 * $track_pitch_y}]
set group_gap [expr {4 * $east_pitch}]
set span_y0 [expr {ceil(($core_y0 + $east_pitch) / $track_pitch_y) * $track_pitch_y}]
set span_y1 [expr {floor(($block_bottom - $macro_halo - $east_pitch) / $track_pitch_y) * $track_pitch_y}]
set east_groups [lsort -real -index 2 $east_groups]
set starts {}
foreach group $east_groups {
    lassign $group name pins anchor centre
    lappend starts [expr {round(($anchor - $centre * $east_pitch) / $track_pitch_y) * $track_pitch_y}]
}
proc group_length {group} {
    expr {([llength [lindex $group 1]] - 1) * $::east_pitch}
}
set previous_end [expr {$span_y0 - $group_gap}]
for {set index 0} {$index < [llength $east_groups]} {incr index} {
    set start [expr {max([lindex $starts $index], $previous_end + $group_gap)}]
    lset starts $index $start
    set previous_end [expr {$start + [group_length [lindex $east_groups $index]]}]
}
set next_start [expr {$span_y1 + $group_gap}]
for {set index [expr {[llength $east_groups] - 1}]} {$index >= 0} {incr index -1} {
    set length [group_length [lindex $east_groups $index]]
    set start [expr {min([lindex $starts $index], $next_start - $group_gap - $length)}]
    lset starts $index $start
    set next_start $start
}
if {[lindex $starts 0] < $span_y0 - 0.001} {
    error "the east pins need more than the [format %.1f [expr {$span_y1 - $span_y0}]] um of the east edge"
}
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach group $east_groups start $starts {
    lassign $group name pins anchor centre
    set y $start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
        set y [expr {$y + $east_pitch}]
    }
    puts [format "floorplan: %s pins from y %.2f to %.2f um, anchor %.2f um" $name $start \
        [expr {$y - $east_pitch}] $anchor]
}

# north edge test group
# the chains are stitched by location over the whole core after the first placement, so their ends
# are spread across it. The group stands at the east end of the free span, nearest the middle.
set test_pins [concat test_mode scan_en [bus scan_in $scan_chains] [bus scan_out $scan_chains]]
set north_pitch [expr {9 * $track_pitch_x}]
set x [expr {floor(($west_x - $macro_halo - $north_pitch * [llength $test_pins]) / $track_pitch_x) * $track_pitch_x}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach pin $test_pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# west edge sample group, in bit order on the southern third
set sample_pins [concat [bus sample_data 16] sample_valid]
set_io_pin_constraint -pin_names $sample_pins -region left:$core_y0-[expr {$core_y0 + $core_height / 3}]
set_io_pin_constraint -group -order -pin_names $sample_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
