# Markethill-NLC

Markethill-NLC is one slice of the nonlinearity corrector of a coherent
optical DSP. In every cycle of smp_clk (1.0625 GHz) it corrects 32
consecutive samples of one tributary with a six-term Volterra model and
adapts the taps by LMS from the error that the downstream equalizer returns.
It is hardened in ASAP7 as one tile (nlc_tile), placed eight times, and a top
level (nlc_top) with eight delay-buffer memories and the slice's own logic.

![nlc_top routed, M4 to M7 (runs top_signoff_4 and top_signoff_5)](runs/top_final_3.png)

## Targets and results

The requirement's targets are listed in the following table against the
latest measurement. A run name refers to a record in runs/ (table of runs in
runs/runs.csv).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | smp_clk 941 ps, setup at SS, hold at FF | tile: setup +25.5 ps, hold +6.3 ps, signed off | tile_signoff_1 |
| | | top: setup +4.7 ps at SS, hold +6.1 ps at FF (after its ECO) | top_signoff_5 |
| Throughput | at least 32 samples per cycle | 32 | bench run workload |
| Sample latency | at most 13 cycles, port to port | 10 | bench run workload |
| Tap update | all 32 outputs change on the same word | shown for six tap writes | bench run tap_update |
| Tile size | about 29,000 cells, depth 2 to 4 | 22,120 at synthesis, depth 4 | tile_synth_first |
| Top size | about 12,000 cells of its own | 15,688 at synthesis; 209,620 cells over all levels | top_signoff_5 |
| Outline | rectangle 1.25:1, fixed at RTL freeze | 311.202 x 248.940 um (1.2501), frozen | top_signoff_5 |
| Tile utilization | 58% | 56.5% after routing | tile_signoff_1 |
| Channels | at most 12 um | 11.988 um | top_place_2 |
| Keep-out | 22 x 22 um at 40% / 30%, M1 to M5 | placed, blocked, 18.2 um from the nearest tile | top_place_2 |
| Skew | at most 100 ps flat | 70.5 ps at SS, 57.6 ps at FF, over 15,320 registers of both levels; the memories are clocked ahead by design and reported apart; tile alone 24.5 ps | top_signoff_5 (flat timing), tile_signoff_1 |
| IR drop | 3% per rail, 0.5% tile, 2.5% top, each SRAM at 3 mW | tile 0.23%; top 2.95% VDD, 2.50% VSS, with each memory counted at 8.85 mW (open, see Status) | tile_signoff_1, top_signoff_5 |
| Vt mix | SLVT at most 28% of cells | 0.36% of 209,620 cells over both levels | top_signoff_5 (Vt mix check) |
| Port budgets | 425 / 375 / 515 ps, ring 2.0 ns | timing and sdc checks of both whole runs | tile_signoff_1, top_signoff_5 |
| Hold signal | worst slack for each tile reported | setup at least 353.5 ps at SS, hold at least 65.4 ps at FF, every tile | top_signoff_5 (hold-signal report) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 | top_signoff_5 |

## Status

The design is not signed off. nlc_tile passed a whole `signoff run`
(SIGNOFF PASS, run tile_signoff_1, and again from clean checkouts).
nlc_top's whole run top_signoff_5 passed 27 groups, among them slack (setup
+4.7 ps at SS, hold +6.1 ps at FF), clocks (port skew 19.5 ps, clock slew
39.7 ps), electrical (worst slew 0.308 ns against 0.32 ns), routing, drc,
lvs, grid and power. Its verdict was FAIL only because the electrical row
of run top_signoff_4 was still pending with nothing under it; the row was
taken out. One item stays open in signoff/pending:

- ir: 2.95% on VDD and 2.50% on VSS against 2.5%. The worst points are the
  memories, which sign-off counts at 8.85 mW each, because the limits'
  `power.macro_mw` adds its 3 mW to the memory model's own 5.85 mW, while
  the requirement counts each memory at 3 mW. The limit misstates the
  requirement here. The IR split check (3% per rail over both levels)
  misses on VDD for the same cause (3.185%; VSS 2.714%).

Two misses of earlier runs are mended (runs/top_route_4.rst). The clock
miss of run top_signoff_3 (one port register 94.8 ps late, flat skew
113.2 ps): the tree builder had hung that register 90 um from its leaf
buffer, and every leaf of register pins that spans more than 40 um is now
cut and its far part given a copy of the leaf buffer at the same depth.
The slew miss of run top_signoff_4 (four pins up to 0.340 ns on long nets,
which the ECO's repair_design judged within the limit on its own wire
estimate): a last ECO stage (5_vt) moves such nets' drivers to a faster
threshold flavour of the same footprint, judged on the extraction, with no
wire change.

The project's own checks on run top_signoff_5's netlists pass but the IR
split: scan shift of both levels (4 tile chains, 37 top chains), the
four-state reset (0 of 47 control outputs unknown), flat timing (every
loaded net annotated, setup +4.7 ps, hold +3.2 ps, register skew 70.5 ps
at SS and 57.6 ps at FF), the hold-signal report, the Vt mix and the
floorplan check of the final DEF. The channel-contents target (only
repeaters and per-tile registers in the channels) is missed (1,851 of
6,178 channel cells are top logic) and reported by the floorplan check
without failing it.

`make signoff` ran from a clean checkout of commit 41bf7ca, with an empty
build folder, in 2 hours 48 minutes on this machine; before its sign-off
runs began, the clone was moved to commit f2edf6a, which changes only
runs/ and signoff/pending. It rebuilt both levels from RTL to GDS, the
tile's run passed (SIGNOFF PASS), the top's ended SIGNOFF OPEN (ir,
electrical) with every figure but the RTL simulation's time equal to run
top_signoff_4's, and the
project's checks gave the working build's results line for line. The same
clone was then moved to commit c229f04, which adds the 5_vt stage and run
top_signoff_5's records, and `make signoff` ran again there: it redid the
stages whose inputs had changed (the top's synthesis, which wrote the same
netlist, then 5_vt, finish, GDS and views) and every check. The tile's run
passed again, and the top's ended SIGNOFF OPEN nlc_top (28 passed; open:
ir), with every figure equal to run top_signoff_5's but the RTL
simulation's time. Its project checks gave the working build's results
line for line. The target ends with an error while the IR split misses, as
it should. A rebuild of the final commit from an empty folder was not run;
its build files differ from 41bf7ca's only by the 5_vt stage and the
handoff target (runs/top_route_4.rst).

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
the floorplan and scan check with its failing case.

## Use

The project needs the installed tools `signoff`, `yosys`, `openroad`,
`verilator` and `python3`, and reads the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. The layout stages and `make signoff` also
need `$PYTHON_EXE`, a Python with the `klayout` module (GDS streaming and
layout pictures), and Icarus Verilog (`iverilog`, `vvp`) for the scan-shift
and reset simulations.

| Command | What it does |
|---|---|
| `make test` | the landing checks: sign-off of the function at both levels, the tile flow through placement, the early constraint checks and the floorplan check |
| `make vectors` | writes the bench's vectors from the reference model into tests/cases |
| `make tile-place`, `make top-place` | the flow of one level up to placement |
| `make tile-final`, `make top-final` | the flow of one level to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF) |
| `make handoff` | both levels to GDS, then their hand-off views in build/handoff (integration notes, section 1): GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist and the func and shift SDC |
| `make signoff` | every level to GDS, then the `signoff` command at each level and the project's own checks; every step runs, and the target fails at the end if one did |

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
