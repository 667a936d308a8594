# 150 MHz speed grade: clk_core at 6.667 ns in func, and the power goal scaled to that clock.
# Crossings and the test-mode reset keep the block's 7.5 ns bound, within the two core periods that
# the qualified crossings allow.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 15.15
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

# drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# sample intake
[[timing.port]]
name = ["sample_data*", "sample_valid"]
modes = ["func"]
input_ns = [0.0, 3.0]

# measurement stream
[[timing.port]]
name = "meas_ready"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["meas_data*", "meas_valid", "meas_last"]
modes = ["func"]
output_ns = [0.0, 3.4]

# epoch and interrupt
[[timing.port]]
name = "tic"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.0]

# ahb-lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 6.75]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 6.75]

# scan shift
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# throughput
[[goal]]
figure = "bench_candidate_cycles"
max = 768

[[goal]]
figure = "bench_dump_cycles"
max = 64

# outline at 52% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4340000

# standard-cell power at full load, on the workload at the typical corner, at 150 MHz
[power]
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 70.0
