# Crosspoint tile after a crosstalk ECO: the same limits as the tile.
kind = "block"
kit = "asap7"
cells = 9200                    # twice the 4,575 cells of the first synthesis at four inputs per buffer; the 25,000 of the statement was an estimate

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
max = 2629.3                    # outline at four inputs per buffer: 29.052 x 90.5 um, 52% starting utilization at a 100 um tile pitch with a 9.5 um channel
