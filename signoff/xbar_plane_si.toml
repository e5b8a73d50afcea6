include = ["signoff/xbar_plane_si.limits.toml", "signoff/xbar_plane.sources.toml", "signoff/xbar_plane_si.frozen.toml"]
design = "$build/eco/designs/xbar_plane_eco.json"

# CONFIGURATION
# Release 2.3's plane: release 2.2's routed plane with the crosstalk ECO. Its
# function, RTL and bench are release 2.2's, from the patches in eco/ that
# make applies to copies under build/eco.
[vars]
build = "build"

[files]
synth = "$build/xbar_plane_eco/1_synth.v"
def = "$build/xbar_plane_si/6_1_finish.def"
gds = "$build/xbar_plane_si/out/xbar_plane.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_plane.shift.sdc"]

# PORT BUDGETS
# The ports that the locked limits leave out, and every port in shift mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "presetn"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rx_valid", "rx_soc", "rx_dest", "rx_data"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_valid", "tx_soc", "tx_data", "rx_credit"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The tile of its own crosstalk ECO, level xbar_tile_si.
[[macro]]
name = "xbar_tile"
lef = "$build/xbar_tile_si/out/xbar_tile.lef"
gds = "$build/xbar_tile_si/out/xbar_tile.gds"
lib = { slow = "$build/xbar_tile_si/out/xbar_tile.slow.lib", typical = "$build/xbar_tile_si/out/xbar_tile.typical.lib", fast = "$build/xbar_tile_si/out/xbar_tile.fast.lib" }
report = "$build/signoff/xbar_tile_si/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the register block reads only byte lanes 0 and 1 of the write data and their strobes, and the protection type is ignored by the specification"

[power]
workload = "test=virus"

# CLOCK-DOMAIN CROSSINGS
# Configuration goes from pclk to clk, and the counters back, each by a
# four-phase handshake whose levels pass two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.config_request", "u_control.u_apb_regs.snapshot_request"]
to = ["u_control.u_core_regs.u_config_request_sync.u_first", "u_control.u_core_regs.u_snapshot_request_sync.u_first"]
reason = "request levels of the configuration and snapshot handshakes, held by pclk until acknowledged, into two clk flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_regs.config_acknowledge", "u_control.u_core_regs.snapshot_acknowledge"]
to = ["u_control.u_apb_regs.u_config_acknowledge_sync.u_first", "u_control.u_apb_regs.u_snapshot_acknowledge_sync.u_first"]
reason = "acknowledge levels that follow the synchronized requests, into two pclk flops each"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.config_data", "u_control.u_apb_regs.config_disables"]
to = ["u_control.u_core_regs.input_enable", "u_control.u_core_regs.output_disable"]
reason = "the 16-bit configuration (input enables and output disables) is held in pclk registers while the request is high, and clk loads it once, on the edge that first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_regs.hold_accepted", "u_control.u_core_regs.hold_dropped", "u_control.u_core_regs.hold_sent", "u_control.u_core_regs.hold_errors"]
to = ["u_control.u_apb_regs.snapshot_accepted", "u_control.u_apb_regs.snapshot_dropped", "u_control.u_apb_regs.snapshot_sent", "u_control.u_apb_regs.snapshot_errors"]
reason = "the 792 snapshot bits are held in clk registers from the request until the next one, and pclk loads them once, on the edge that first sees the synchronized acknowledge"

# RESETS AND ASYNCHRONOUS INPUTS
# In both modes: shift mode times the functional paths as well.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.u_first", "u_reset_ctrl.u_core_sync.u_second", "u_reset_ctrl.u_core_pipeline.u_shared", "u_reset_ctrl.u_core_pipeline.g_copy[*].u_copy", "u_control.u_apb_regs.u_core_reset_sync.u_first"]
reason = "rst_n asserts asynchronously into the core reset synchronizer and the pipeline stages behind it, which release on clk from the synchronizer's output, and sets the core-in-reset flag of the pclk side through its set synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_sync.u_first", "u_reset_ctrl.u_apb_sync.u_second", "u_control.u_core_regs.u_apb_reset_sync.u_first", "u_control.u_core_regs.u_apb_reset_sync.u_second"]
reason = "presetn asserts asynchronously into the pclk reset synchronizer, and into a clk synchronizer that tells the core the APB side is in reset"

# THE ECO'S START
# Release 2.2's routed plane, as make rebuilds it. Only the listed nets are
# routed again, only the listed drivers change size, and delay cells are new.
[frozen]
start = "$build/xbar_plane_eco/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the exceptions, which the ECO's build writes from the start's and the final layout, are the listed spine drivers that took a larger size and moved to fit it; no clock net is named, so the clock tree is kept whole"

# GOALS OF THE ECO
# From the change list, derived from the crosstalk check on the start before
# the ECO's runs (eco/si_change.json): 268 delay cells at 261 hold pins (two
# where the miss is over 20 ps) and a pad for each of the 525 near taps of
# listed nets, 3,067 listed drivers made larger, each of which may move to
# fit, no cell removed, and the nets routed again: 1,212 respaced, 72 taken
# off M7 over the tiles, two for each resized driver, delay cell and pad, and
# 204 coupling neighbours. A first list, with the spacing rule on 3,735 nets
# and on every layer, did not route (run X3) and was derived again before any
# run reached the cell step; its goals were higher in every figure.
[[goal]]
figure = "cells_added"
max = 793

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 3067

[[goal]]
figure = "cells_resized"
max = 3067

[[goal]]
figure = "nets_rerouted"
max = 9208
