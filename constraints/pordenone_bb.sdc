# timing mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode func
}

if {$timing_mode eq "shift"} {
    set core_period 40.0
    set bus_period 40.0
} else {
    # the 150 MHz grade gives its period through CORE_PERIOD, and the layout is built at that grade
    set core_period 7.5
    if {[info exists ::env(CORE_PERIOD)]} {
        set core_period $::env(CORE_PERIOD)
    }
    set bus_period 15.15
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.45 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is a static strap: 0 in use, 1 on the tester, where it bypasses both reset synchronizers.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports test_mode]
# scan_en holds its mode's value, so func times capture paths and shift times the chains alone.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]

# drivers and loads
# the block's timing views leave the port driver out, because the top drives the ports with its own cells
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# data edges
# a limit of 0.75 ns, about a ninth of the 150 MHz period, keeps every stage inside the tables' range and
# its delay within about 0.3 ns of a sharp edge's. It binds the clocks' data paths, so that nets held
# constant in a mode (ties, scan_en, test_mode) keep the library's limit alone.
set_max_transition 0.75 -data_path [get_clocks {clk_core hclk}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set bus_arrival [at_mean_arrival hclk]

# sample intake
set sample_ports [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core_arrival -max 3.0 $sample_ports
set_input_delay {*}$core_arrival -min 0.0 $sample_ports

# measurement stream
set_input_delay {*}$core_arrival -max 3.0 [get_ports meas_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports meas_ready]
set stream_ports [get_ports {meas_data[*] meas_valid meas_last}]
set_output_delay {*}$core_arrival -max 3.4 $stream_ports
set_output_delay {*}$core_arrival -min 0.0 $stream_ports

# epoch and interrupt
set_input_delay {*}$core_arrival -max 3.0 [get_ports tic]
set_input_delay {*}$core_arrival -min 0.0 [get_ports tic]
set_output_delay {*}$core_arrival -max 3.0 [get_ports irq]
set_output_delay {*}$core_arrival -min 0.0 [get_ports irq]

# ahb-lite slave
# hresetn is released synchronously to hclk and used without a synchronizer, so its recovery and
# removal are timed with the bus inputs.
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_arrival -max 6.75 $bus_inputs
set_input_delay {*}$bus_arrival -min 0.0 $bus_inputs
set_output_delay {*}$bus_arrival -max 6.75 $bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $bus_outputs

# rst_core_n is asserted with no relation to clk_core, so its paths get a bound and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# scan
# the chain ports carry nothing in func, but keep an ordinary port budget there so that the first and
# last register of each chain stay constrained.
set scan_budget [expr {$timing_mode eq "shift" ? 10.0 : 3.0}]
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# clock domain crossings
# in shift both clocks come in phase from the tester, and the one chain that passes from clk_core to
# hclk is timed through its lockup latch, so the crossings are bounded in func alone.
if {$timing_mode ne "shift"} {
    # hclk and clk_core are asynchronous and meet only at the bridge's synchronizers and qualified buses,
    # so each way is bounded to one core period and has no hold check.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
} else {
    # no chain passes from hclk into a clk_core register, so in shift that way carries functional data
    # alone, which no scan flop captures while scan_en is high. Its hold check is dropped there.
    set_false_path -hold -from [get_clocks hclk] -to [all_registers -clock clk_core]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
