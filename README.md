# Markethill-NLC

Markethill-NLC is one slice of the nonlinearity corrector of a coherent
optical DSP. In every cycle of smp_clk (1.0625 GHz) it corrects 32
consecutive samples of one tributary with a six-term Volterra model and
adapts the taps by LMS from the error that the downstream equalizer returns.
It is hardened in ASAP7 as one tile (nlc_tile), placed eight times, and a top
level (nlc_top) with eight delay-buffer memories and the slice's own logic.

![nlc_top routed, build of a424dee (run top_signoff_21): the top's own cells by unit, per-tile registers in black, tiles 0 to 7 and memories outlined, keep-out hatched](runs/top_final.png)

## Targets and results

The requirement's targets are listed in the following table against the
build of commit a424dee, made from a clean clone into an empty folder by
`make -j2 signoff` and signed off by `make -j2 signoff` on the same folder
at commit a10141b. The commits after a424dee changed no stage input: bc0e090
renewed the top's record and a10141b made the top's sign-off run wait for
the tile's (runs/release_1_0_repairs.rst, section "Second build from an
empty folder"). Its whole runs are tile_signoff_16 and top_signoff_21, both
SIGNOFF PASS, with the project's checks in the same `make signoff`. A run
name refers to a record in runs/ (table of runs in runs/runs.csv). Power
and IR figures of the top rest on the memory model's typical Liberty
power, so they are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | smp_clk 941 ps, setup at SS, hold at FF | tile: setup +26.1 ps, hold +7.9 ps, signed off | tile_signoff_16 |
| | | top: setup +11.0 ps at SS, hold +5.8 ps at FF (+8.8 ps at SS), every corner and mode, with the tile's timing views, signed off | top_signoff_21 |
| | | flat across both levels: setup +11.0 ps at SS (func) and +17.0 ps (shift), hold +5.2 ps at FF in both modes, all 15,328 smp_clk register clock pins clocked in each mode, met | top_signoff_21 (flat timing check) |
| Throughput | at least 32 samples per cycle | 32 | bench run workload |
| Sample latency | at most 13 cycles, port to port | 10 | bench run workload |
| Tap update | all 32 outputs change on the same word | shown for six tap writes, on RTL and on the final netlists | bench run tap_update; gatesim of tile_signoff_16 and top_signoff_21 |
| Tile size | about 29,000 cells, depth 2 to 4 | 22,120 at synthesis, 23,353 routed, at the maximum depth of 4; the plan is corrected to these figures | tile_synth_first, tile_signoff_16 |
| Top size | about 12,000 cells of its own | 15,688 at synthesis; 213,087 cells over all levels, against the estimate of about 244,000 | top_signoff_21 (Vt mix check) |
| Outline | rectangle 1.25:1, fixed at RTL freeze | 311.202 x 248.940 um (1.2501), frozen, 77,471 um2 | top_signoff_21 |
| Tile utilization | 58% | 57.95% routed, taps included, in a 85.050 x 65.880 um die | tile_signoff_16 (floorplan check) |
| Channels | at most 12 um, repeaters and per-tile registers only | 9 channels of 2.184 to 11.958 um; 0 of 4,010 channel cells are other logic; 1,532 of 1,600 per-tile copies reached from their tile pins, within 12 um of their tile (68 behind a wider fanout not reached) | top_signoff_21 (floorplan check) |
| Keep-out | 22 x 22 um at 40% / 30%, M1 to M5 | placed, blocked, 19.0 um from the nearest tile | top_signoff_21 (floorplan check) |
| Skew | at most 100 ps over every smp_clk register and memory, flat | 93.2 ps at SS and 71.9 ps at FF over 15,328 clock pins (met); memories 27.4 to 41.6 ps ahead of the registers' mean at SS (32.7 to 38.6 at FF) | top_signoff_21 (flat timing check) |
| Port skew | within 5% of the period of the mean | 41.1 ps at SS, 37.8 ps at TT, 36.9 ps at FF, against 47.05 ps | top_signoff_21 |
| Slew | 0.32 ns | tile 0.220 ns (FF; 0.213 ns at SS); top 0.297 ns (SS); clock pins 49.4 ps at TT (60 ps) | tile_signoff_16, top_signoff_21 |
| IR drop | 3% per rail, 0.3% tile, 2.7% top (estimates) | tile 0.223% / 0.186%; top 2.261% / 2.132%; sum 2.484% / 2.319% | tile_signoff_16, top_signoff_21 (IR split check) |
| Power | on the sustained workload (estimate) | tile 12.83 mW; top 178.0 mW with eight tiles and eight memories | tile_signoff_16, top_signoff_21 |
| Vt mix | SLVT at most 28% of cells | 0.32% of 213,087 cells over all levels | top_signoff_21 (Vt mix check) |
| Port budgets | 425 / 375 / 515 ps, ring 2.0 ns | met in the timing and sdc checks of both whole runs; least margins in the integration notes, section 4 | tile_signoff_16, top_signoff_21 |
| Hold signal | worst slack for each tile reported | setup at least 23.5 ps at SS (P0 to H1, tile 7), hold at least 67.2 ps at FF, every tile | top_signoff_21 (hold-signal report) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20, and survivors 3, 15 and 29 proved equivalent | top_signoff_21, make formal |
| Write spacing | outcome stated below the least spacing | refused at 4 to 6 ring cycles, taken from 7, at every phase; the four handshake legs are bounded at 560 ps so that this holds in silicon, and the layout meets them (least +17.0 ps at SS) | bench run write_spacing; top_signoff_21 |

## Status

The current commit is signed off at both levels (tile_signoff_16 and
top_signoff_21, SIGNOFF PASS, and every project check in the same
`make signoff` PASS). It repairs three faults of release 1.0
(runs/release_1_0_repairs.rst):

- the tiles take ORDER2_DEPTH from nlc_pkg, as the top does, so a build
  at depth 2 or 3 works; before, they kept depth 4. The depth-4 netlists
  are byte-identical to release 1.0's, and `make bench-depth2` runs the
  testbench at depth 2;
- the request and acknowledge legs of both handshakes are bounded at
  560 ps with clock latency counted, which the write tables of the
  interface datasheet (section 7.5) need;
- shift mode holds scan_en at the scan flops' SE pins, so the registers
  behind the clock gates are timed, and the flat timing check fails when
  shift clocks fewer registers than func.

No stage of the layout was redone after a424dee; bc0e090 renewed only the
top's record figures (exceptions, excepted endpoints and max delays, with
the four new bounds), and a10141b orders the two sign-off runs of
`make signoff`. The current commit differs from a10141b only in records
and documents, and signoff/pending is empty. Every ECO of this build is a
stage of the flow; no ECO script or patch stands outside it. The build is not a release:
no `signoff run --release` and no `make handoff` were run on it, so the
hand-off views of release 1.0 (with its old crossing bound and shift case)
are the last ones written.

Release 1.0 (commit 10463f6) met every target of the specification as its
constraints stated them. The `signoff` command signed off both levels, in
the whole runs of `make signoff` (tile_signoff_10, top_signoff_16) and in
`signoff run --release` (tile_release_1, top_release_1), all SIGNOFF PASS,
and every project check passed on its netlists and layouts, flat timing
among them. The build was made from a clean clone into an empty folder.

The margins of the current build that are thin:

- top setup at SS, +11.0 ps, into the enable of one of the error path's
  clock gates (u_delay_buffer.u_error_gate, the copy by tile 7);
- port skew at SS, 41.1 ps against 47.05 ps;
- flat hold at FF, +5.2 ps, into the scan input of tile 1's adapt_q
  register;
- port hold at FF, +7.0 ps, from in_data[187] to its port register
  (integration notes, section 4);
- the handshake acknowledge legs at SS, +17.0 ps (refresh) and +23.5 ps
  (write) against their 560 ps bound.

The way to closure is recorded in runs/top_closure.rst, whose sections
are named below. The fixes that the release rests on are listed below,
each with its commit:

- 24c13f5: the repeater stage 5_slew opens the router's incremental
  window before it inserts repeaters, and stops when a net with two or
  more pins has no wire (31 open nets in the build of 9f5b588).
- 8c1a8a8: placement no longer flips cells (optimize_mirroring), so the
  top's placement repeats. Two empty-folder builds gave the same
  floorplan, placement and clock tree databases.
- 7eb3a28: the hold repair stage 5_hold after the last route, using
  slower flavours of the same footprint and changing no wire.
- e066f8a, cdb4290, 7203ac1: clock nets that the global router sent round
  a tile are given a direct path along the tile's edge (section "Clock
  detours at global route"). This was the cause of the 202.5 ps flat skew
  of the build of 24c13f5.
- 3b5b8f0: both levels' timing views are characterized over input
  transition; before, every check was taken at a 0 ps edge (section "Tile
  views at zero input transition").
- 0f8219e: clock buffers no longer take their output net's name, which
  had cost 118 nets their parasitics in the ECO stages (section "Clock
  buffers named as their nets").
- b64faef: 5_skew takes the port registers as sign-off does, and moves
  early ones later (section "Build of 0f8219e").

`make handoff` wrote both levels' views from the release build into
build/handoff (24 files): GDS, abstract LEF with a window at every signal
pin, Liberty and SPEF at SS, TT and FF, the final netlists, the func and
shift SDC with every value resolved (they read no other file), and the run
record.

The RTL was frozen at commit 39a2e26 and changed since in 65e637f and
66e04fc, which make the tiles take ORDER2_DEPTH from nlc_pkg and leave the
depth-4 netlists byte-identical. The freeze fixes the die outline of
nlc_top at 311.202 x 248.940 um (1.2501 to 1), as the specification states
in section 10. The sizing parameter
ORDER2_DEPTH is 4, the top of its range, which the first synthesis chose
because it came nearest the planned 29,000 cells a tile. The slice
therefore takes 35 input samples and has six taps and eight memories, as the
interface datasheet states. The planned size is corrected to the measured
one: the tile holds about 23,300 cells routed, and all levels hold about
213,000 cells (213,087 in the current build) against the estimate of about 244,000. Nothing was
added to reach a count.

The landing checks (`make test`) cover sign-off of the function at both
levels (bench, mutants, coverage), the testbench on a build at
ORDER2_DEPTH 2 with its own vectors, the tile flow through placement with its
own checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, `signoff run --early` at both levels, the
floorplan and scan check with its failing case, the fast view merge
(flow/view_merge.py) on a cut of the tile's two fast-corner models with
its failing case, and the mutant proofs.

## Release 1.0

Release 1.0 is the build of commit 10463f6, made from a clean clone into
an empty folder (runs/release_1_0.rst). The commands were `make -j2
signoff`, `make handoff` and `signoff run --release` at both levels.

- Signed off by the `signoff` command: nlc_tile (whole run
  tile_signoff_10 and `--release` tile_release_1, SIGNOFF PASS, 27 groups
  passed) and nlc_top (whole run top_signoff_16 and `--release`
  top_release_1, SIGNOFF PASS, 29 groups passed, the record among them).
- Project checks in the same `make signoff`, all PASS: scan shift (4 and
  37 chains), four-state reset, flat timing, hold signal, Vt mix, IR
  split, LEF pins, and the floorplan checks of both levels.
- Hand-off views: `make handoff` on the release build (24 files in
  build/handoff).
- Open at the release: no item. The thin margins are listed in
  runs/release_1_0.rst, section "Open items".
- Found after the release and repaired in later commits, signed off on
  the build of a424dee (tile_signoff_16, top_signoff_21): the tiles ignored a depth other than 4, the
  crossing bound let the handshake legs exceed what the datasheet's write
  tables need, and shift mode left the registers behind the clock gates
  untimed (runs/release_1_0_repairs.rst).
- An earlier build of commit 24c13f5 was first called release 1.0. That
  clone was built from an empty folder at commit 9f5b588 and then moved to
  24c13f5, and it missed the flat timing (202.5 ps of skew at SS, -12.4 ps
  of hold at FF). It is superseded. Its record stands in
  runs/release_1_0.rst, section "Earlier release build of 24c13f5".

## Use

The project needs the installed tools `signoff`, `yosys`, `openroad`,
`verilator`, `sby` with `z3`, and `python3`, and reads the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. The layout stages and `make signoff` also
need `$PYTHON_EXE`, a Python with the `klayout` module (GDS streaming and
layout pictures), and Icarus Verilog (`iverilog`, `vvp`) for the scan-shift
and reset simulations. `make test` needs Icarus Verilog for the depth-2 bench.

| Command | What it does |
|---|---|
| `make test` | the landing checks: sign-off of the function at both levels, the depth-2 bench, the tile flow through placement, the early constraint checks, the floorplan check, the fast view merge case and the mutant proofs |
| `make vectors` | writes the bench's vectors from the reference model into tests/cases, and those of a build at ORDER2_DEPTH 2 into tests/cases/depth2 |
| `make bench-depth2` | the testbench on nlc_top built at ORDER2_DEPTH 2, with the vectors in tests/cases/depth2 |
| `make tile-place`, `make top-place` | the flow of one level up to placement |
| `make tile-final`, `make top-final` | the flow of one level to GDS and its views (LEF, Liberty per corner, netlist, SPEF) |
| `make handoff` | both levels to GDS, then their hand-off views in build/handoff (integration notes, section 1) |
| `make signoff` | every level to GDS, then the `signoff` command at each level and the project's own checks; every step runs, and the target fails at the end if one did. `make -j2 signoff` runs the tile's sign-off while the top is built |
| `make formal` | the proofs that mutants 3, 15 and 29 change no output, with a failing case for each |
| `make top-picture` | the picture above, from the routed top |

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
