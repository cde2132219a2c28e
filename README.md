# Markethill-NLC

Markethill-NLC is one slice of the nonlinearity corrector of a coherent
optical DSP. In every cycle of smp_clk (1.0625 GHz) it corrects 32
consecutive samples of one tributary with a six-term Volterra model and
adapts the taps by LMS from the error that the downstream equalizer returns.
It is hardened in ASAP7 as one tile (nlc_tile), placed eight times, and a top
level (nlc_top) with eight delay-buffer memories and the slice's own logic.

![nlc_top routed, run top_signoff_10: the top's own cells by unit, per-tile registers in black, tiles 0 to 7 and memories outlined, keep-out hatched](runs/top_final.png)

## Targets and results

The requirement's targets are listed in the following table against the
latest measurement: the build of commit b64faef, a clone of 0f8219e built
from an empty folder and moved to b64faef, where make redid the top's
5_skew and every stage after it (no earlier stage's inputs changed).
Its tile databases equal those of every build since commit 8c1a8a8. The
whole runs of that build are tile_signoff_8 and top_signoff_14 (the
`--record` runs, SIGNOFF PASS) and top_signoff_13 (make's run, before the
record was renewed, with the project's checks). Release 1.0 is an earlier
build (section "Release 1.0"). A run name refers to a record in runs/
(table of runs in runs/runs.csv). Power and IR figures of the top rest on
the memory model's typical Liberty power, so they are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | smp_clk 941 ps, setup at SS, hold at FF | tile: setup +26.1 ps, hold +7.9 ps, signed off | tile_signoff_8 |
| | | top: setup +14.6 ps at SS, hold +2.2 ps at FF (+8.1 ps at SS), every corner and mode, with the tile's timing views, signed off | top_signoff_14 |
| | | flat across both levels: setup +14.6 ps at SS, hold +0.9 ps at FF (func) and +1.9 ps (shift), met; the release build of 24c13f5 missed it (hold -12.4 ps at FF) | top_signoff_13, flat timing check |
| Throughput | at least 32 samples per cycle | 32 | bench run workload |
| Sample latency | at most 13 cycles, port to port | 10 | bench run workload |
| Tap update | all 32 outputs change on the same word | shown for six tap writes, on RTL and on the final netlists | bench run tap_update; gatesim of top_signoff_14 |
| Tile size | about 29,000 cells, depth 2 to 4 | 22,120 at synthesis, 23,353 routed, at the maximum depth of 4; the plan is corrected to these figures | tile_synth_first, tile_signoff_8 |
| Top size | about 12,000 cells of its own | 15,688 at synthesis; 212,835 cells over all levels, against the estimate of about 244,000 | top_signoff_13 (Vt mix check) |
| Outline | rectangle 1.25:1, fixed at RTL freeze | 311.202 x 248.940 um (1.2501), frozen, 77,471 um2 | top_signoff_14 |
| Tile utilization | 58% | 57.95% routed, taps included, in a 85.050 x 65.880 um die | tile_signoff_8 (floorplan check) |
| Channels | at most 12 um, repeaters and per-tile registers only | 9 channels of 2.184 to 11.958 um; 0 of 3,907 channel cells are other logic; 1,532 of 1,600 per-tile copies reached from their tile pins, within 12 um of their tile (68 behind a wider fanout not reached) | top_signoff_13 (floorplan check) |
| Keep-out | 22 x 22 um at 40% / 30%, M1 to M5 | placed, blocked, 19.0 um from the nearest tile | top_signoff_13 (floorplan check) |
| Skew | at most 100 ps over every smp_clk register and memory, flat | 93.4 ps at SS and 64.8 ps at FF over 15,328 clock pins (met); memories 32.0 to 35.8 ps ahead of the registers' mean at SS (32.8 to 36.7 at FF); the release build of 24c13f5 missed it (202.5 / 180.1 ps, tile 0 late by about 170 ps) | top_signoff_13 (flat timing), runs/top_closure.rst ("Build of 0f8219e") |
| Port skew | within 5% of the period of the mean | 44.7 ps at SS, 32.7 ps at TT, 32.1 ps at FF, against 47.05 ps | top_signoff_14 |
| Slew | 0.32 ns | tile 0.213 ns; top 0.290 ns; clock pins 49.6 ps at TT (60 ps) | tile_signoff_8, top_signoff_14 |
| IR drop | 3% per rail, 0.3% tile, 2.7% top (estimates) | tile 0.223% / 0.186%; top 2.268% / 2.146%; sum 2.492% / 2.333% | tile_signoff_8, top_signoff_13 (IR split check) |
| Power | on the sustained workload (estimate) | tile 12.83 mW; top 177.9 mW with eight tiles and eight memories | tile_signoff_8, top_signoff_14 |
| Vt mix | SLVT at most 28% of cells | 0.32% of 212,835 cells over all levels | top_signoff_13 (Vt mix check) |
| Port budgets | 425 / 375 / 515 ps, ring 2.0 ns | timing and sdc checks of both whole runs | tile_signoff_8, top_signoff_14 |
| Hold signal | worst slack for each tile reported | setup at least 97.4 ps at SS, hold at least 67.2 ps at FF, every tile | top_signoff_13 (hold-signal report) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20, and survivors 3, 15 and 29 proved equivalent | top_signoff_14, make formal |
| Write spacing | outcome stated below the least spacing | refused at 4 to 6 ring cycles, taken from 7, at every phase | bench run write_spacing |

## Status

The build of commit b64faef meets every target of the specification: the
`signoff` command signs off both levels (tile_signoff_8 and
top_signoff_14, SIGNOFF PASS) and every project check passes on its
netlists and layouts, flat timing among them (top_signoff_13). `make signoff` on commit
b2729ea, which adds that record, passed in the same clone: SIGNOFF PASS
for both levels (tile_signoff_9, top_signoff_15) and every project check,
and signoff/pending is now empty. It is not yet the release: the build was
made from an empty folder at commit 0f8219e and moved to b64faef, where
make redid the top's 5_skew and every stage after it, rather than built
from an empty folder on one commit; an empty-folder build of b64faef had
reached the top's route (below). Release 1.0 (24c13f5) misses the flat
timing.

Three causes of the flat misses are now fixed in the flow, and no build
with all three has yet reached sign-off:

- Clock detours (commits e066f8a, cdb4290, 7203ac1). The global router
  gives clock nets no precedence, and the channels between the lower tile
  rows are full, so it sent the last clock nets into tiles 0, 1, 2 and 4
  round their tiles (157 to 355 um of guides for loads 45 to 62 um away).
  The route stage, and the ECO stages that route again, now give every
  clock net with up to four loads whose guides are longer than 1.5 times
  its loads' distance plus 20 um a direct path along the tile's edge
  (specification section 4; runs/top_closure.rst, section "Clock detours
  at global route").
- Timing views at zero input transition (commit 3b5b8f0). The tile's views
  gave each input one setup and one hold value, taken at a 0 ps edge, so
  the top read paths into a tile optimistically: at SS the tile's path
  from hold_in to hold_h1_reg is 20.6 ps slower at 80 ps of data slew than
  at none, and the top delivers 120 to 259 ps there. A flat setup miss of
  25.9 ps into tile 1 on the 7203ac1 build read +10.1 ps through the view.
  Both levels' views are now characterized over 0 to 320 ps at data
  inputs and 0 to 60 ps at clocks, setup at the slowest data edge and hold
  at the slowest clock edge, and the fast view's clock-to-output tables at
  the fastest clock edge (specification section 8; runs/top_closure.rst,
  section "Tile views at zero input transition").
- Clock buffers named as their nets (commit 0f8219e). The top's clock
  builder named 47 buffers after their output nets, and sta then dropped
  those nets' nodes from the flow's SPEF, leaving 118 of the top's nets,
  the tile spokes among them, without parasitics in every ECO stage and in
  5_skew's flat balance. The buffers now take the suffix _buf, and every
  stage stops on an instance named as a net (runs/top_closure.rst, section
  "Clock buffers named as their nets").

An empty-folder build of 0f8219e signed off the tile (its databases equal
those of the earlier builds: SIGNOFF PASS, setup +26.1 ps, hold +7.9 ps)
and routed the top with 0 violations, ten clock nets on direct paths and
every net annotated. Read flat on that route before any ECO stage (flow
extraction, outside make): setup +8.5 ps at SS, where the top's own
reading through the new views gives -7.9 ps; hold -12.4 ps at FF on a top
scan path, the same path and figure as the top's own reading, which the
ECO rounds repair; spread 111.0 ps at SS and 64.9 ps at FF, with the
tiles' registers at 459.0 to 521.9 ps and the top's own at 410.9 to 509.4
ps, for 5_skew to balance. Through its ECO stages (runs/top_closure.rst,
section "Build of 0f8219e"), the top's own reading went to +3.0 ps setup
and +0.8 ps hold after the second ECO round and +1.6 / -0.7 ps after the
repeater stage's route; 5_skew took the flat spread at SS from 111.3 to
93.4 ps and setup to +14.6 ps, and 5_hold, in its first build in make,
took hold at FF from -0.7 to +2.2 ps with one flavour swap. Read flat on
5_hold in the same way, every item passes: setup +14.6 ps at SS, hold
+0.9 ps at FF (func) and +1.9 ps (shift), spread 93.4 ps at SS and 64.8 ps
at FF. `make signoff` on that build then gave:

- nlc_tile: SIGNOFF PASS (tile_signoff_7), the same figures as
  tile_signoff_5.
- nlc_top: SIGNOFF FAIL (top_signoff_12) on port skew at SS alone, 55.7 ps
  against 47.05 ps (23 of 627 port registers over, the err_data registers
  u_delay_buffer.error_e0 early), and on its record, whose cell area and
  wire length differ by more than 2% from the release build's and which a
  `--record` run renews. Setup +14.6 ps at SS, hold +2.2 ps at FF,
  clock-pin slew 49.6 ps, IR 2.268% (estimate), 177.9 mW (estimate), 0 DRC
  violations.
- Every project check passed on sign-off's netlists and extraction, flat
  timing among them for the first time: setup +14.6 ps at SS, hold +0.9 ps
  at FF (func) and +1.9 ps (shift), spread 93.4 ps at SS and 64.8 ps at FF
  over all 15,328 smp_clk register and memory clock pins.

5_skew had balanced only late port registers, of a set found by a
netlist search six cells deep that left out the err_data registers.
Commit b64faef takes the port registers from the timed paths to and from
the ports, as sign-off does, and also moves early ones later. The build
was moved to b64faef, where make redid 5_skew and every stage after it:
make's whole run of the top (top_signoff_13) then failed on its record
alone, port skew 44.7 ps at SS against 47.05 ps, and every project check
passed again with the same flat figures. The `--record` runs on that
build read SIGNOFF PASS at both levels (tile_signoff_8, top_signoff_14),
and runs/signoff.csv holds their figures (commit b2729ea). `make signoff`
on b2729ea in the same clone then passed at both levels with every
project check (tile_signoff_9, top_signoff_15). An empty-folder build of
b64faef, started beside it, was stopped in the top's route by the
kernel's out-of-memory killer while both sign-off runs ran
(runs/top_closure.rst, section "Build of 0f8219e"). The top's floorplan,
placement and clock tree of the two empty-folder builds are the same
files.

nlc_tile passed a whole `signoff run` at 58% utilization (SIGNOFF PASS, run
tile_signoff_2), again with the same figures in the clean build of commit
9f5b588 (run tile_signoff_3), and `signoff run --release` (SIGNOFF PASS,
runs/release_1_0.rst).

nlc_top, as built from commit 24c13f5, passed its whole run, recorded in
runs/signoff.csv (run top_signoff_10, SIGNOFF PASS, 28 groups passed):
setup +16.5 ps at SS and hold +4.5 ps at FF over every corner and mode, no
pin over the slew limit (worst 0.291 ns at SS), port skew 41.5 ps, clock-pin
slew 49.8 ps, static IR 2.269% / 2.108% (estimates), power 178.2 mW
(estimate), 0 DRC violations, no open net. `signoff run --release` of the
same build gave SIGNOFF PASS too (29 groups passed, the record among them). The earlier build of 9f5b588 (run
top_signoff_8) had failed on 31 open nets: the repeater stage 5_slew
inserted its repeaters before the global router's incremental window
opened, so their output nets got no route guide and no wire, which the
detailed route did not report. Commit 24c13f5 opens the window first and
stops the stage when any net with two or more pins has no wire.

On that build's netlists and layouts the project's checks pass but one:
scan shift of both levels (4 and 37 chains), the four-state reset (0 of 47
control outputs unknown), the hold-signal report (setup at least 73.2 ps at
SS, hold at least 67.7 ps at FF), the Vt mix (0.35% SLVT), the IR split
(2.497% VDD, 2.319% VSS over both levels), the abstracts' pin access and the
floorplan checks of both levels. Flat timing misses there, and stood in
signoff/pending (flat_timing) until the build of b64faef met it:

- skew over every smp_clk register and memory clock pin: 202.5 ps at SS and
  180.1 ps at FF, against 100 ps;
- flat hold at FF: -12.4 ps in func mode at g_tile[0].u_tile/x_q[14]_reg/D
  and -10.3 ps in shift mode at g_tile[0].u_tile/adapt_q_reg/D.

Both come from tile 0's clock, which arrives about 170 ps after the other
tiles'. Tile 0 is placed flipped, with its clock pin facing the channel
between tiles 0 and 2; that channel is full, and the global route took the
last net of the tile's clock chain around the tile (about 240 um, 42.9
fF). The top's clock ECO stage, 5_skew, moves a tile by flavour swaps of
its delay stages, about 25 ps at most. Sign-off times each tile by its
view, from the tile's clock pin, and does not see the miss. A stage that
takes delay stages out in front of a late tile, with every wire routed
again, has been written and tried on this build's database outside the
flow (runs/top_closure.rst, section "Stage bypass trial"): it routed clean
and read a flat spread of 119.7 ps at SS, still over 100 ps, and it is not
in the flow.

A second build of the same flow from an empty folder showed that the flat
skew turns on that one route: there tile 0's last clock net took no
detour, and the flat skew read 87.6 ps at SS and 74.5 ps at FF, within the
target. That build fails sign-off by 0.069 ps of hold at FF on one scan
path, since the routes of the last ECO stages took hold from +6.0 ps to
-0.1 ps and no stage after them repaired hold. A stage that does, 5_hold
(slower flavours of the same footprint on the worst hold paths, no wire
change), is now in the flow; on that build's database it took hold to
+2.3 ps with two swaps and setup unchanged, and has not been built
through sign-off. The second build also showed that the top's placement
does not repeat: optimize_mirroring flipped 22 edge
registers differently (runs/top_closure.rst, sections "Second clean
build" and "Placement repeatability"). Commit 8c1a8a8 takes that step out
of the placement of both levels; the empty-folder build of the current
flow has placed both levels with it (the tile signed off), and whether two
builds of the top then repeat has not been tested.

`make handoff` wrote both levels' views from the same builds into
build/handoff (24 files): GDS, abstract LEF with a window at every signal
pin, Liberty and SPEF at SS, TT and FF, the final netlists, the func and
shift SDC with every value resolved (they read no other file), and the run
record.

The RTL is frozen at commit 39a2e26 (the last change under rtl/), and the
freeze fixes the die outline of nlc_top at 311.202 x 248.940 um (1.2501 to
1), as the specification states in section 10. The sizing parameter
ORDER2_DEPTH is 4, the top of its range, which the first synthesis chose
because it came nearest the planned 29,000 cells a tile. The slice
therefore takes 35 input samples and has six taps and eight memories, as the
interface datasheet states, and all levels hold about 213,000 cells rather
than the estimated 244,000. Nothing was added to reach a count.

The landing checks (`make test`) cover sign-off of the function at both
levels (bench, mutants, coverage), the tile flow through placement with its
own checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, `signoff run --early` at both levels, the
floorplan and scan check with its failing case, the fast view merge
(flow/view_merge.py) on a cut of the tile's two fast-corner models with
its failing case, and the mutant proofs.

## Release 1.0

Release 1.0 is the build of commit 24c13f5; its release runs were made on
commit 8ed6586, which changes records only (runs/release_1_0.rst).

- Signed off by the `signoff` command: nlc_tile (`signoff run --release`
  SIGNOFF PASS, whole run tile_signoff_3) and nlc_top (`signoff run
  --release` SIGNOFF PASS, whole run top_signoff_10, whose record
  runs/signoff.csv held until commit b2729ea renewed it with the b64faef
  build's).
- Hand-off views: `make handoff` on that build (24 files).
- Open in that build: flat timing (the flat_timing row of signoff/pending
  until the build of b64faef met it; Status). Flat skew over every smp_clk
  register and memory clock pin is 202.5 ps at SS and 180.1 ps at FF
  against 100 ps, and flat hold is -12.4 ps at FF in func mode and -10.3 ps
  in shift mode at tile 0's input registers. The design is therefore not
  signed off to the specification.
- The release does not fully meet its own rule of a build from an empty
  folder on the release commit: the clone was built from an empty folder
  at commit 9f5b588 and moved to the release commit, where make redid the
  stages whose inputs had changed (the top's 5_slew and every stage after
  it, both sign-off runs and the project's checks).
- A second build of the same flow from an empty folder (commits b9d2be3
  and afb43cc, whose stage inputs equal 24c13f5's) did not repeat it. The
  tile came out bit for bit the same and passed its whole run
  (tile_signoff_4) and `--release`. The top's placement flipped 22 edge
  registers differently, every later stage parted, and its whole run
  (top_signoff_11) fails hold at FF by 0.069 ps on one scan path
  (u_feed_in.data_p0[19]_reg to data_p0[3]_reg/SI), while the flat skew
  there meets the target (87.6 ps at SS, 74.5 ps at FF). No release run was
  made from it. The placement is made repeatable in commit 8c1a8a8, after
  the release, and a hold repair after the last route (stage 5_hold) is
  added after it; neither has been built through the top's sign-off.

## Use

The project needs the installed tools `signoff`, `yosys`, `openroad`,
`verilator`, `sby` with `z3`, and `python3`, and reads the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. The layout stages and `make signoff` also
need `$PYTHON_EXE`, a Python with the `klayout` module (GDS streaming and
layout pictures), and Icarus Verilog (`iverilog`, `vvp`) for the scan-shift
and reset simulations.

| Command | What it does |
|---|---|
| `make test` | the landing checks: sign-off of the function at both levels, the tile flow through placement, the early constraint checks, the floorplan check, the fast view merge case and the mutant proofs |
| `make vectors` | writes the bench's vectors from the reference model into tests/cases |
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
