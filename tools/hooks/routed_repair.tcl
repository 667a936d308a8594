# slew, capacitance and setup on routed wires, with the changed nets routed again
# hold stays as the earlier steps left it, so that no routed net is padded. Sign-off's extraction gave
# 0.35 to 0.39 ns less setup slack than the router's on the register file's read path, so the repair aims
# 0.45 ns over.
repair_routed_timing -skip_hold -setup_margin 0.45 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args [list -output_drc $drc_report]
