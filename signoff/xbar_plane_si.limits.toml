# Switch plane top after the crosstalk ECO: the same limits as the plane.
kind = "block"
kit = "asap7"
cells = 34000                   # twice the estimate of 17,000 instances of its own

[limits]
ir_drop_pct = 1.6               # 2.0% share of 3% of 0.70 V at 1.25x the power-virus load, judged at the virus load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }   # each input SRAM, an estimate

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_valid", "rx_soc", "rx_dest", "rx_data"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_valid", "tx_soc", "tx_data", "rx_credit"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_output_cells_per_kcycle"
min = 125.0                     # one cell per eight cycles at every output

[[goal]]
figure = "die_area_um2"
max = 80000.0                   # outline at RTL freeze: 100 x 800 um, eight 100 um tile pitches by two 50 um bump pitches
