include = ["signoff/pordenone_bb_eco.limits.toml", "signoff/pordenone_bb.limits.toml"]
design = "design.json"
patience = 4

[vars]
base = "build/pordenone_bb"
workload = "workload"

[files]
synth = "$base/synth.v"
def = "build/pordenone_bb_eco/eco.def"
gds = "build/pordenone_bb_eco/pordenone_bb.gds"

[[mode]]
name = "func"
sdc = ["constraints/pordenone_bb_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pordenone_bb_eco.sdc"]

# the idle run gives the standby figure: -D workload=idle
[power]
workload = "test=$workload"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so the slave reads only htrans[1]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to hclk"

[frozen]
start = "$base/route.def"
keep = ["clock_tree", "outline", "logic", "pins"]
except = ["sample_data*", "sample_valid"]
reason = "the sample pins move to the middle of the south edge in this revision"

# hresetn, released synchronously to hclk
[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 6.75]

# budgets that the SDC also gives outside the modes of the specification's entries
[[timing.port]]
name = ["meas_ready", "tic"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 6.75]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 6.75]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 400

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the asynchronous core reset is released through a reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_regs.bridge_ack"]
reason = "the bridge's request and acknowledge, each through a sync_2ff"

[[crossing]]
scheme = "static"
from = ["u_ahb.held_addr"]
to = ["scan_out"]
reason = "the last flop of scan chain 7, an hclk register of the bridge's held address, drives scan_out[7], which carries data only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata"]
reason = "loaded only at the hclk edge that raises the request, which waits until the core can no longer take the previous request, held until the next raise, and taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "held while the acknowledge is high, and taken only after the synchronized acknowledge rises"

[[retimed]]
registers = ["u_loop.sign_q", "u_loop.swap_q"]
reason = "unpacked register arrays whose ranges do not start at 0, which synthesis names by other indexes; the project's equivalence job proves them bit for bit"
