# Crosspoint tile: logic only, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 16000                   # twice the 7,726 cells of the first synthesis at two inputs per buffer; the 25,000 of the statement was an estimate

[limits]
ir_drop_pct = 0.8               # 1.0% share of 3% of 0.70 V at 1.25x the power-virus load, judged at the virus load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 4432.4                    # outline at RTL freeze: 46.17 x 96 um, 52% starting utilization at a 100 um tile pitch
