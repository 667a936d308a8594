set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan flops come in after the floorplan, lockup latches with the chains
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# every register of the text keeps a cell so that signoff's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# fine-grain clock gates on enable-loaded banks
# the inferred gates get their test enable tied low here. The scan swap of the layout ties them to
# the RTL's own gate_test_enable. With -max_bits the gates are sized for the layout, which gives each
# gate one buffer and no tree of its own: 1,335 gates of up to eight registers, where the default
# (cost and drive) gave 1,790 of up to six, and the clock network's power fell from 22.7 to 18.3 mW
# (runs/power.rst).
set_reset_inputs {rst_core_n hresetn}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 32

read_rtl -top $::env(TOP) -include rtl {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SDC)

# every clk_core register is cleared through the test bypass of the core reset synchronizer, and an
# enable behind an excepted or untimed clear keeps its multiplexer (no gate). Synthesis alone therefore
# times rst_core_n and test_mode as ordinary inputs; layout and sign-off keep the SDC as written.
unset_path_exceptions -from [get_ports rst_core_n]
set_logic_dc [get_ports test_mode]
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n test_mode}]

synthesize
write_hints $build/hints
report_results
report_design_area
report_cell_usage -flat
write_netlist $build/synth.v
