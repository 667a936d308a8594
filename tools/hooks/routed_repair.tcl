# slew, capacitance and setup on routed wires, with the changed nets routed again
# hold stays as the earlier steps left it, so that no routed net is padded.
repair_routed_timing -skip_hold \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args [list -output_drc $drc_report]
