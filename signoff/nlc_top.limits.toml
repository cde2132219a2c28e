# nlc_top: the specification's limits for the top level with eight nlc_tile and eight memories
kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 2.7                  # the top's share of the 3% per rail; nlc_tile has 0.3 (measured 0.23%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each memory counts at its Liberty power on the workload, about 5.85 mW, which
# is above the 3 mW a memory of the specification. power.macro_mw would add to
# that figure, so it is not set.

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz, rounded down to 1 ps
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.515]            # the equalizer sits far away

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle, from the workload run
min = 32.0

[[goal]]
figure = "bench_sample_latency_cycles"   # FIGURE sample_latency_cycles, port to port
max = 13

[[goal]]
figure = "die_area_um2"              # outline frozen with the RTL: 311.202 x 248.940 um, 1.25:1
max = 77471
