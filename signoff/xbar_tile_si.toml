include = "signoff/xbar_tile_si.limits.toml"
design = "$designs/xbar_tile.json"

# CONFIGURATION
# Release 2.1's routed tile after the crosstalk ECO, which adds delay cells
# on two scan hops and changes no function: its synthesized netlist is the
# start's, copied into the ECO's build folder.
[vars]
build = "build"
designs = "designs"

[files]
synth = "$build/xbar_tile_si/1_synth.v"
def = "$build/xbar_tile_si/6_1_finish.def"
gds = "$build/xbar_tile_si/6_1_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile.shift.sdc"]

# PORT BUDGETS
# Each entry holds the constraints to their budgets in that mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["tile_index"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = ["sp_valid", "sp_soc", "sp_dest", "sp_data", "rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.06, 0.6]

[[timing.port]]
name = ["sp_valid", "sp_soc", "sp_dest", "sp_data", "rst_n"]
modes = ["shift"]
input_ns = [0.06, 0.6]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.04, 5.2]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.06, 6.5]

[[timing.port]]
name = ["xp_credit", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["xp_credit"]
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["out_valid", "out_soc", "out_data"]
output_ns = [0.0, 0.65]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=virus"

# TILE BENCH
# The tile alone: crossing latency, its share of the credit loop, random cells and resets in mid-traffic.
[[extra_bench]]
top = "xbar_tile_tb"
files = ["tb/xbar_tb_pkg.sv", "tb/xbar_tile_tb.sv"]
plusargs = ["+test=latency", "+test=loop", "+test=random", "+test=reset"]

# THE ECO'S START
# Release 2.1's routed tile, as make rebuilds it. The delay cells are new
# cells in the gaps beside their registers, so no start cell, sink or pin
# needs an exception.
[frozen]
start = "$build/xbar_tile/6_1_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS OF THE ECO
# One delay cell a hop, six in all, within the tile's share of six (48 in the
# plane). Each cell touches two nets: the hop's net, which now ends at the
# cell's input, and the cell's own net to the scan input. The incremental
# routes keep to the global-routing cells (0.57 um square) that these nets
# span; around the first two hops these hold 79 and 87 signal nets, so each
# hop is given 87 and its two nets, 534 in all. A first list of two hops,
# with goals of 4 cells and 156 nets, missed four hops that the plane's
# change list names; the goals were derived again from the whole list before
# the run of record (run T8).
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 534
