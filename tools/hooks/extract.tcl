# extraction of the routed wires for timing, as the router runs it
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
