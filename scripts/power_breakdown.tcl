# Power of a sign-off run by unit and by cell class, on the run's own layout, parasitics and workload
# activity (its power check's inputs), at the typical corner.
# usage: POWER_RUN=build/signoff/pordenone_bb POWER_OUT=DIR openroad -exit scripts/power_breakdown.tcl
# Writes DIR/classes.tsv (unit, class, count, internal, switching, leakage and total in mW; registers
# in two rows, their clock pins' internal power and the rest) and DIR/registers.tsv
# (register groups: count, mW, the clock pin's part, the share of cycles clocked and output toggles
# per cycle), and prints the totals, which must
# equal the run's power_mw within rounding.
set run $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set ::env(BUILD_DIR) $out_dir
source flow/settings.tcl

# the flow platform's Liberty, which sign-off reads
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach lib [list $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $lib_dir/${history_macro}_typ_1p20V_25C.lib \
    $lib_dir/${filter_macro}_typ_1p20V_25C.lib] {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef [lindex [glob $run/parasitics/typ*.spef] 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set block [ord::get_db_block]
set clock_activity [lindex $::so::activity(clk_core) 0]

# the clock network: every cell reached from the clock ports through buffers, inverters and gates, with
# the buffers behind synthesis clock gates (clockgate*) told apart. Each clock cell is given the unit of
# the registers that it clocks: that of the unit or channel gate above it, or else of the first
# register found below it; the rest of the tree counts as the clock root.
set clock_cells [dict create]
set clock_units [dict create]
proc first_register_unit {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} { return [unit_of [$inst getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set unit [first_register_unit [$output getNet]]
                if {$unit ne ""} { return $unit }
            }
        }
    }
    return ""
}
proc walk_clock {net behind unit} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            dict set ::clock_cells [$inst getName] $behind
            dict set ::clock_units [$inst getName] $unit
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk_clock [$output getNet] $behind $unit }
            }
        } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            set gate_unit [expr {$unit ne "clock root" ? $unit : [first_register_unit $gated]}]
            if {$gate_unit eq ""} { set gate_unit "clock root" }
            dict set ::clock_cells [$inst getName] gate
            dict set ::clock_units [$inst getName] $gate_unit
            set next [expr {[string match clockgate* [$inst getName]] ? "synthesis gate" : $behind}]
            walk_clock $gated $next $gate_unit
        }
    }
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_channel)\[\d+\]} $name -> unit]} { return channels }
    if {[regexp {^g_channel_gate} $name]} { return channels }
    if {[regexp {^u_cg_([a-z]+)} $name -> unit]} { return u_$unit }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    # the flat netlist's logic cells carry no unit in their names
    return "unnamed logic"
}

# hclk clocks the AHB slave alone
foreach {port unit} {clk_core "clock root" hclk u_ahb} {
    walk_clock [[$block findBTerm $port] getNet] tree $unit
}

proc class_of {name master} {
    set bare [string map {\\ {}} $name]
    if {[dict exists $::clock_cells $name]} {
        if {[dict get $::clock_cells $name] eq "gate"} {
            if {[regexp {^(u_cg_|g_channel_gate)} $bare]} { return "unit and channel clock gates" }
            return "fine clock gates"
        }
        if {[string match clkbuf_memory_* $bare]} { return "memory clock buffers" }
        if {[dict get $::clock_cells $name] eq "synthesis gate"} { return "clock buffers behind synthesis gates" }
        return "clock tree buffers"
    }
    if {[string match RM_IHPSG13_* $master]} { return memories }
    if {[regexp {^sg13g2_s?dfrbp} $master]} { return registers }
    if {[string match sg13g2_dllrq* $master]} { return "lockup latches" }
    if {[string match sg13g2_dlygate* $master] || [string match hold* $bare]} { return "hold buffers" }
    if {[regexp {^(input|output)\d+} $bare]} { return "port buffers" }
    if {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|remap|gate_clone|clone)} $bare]} {
        return "repair buffers and copies"
    }
    if {[regexp {^(FILLER|TAP|ANTENNA|PHY)} $bare] || [regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        return "fill, taps and diodes"
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} { return "other buffers and inverters" }
    return "other logic"
}

set totals [dict create]
set registers [dict create]
set register_insts {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set class [class_of $name $master]
    set unit [expr {[dict exists $clock_units $name] ? [dict get $clock_units $name] : [unit_of $name]}]
    set key [list $unit $class]
    if {![dict exists $totals $key]} { dict set totals $key {0 0.0 0.0 0.0} }
    lassign [dict get $totals $key] count sum_internal sum_switching sum_leakage
    dict set totals $key [list [expr {$count + 1}] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
    if {$class eq "registers"} {
        lappend register_insts $inst
        # a register group is its name without bit indexes
        set bare [string map {\\ {}} $name]
        regsub {\$.*$} $bare {} group
        regsub -all {\[\d+\]} $group {[*]} group
        set rates {}
        foreach pin {CLK Q} {
            set key_name "$bare.$pin"
            lappend rates [expr {[info exists ::so::activity($key_name)] ? [lindex $::so::activity($key_name) 0] / $clock_activity : 0.0}]
        }
        if {![dict exists $registers $group]} { dict set registers $group {0 0.0 0.0 0.0 0.0} }
        lassign [dict get $registers $group] count power clock_rate output_rate clock_power
        dict set registers $group [list [expr {$count + 1}] [expr {$power + $total}] \
            [expr {$clock_rate + [lindex $rates 0]}] [expr {$output_rate + [lindex $rates 1]}] $clock_power]
    }
}

# the registers' clock share: their power again with only the clock pin switching
# (the activity is set on all pins before any power is read, since each read after a change
# propagates the activity anew)
foreach inst $register_insts {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            sta::set_power_pin_activity $pin 0.0 0.5
        }
    }
}
set register_clock_total 0.0
set clock_by_unit [dict create]
foreach inst $register_insts {
    set bare [string map {\\ {}} [get_full_name $inst]]
    regsub {\$.*$} $bare {} group
    regsub -all {\[\d+\]} $group {[*]} group
    lassign [sta::instance_power $inst [sta::cmd_scene]] clock_internal - - clock_only
    set register_clock_total [expr {$register_clock_total + $clock_only}]
    dict set clock_by_unit [unit_of [get_full_name $inst]] [expr {$clock_internal + \
        ([dict exists $clock_by_unit [unit_of [get_full_name $inst]]] ? [dict get $clock_by_unit [unit_of [get_full_name $inst]]] : 0.0)}]
    lassign [dict get $registers $group] count power clock_rate output_rate clock_power
    dict set registers $group [list $count $power $clock_rate $output_rate [expr {$clock_power + $clock_only}]]
}

set channel [open $out_dir/classes.tsv w]
puts $channel "unit\tclass\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set grand 0.0
# the registers in two rows: the internal power of their clock pins alone, and the rest
proc class_row {channel unit class count internal switching leakage} {
    puts $channel [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $unit $class $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * ($internal + $switching + $leakage)}]]
}
dict for {key value} $totals {
    lassign $key unit class
    lassign $value count internal switching leakage
    set grand [expr {$grand + $internal + $switching + $leakage}]
    if {$class eq "registers"} {
        set clock_internal [dict get $clock_by_unit $unit]
        class_row $channel $unit "register clock pins" $count $clock_internal 0.0 0.0
        class_row $channel $unit "register data and outputs" $count [expr {$internal - $clock_internal}] $switching $leakage
    } else {
        class_row $channel $unit $class $count $internal $switching $leakage
    }
}
close $channel

set channel [open $out_dir/registers.tsv w]
puts $channel "group\tcount\ttotal_mw\tclock_pin_mw\tclocked_share\toutput_toggles_per_cycle"
dict for {group value} $registers {
    lassign $value count power clock_rate output_rate clock_power
    # share of cycles in which the clock pin is clocked, and output toggles per cycle
    puts $channel [format "%s\t%d\t%.4f\t%.4f\t%.3f\t%.4f" $group $count [expr {1e3 * $power}] \
        [expr {1e3 * $clock_power}] [expr {$clock_rate / $count}] [expr {2.0 * $output_rate / $count}]]
}
close $channel
puts [format "breakdown: total %.3f mW over %d cells, registers' clock pins %.3f mW" [expr {1e3 * $grand}] \
    [llength [sta::network_leaf_instances]] [expr {1e3 * $register_clock_total}]]
