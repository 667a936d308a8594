# slew, capacitance and setup on routed wires, with the changed nets routed again
# hold stays as the earlier steps left it, so that no routed net is padded. Sign-off reads the slow
# corner's wires 8.7% heavier than this extraction (flow/settings.tcl), which the fill share of 0.0087
# puts on the wires near the target, with 0.058 ns in hand. The margin on top covers the spread between
# the two readings on the worst ends (runs/speed_grade.rst).
repair_routed_timing -skip_hold -setup_margin 0.03 -fill_share 0.0087 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args [list -output_drc $drc_report]
