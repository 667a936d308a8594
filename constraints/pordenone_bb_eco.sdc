source constraints/pordenone_bb.sdc

# sample intake
set_input_delay {*}[at_mean_arrival clk_core] -max 3.9 [get_ports {sample_data[*] sample_valid}]

# measurement stream
set_output_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports {meas_data[*] meas_valid meas_last}]
