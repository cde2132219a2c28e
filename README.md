# Markethill-NLC

Markethill-NLC is one slice of the nonlinearity corrector of a coherent
optical DSP. In every cycle of smp_clk (1.0625 GHz) it corrects 32
consecutive samples of one tributary with a six-term Volterra model and
adapts the taps by LMS from the error that the downstream equalizer returns.
It is hardened in ASAP7 as one tile (nlc_tile), placed eight times, and a top
level (nlc_top) with eight delay-buffer memories and the slice's own logic.

![nlc_top routed, M4 to M7 (run top_signoff_1)](runs/top_final_1.png)

## Targets and results

The requirement's targets are listed in the following table against the
latest measurement. A run name refers to a record in runs/ (table of runs in
runs/runs.csv).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | smp_clk 941 ps, setup at SS, hold at FF | tile: setup +25.5 ps, hold +6.3 ps, signed off | tile_signoff_1 |
| | | top: setup -5.6 ps at SS, hold -21.4 ps at FF (routed, before its ECO) | top_signoff_1 |
| Throughput | at least 32 samples per cycle | 32 | bench run workload |
| Sample latency | at most 13 cycles, port to port | 10 | bench run workload |
| Tap update | all 32 outputs change on the same word | shown for six tap writes | bench run tap_update |
| Tile size | about 29,000 cells, depth 2 to 4 | 22,120 at synthesis, depth 4 | tile_synth_first |
| Top size | about 12,000 cells of its own | 15,688 at synthesis; 184,419 cells over all levels | top_signoff_1 |
| Outline | rectangle 1.25:1, fixed at RTL freeze | 311.202 x 248.940 um (1.2501), frozen | top_signoff_1 |
| Tile utilization | 58% | 56.5% after routing | tile_signoff_1 |
| Channels | at most 12 um | 11.988 um | top_place_2 |
| Keep-out | 22 x 22 um at 40% / 30%, M1 to M5 | placed, blocked, 18.2 um from the nearest tile | top_place_2 |
| Skew | at most 100 ps flat | 126.5 ps at SS, 95.6 ps at FF, flat over both levels counting the memories' clock pins (missed); tile alone 24.5 ps | top_signoff_1 (flat timing), tile_signoff_1 |
| IR drop | 3% per rail, 0.5% tile, 2.5% top | tile 0.23%; top 5.83% VDD, 5.60% VSS (missed) | tile_signoff_1, top_signoff_1 |
| Vt mix | SLVT at most 28% of cells | 0.35% of 209,574 cells over both levels | top_signoff_1 (Vt mix check) |
| Port budgets | 425 / 375 / 515 ps, ring 2.0 ns | timing and sdc checks of both whole runs | tile_signoff_1, top_signoff_1 |
| Hold signal | worst slack for each tile reported | setup at least 404.0 ps, hold at least 65.4 ps | top_signoff_1 (hold-signal report) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 | top_signoff_1 |

## Status

The design is not signed off. nlc_tile passed a whole `signoff run`
(SIGNOFF PASS, run tile_signoff_1). nlc_top is routed to GDS, and its first
whole run (top_signoff_1, on the routed top before its ECO) passed routing,
drc, lvs, grid, power, equivalence, gate-level simulation and the levels
check, and failed on four groups, which stand in signoff/pending with their
figures:

- slack: setup -5.6 ps at SS on one endpoint, hold -21.4 ps at FF on 41
  endpoints from the in_data ports to the P0 registers;
- electrical: 36 pins over the 0.32 ns slew limit at SS;
- ir: 5.83% on VDD and 5.60% on VSS against the top's 2.5%, so the IR split
  (3% per rail over both levels) is missed too;
- crossings: failed in that run on one unlisted crossing and on data crossings
  listed as synchronisers. The entries were corrected after the run, and a
  run of crossings and timing alone on the same layout passed crossings and
  the shift mode's reset removal, and left slack and electrical as above.

The project's own checks on those netlists: the hold-signal report and the
scan shift of both levels (4 tile chains, 37 top chains, 15,515 scan flops)
pass. Flat timing fails on the same setup and hold misses,
on 126.5 ps of smp_clk spread at SS (the memories are clocked 80 ps early by
design and count in it), and on 2,509 top nets with escaped names that sta
reads without parasitics. The ECO stage that repairs setup and hold on the
routed top (`flow/eco.tcl`) does not yet route clean: its last attempt left
694 router markers, 673 of them M1 and M2 spacing between kept clock wires
and VSS (run top_route_2), so its database was not finished or judged. The top's finishing stage for that run was
started by hand from the renamed route database, and `make signoff` has not
yet run from a clean checkout.

The RTL is frozen at commit 39a2e26 (the last change under rtl/), and the
freeze fixes the die outline of nlc_top at 311.202 x 248.940 um (1.2501 to
1), as the specification states in section 10. The sizing parameter
ORDER2_DEPTH is 4, which the first synthesis chose because it came nearest
the planned 29,000 cells a tile. The slice therefore takes 35 input samples
and has six taps and eight memories, as the interface datasheet states.

The landing checks (`make test`) cover sign-off of the function at both
levels (bench, mutants, coverage), the tile flow through placement with its
own checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, `signoff run --early` at both levels and
the floorplan and scan check with its failing case. The channel-contents
target (only repeaters and per-tile registers in the channels) is missed and
reported by the floorplan check without failing it.

## Use

The project needs the installed tools `signoff`, `yosys`, `openroad`,
`verilator` and `python3`, and reads the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the landing checks: sign-off of the function at both levels, the tile flow through placement, the early constraint checks and the floorplan check |
| `make vectors` | writes the bench's vectors from the reference model into tests/cases |
| `make tile-place`, `make top-place` | the flow of one level up to placement |
| `make tile-final`, `make top-final` | the flow of one level to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF) |
| `make signoff` | every level to GDS, then the `signoff` command and the project's own checks |

`make test` is the test command, and CI runs it through `.ci/run`. The
sign-off of the project is the `signoff` command alone; only SIGNOFF PASS is
signed off.

## Documents

- doc/specification.rst, the design specification with the floorplan and clocking
- doc/interface.rst, ports, registers and cycle behaviour
- doc/integration.rst, notes for the chip
- doc/design_review.rst, findings on the plan and their fixes
- doc/verification.rst, the test plan
- runs/, the table of runs and a record of each run that decided something
