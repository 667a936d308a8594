# The I/O ECO revision's port budgets: the sample inputs are given 3.9 ns and the stream outputs 4.0 ns
# after the mean clock arrival, in place of the block's 3.0 and 3.4 ns.
# The revision's configuration includes this file ahead of the block's limits. Included limits files bind
# in the order of include, so these entries are matched before the block's entries for the same ports.
kind = "block"
kit = "ihp-sg13g2"

# sample intake
[[timing.port]]
name = ["sample_data*", "sample_valid"]
modes = ["func", "shift"]
input_ns = [0.0, 3.9]

# measurement stream
[[timing.port]]
name = ["meas_data*", "meas_valid", "meas_last"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
