# design
set top pordenone_bb
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/pordenone_bb.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit
# the layout reads the LEF views of the flow platform, which sign-off reads too: the kit's own
# technology LEF has a via rule that the platform's lacks, and a DEF made with it fails to load there.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
# the standard cells' Liberty is the flow platform's too, which sign-off times with. The kit's own copy
# is a later revision with other delays, and read the worst paths up to 0.15 ns slower.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tech_lef $lef_dir/sg13g2_tech.lef
set cell_lef $lef_dir/sg13g2_stdcell.lef
set history_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set filter_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs [list $lef_dir/$history_macro.lef $lef_dir/$filter_macro.lef]
set slow_libs [list \
    $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${history_macro}_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${filter_macro}_slow_1p08V_125C.lib]
# the kit's memories have no -40 C view, so the fast corner takes their -55 C one
set fast_libs [list \
    $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${history_macro}_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/${filter_macro}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
set site CoreSite
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 20.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set memory_block_height 780.0
set corridor_width 170.0
set east_gap_width 170.0
set pair_channel 80.0
set macro_halo 4.0

# history banks, upper memory first
set memory_banks {
    {u_history.h[0].s[0] u_history.h[1].s[0]}
    {u_history.h[2].s[0] u_history.h[0].s[1]}
    {u_history.h[1].s[1] u_history.h[2].s[1]}
    {u_history.h[0].s[2] u_history.h[1].s[2]}
    {u_history.h[2].s[2]}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set south_free_width 200.0
set clock_pin_offset 100.0
set pin_spacing 4.0

# routing
set signal_layer_min Metal1
set signal_layer_max Metal5

# power grid
set rail_width 0.44
set top_strap_width 6.0
set top_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_cell sg13g2_dllrq_1
set clock_gate_cell sg13g2_slgcp_1
set tie_high_cell sg13g2_tiehi

# placement
set place_density 0.60

# wire capacitance as sign-off reads it
# sign-off scales its extraction by 1.12 at the slow corner and 0.88 at the fast one. This extraction
# reads 3% more capacitance than sign-off's on the same layout (1,058 against 1,032 pF in all), so its
# SPEF takes factors 3% lower for each corner.
set wire_scale {slow 1.087 typ 0.971 fast 0.854}

# timing repair
set setup_margin 0.05
# hold into the memories needs a margin at the fast corner
set hold_margin 0.1
