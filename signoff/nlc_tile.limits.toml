# nlc_tile: the specification's limits for the hardened tile (placed eight times in nlc_top)
kind = "block"
kit = "asap7"
cells = 58000                      # twice the planned 29,000: a ceiling for synthesis settings

[limits]
ir_drop_pct = 0.3                  # the tile's share of the 3% per rail; nlc_top has 2.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz, rounded down to 1 ps
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"              # the outline at 58% (within half a point) of 3,056 um2 of routed cells, taps included
max = 5640
