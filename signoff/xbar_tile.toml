include = "signoff/xbar_tile.limits.toml"
design = "$designs/xbar_tile.json"

# CONFIGURATION
# Release 2.0 builds in build/ from the design files in designs/. Release
# 1.0's configuration (two inputs per buffer) builds in build/ipb2 from a
# generated copy of them: make passes -D build=... -D designs=... for it.
[vars]
build = "build"
designs = "designs"

[files]
synth = "$build/xbar_tile/1_synth.v"
def = "$build/xbar_tile/6_1_finish.def"
gds = "$build/xbar_tile/6_1_finish.gds"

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
