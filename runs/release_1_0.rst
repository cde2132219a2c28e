.. ============================================================================
.. release_1_0.rst : release 1.0 from a clean checkout
.. ============================================================================

Release 1.0
===========

Release 1.0 is the build of commit 10463f6, made from a clean clone into an
empty folder. Every stage of both levels ran from RTL in that one build,
and no stage was carried over from another build. The commits after
10463f6 change records and documents only: no file that a stage, a
sign-off run or a project check reads changes after it. runs/signoff.csv
is the exception, and it is read only by sign-off's record check; its
figures are unchanged.

An earlier build of commit 24c13f5 was first called release 1.0. It did
not meet the rule of a build from an empty folder, and it missed the flat
timing. Its record stands below, in section "Earlier release build of
24c13f5".

Checkout
--------

``git clone`` of commit 10463f6 into /var/cache, with no build folder, on
the machine's installed tools: signoff 1.6d, Yosys 0.69, OpenROAD 26Q2,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.12, and SBY with Z3
4.13.3. Every stage runs at a fixed thread count: 4 for every tile stage
and for the top's stages before the route, and 12 for the top's route and
for the stages that route again (5_eco, 5_eco2, 5_slew). The clone had no
copy of the locked limits beside it, as on CI, so its lock check had
nothing to compare (N/A). ``signoff lock`` in the working checkout read
``LOCK PASS`` (0 of 2 locked files missing or changed).

Commands
--------

Times are UTC, 2026-12-27 to 2026-12-28:

====================================================================  =============  ==============================================
Command                                                               Time           Result
====================================================================  =============  ==============================================
``git clone`` of commit 10463f6, no build folder                      21:14          .
``make -j2 signoff``: tile synthesis to views                         21:14 - 21:30  routed, 0 violations
``make -j2 signoff``: ``signoff run signoff/nlc_tile.toml``           21:30 - 21:33  SIGNOFF PASS (tile_signoff_10)
``signoff run signoff/nlc_tile.toml -j 4 --release``                  21:51 - 21:58  SIGNOFF PASS (tile_release_1)
``make -j2 signoff``: top synthesis                                   21:14          15,688 cells of its own
``make -j2 signoff``: top floorplan, placement, clock tree            21:30 - 21:37  3,092 hold buffers
``make -j2 signoff``: top route (5_route, 5_names)                    21:37 - 22:24  0 violations; setup -7.9 ps, hold -12.4 ps
``make -j2 signoff``: first ECO round (5_eco)                         22:24 - 22:55  0 violations; 238 cells changed
``make -j2 signoff``: second ECO round, swaps (5_eco2, 5_vt)          22:55 - 23:25  0 violations; setup +3.0 ps, hold +0.8 ps
``make -j2 signoff``: repeaters (5_slew)                              23:25 - 23:55  0 violations; 5 repeaters, 0 pins over
``make -j2 signoff``: clock balance (5_skew), hold repair (5_hold)    23:55 - 23:59  flat 93.4 ps; ports 43.3 ps; hold +2.2 ps
``make -j2 signoff``: finish, GDS, views                              23:59 - 00:03  .
``make -j2 signoff``: ``signoff run signoff/nlc_top.toml``            00:03 - 00:12  SIGNOFF PASS (top_signoff_16)
``make -j2 signoff``: project checks                                  00:12 - 00:19  every check passes
``signoff run signoff/nlc_top.toml -j 6 --release``                   00:15 - 00:32  SIGNOFF PASS (top_release_1)
``make handoff``                                                      00:24 - 00:25  24 files in build/handoff
``make top-picture``                                                  00:26          runs/top_final.png
====================================================================  =============  ==============================================

``make -j2 signoff`` ended without an error line: the target prints ``make
signoff: a step above failed`` and make an error line when any step
fails, and its log has neither. Its exit status was not captured; that of
the second ``make signoff`` below was 0. ``make handoff`` ended with exit
status 0.

Every stage of the top read the same as in the build of 0f8219e
(runs/top_closure.rst, section "Build of 0f8219e"), which made
every stage before 5_skew with the same inputs. The extractions of
5_route, 5_eco, 5_eco2 and 5_slew are the same as that build's, but for
their date lines, and the top's final netlist and DEF are the same files
as those of that build after it was moved to b64faef (top_signoff_15).
The tile's final database and netlist, and the top's floorplan, placement
and clock tree databases, are the same files as those of the empty-folder
build of b64faef (a clean clone stopped in its route). The
figures of both whole runs equal those of tile_signoff_9 and
top_signoff_15, to the last digit that report.json holds, except the time
that the RTL simulation took.

Verdicts
--------

nlc_tile, whole run in ``make signoff`` (tile_signoff_10) and ``--release``
(tile_release_1)::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

nlc_top, whole run in ``make signoff`` (top_signoff_16); its record check
passed against runs/signoff.csv (17 of 17 items)::

    SIGNOFF PASS nlc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

nlc_top, ``--release`` (top_release_1)::

    SIGNOFF PASS nlc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Project checks in ``make signoff`` (``make checks tile-check-final
top-check``)::

    scan shift: PASS  nlc_tile, 4 chains in 1 Icarus runs (22 s), 0 misses
    scan shift: PASS  nlc_top, 37 chains in 9 Icarus runs (428 s), 0 misses
    reset X: PASS  0 of 47 control outputs unknown after reset
    flat timing: PASS  0 misses in 4 sessions (79 s)
    hold signal: PASS  0 misses in 2 sessions (81 s)
    vt mix: PASS  0.32 % of 212835 cells over all levels (at most 28 %)
    ir split: PASS  2 rails, 0 misses
    lef pins: PASS  nlc_tile 316 signal pins, 0 listed; nlc_top 718 signal pins, 0 listed
    floorplan, nlc_tile final: every item PASS (utilization 57.95%)
    floorplan, nlc_top final: every item PASS (channel cells 0 of 3907; 1532 of 1600 per-tile copies reached)

The flat timing check, across both levels with sign-off's netlists and
extraction::

    PASS  setup func  slow  worst slack     14.6 ps  at u_tap_accum.accumulator[1][27]_reg/D
    PASS  hold  func  slow  worst slack      5.1 ps  at u_feed_out.g_tile[2].y_g1[6]_reg/D
    PASS  skew  smp_clk slow    93.4 ps (at most 100) over 15328 clock pins, 416.5 ps at tile_x[391]_reg/CLK to 509.8 ps at u_feed_in.data_p0[2]_reg/CLK
    INFO  memories smp_clk slow  8 clock pins 32.0 to 35.8 ps ahead of the registers' mean
    PASS  setup func  fast  worst slack    221.7 ps  at u_delay_buffer.error_e0[32]_reg/D
    PASS  hold  func  fast  worst slack      0.9 ps  at u_feed_out.g_tile[1].y_g1[6]_reg/D
    PASS  skew  smp_clk fast    64.8 ps (at most 100) over 15328 clock pins
    INFO  memories smp_clk fast  8 clock pins 32.8 to 36.7 ps ahead of the registers' mean
    PASS  hold  shift slow  worst slack     26.1 ps  at u_delay_buffer.read_bank_reg/SI
    PASS  hold  shift fast  worst slack      1.9 ps  at u_delay_buffer.read_bank_reg/SI

make signoff on the records commit
----------------------------------

The same clone was then moved to commit 4e4751c, which adds these
records and changes records and documents only. ``make -j2 signoff`` was
run there again, from 00:34 to 00:53, and ended with exit status 0. (A
start a few seconds before it, made while the clone still stood at
10463f6 because the move had failed on the picture that ``make
top-picture`` had rewritten, was stopped at once. It had only emptied the
output folders of make's two sign-off runs.) make
redid no stage: no synthesis or layout tool ran. Both sign-off runs and
the project's checks ran again:

- nlc_tile: SIGNOFF PASS, 27 groups passed (tile_signoff_11);
- nlc_top: SIGNOFF PASS, 29 groups passed, the record among them
  (top_signoff_17);
- every project check: PASS.

Their figures equal those of tile_signoff_10 and top_signoff_16, except
the time that the RTL simulation took.

Port margins
------------

The least port-path slacks of top_signoff_16, read from its timing
reports (``timing/<mode>/<corner>/sta.tsv`` of the run; a reading, not a
check), are listed in the following table. Inputs count as paths from a
port to a register; the recovery paths of the resets are left out.

==========  ================  ===============  ===============  =============================================
Mode        Path              SS               TT               FF
==========  ================  ===============  ===============  =============================================
func        input setup       +48.6 ps         +162.9 ps        +225.6 ps
func        input hold        +20.8 ps         +10.6 ps         +6.9 ps (scan_in[34] to u_delay_buffer.read_bank_reg/SI)
func        output setup      +34.2 ps         +155.4 ps        +237.8 ps (scan_out[28] at every corner)
func        output hold       +67.1 ps         +44.3 ps         +32.5 ps (out_data[179] at every corner)
shift       input hold        +20.8 ps         +10.6 ps         +6.9 ps
shift       output hold       +67.1 ps         +44.3 ps         +32.5 ps
==========  ================  ===============  ===============  =============================================

The least input setup at SS is at err_data[59] into
u_delay_buffer.error_e0[59]_reg. In shift mode every setup margin is above
5.1 ns.

Figures against the README
--------------------------

Each line of the README's table of targets was set beside the figure of
this build. The README's table before this release gave the figures of
the moved build of b64faef (tile_signoff_8, top_signoff_13 and
top_signoff_14). Every line agrees to the last digit given, and the table
now cites this build's runs:

==================  ===================================================================  =====
README line         This build                                                           Agree
==================  ===================================================================  =====
Clock, tile         setup +26.1 ps, hold +7.9 ps (tile_signoff_10)                       yes
Clock, top          setup +14.6 ps at SS, hold +2.2 ps at FF, +8.1 ps at SS              yes
Clock, flat         setup +14.6 ps at SS, hold +0.9 ps at FF (func), +1.9 ps (shift)     yes
Throughput          32 samples per cycle (bench, both runs)                              yes
Sample latency      10 cycles (bench, both runs)                                         yes
Tap update          bench run tap_update on RTL; gatesim tap_update on each level's      yes
                    final netlist from four initial states (tile_signoff_10,
                    top_signoff_16)
Tile size           22,120 at synthesis, 23,353 placed                                   yes
Top size            15,688 at synthesis; 212,835 cells over all levels (Vt mix check)    yes
Outline             311.202 x 248.940 um, 1.2501 to 1, 77,470.6 um2                      yes
Tile utilization    57.95% in 85.050 x 65.880 um (5,603.1 um2)                           yes
Channels            9 channels of 2.184 to 11.958 um; 0 of 3,907 channel cells other     yes
                    logic; 1,532 of 1,600 per-tile copies reached
Keep-out            22 x 22 um at 124.481, 74.682 um, M1 to M5, 19.0 um from a tile      yes
Skew, flat          93.4 ps at SS, 64.8 ps at FF over 15,328 pins; memories 32.0 to      yes
                    35.8 ps ahead at SS, 32.8 to 36.7 ps at FF
Port skew           44.7 ps at SS, 32.7 ps at TT, 32.1 ps at FF (47.05 ps)               yes
Slew                tile 0.213 ns at SS and 0.220 ns at FF; top 0.290 ns at SS; clock    corrected
                    pins 49.6 ps at TT. The README gave the tile's SS figure alone,
                    and now gives its worst corner, FF
IR drop             tile 0.223% / 0.186%; top 2.268% / 2.146%; sum 2.492% / 2.333%       yes
Power               tile 12.83 mW; top 177.9 mW (estimates)                              yes
Vt mix              0.32% SLVT of 212,835 cells                                          yes
Port budgets        timing and sdc checks pass at both levels                            yes
Hold signal         setup at least 97.4 ps at SS, hold at least 67.2 ps at FF            yes
Coverage, mutants   100% lines, 100% branches; 27 of 30 and 20 of 20 (top)               yes
Write spacing       bench run write_spacing passes (top_signoff_16, bench and gatesim)   yes
==================  ===================================================================  =====

Open items
----------

signoff/pending is empty, and both levels are signed off. Nothing of the
specification is open. The thin margins, and what was not done, are:

- Port skew at SS is 44.7 ps against 47.05 ps, a margin of 2.4 ps. The
  earliest port registers, u_delay_buffer.error_e0 behind the error path's
  clock gates, have every clock stage at the slowest flavour, so 5_skew
  cannot move them later.
- Flat hold at FF is +0.9 ps, on the path from tile 1's output to its G1
  register u_feed_out.g_tile[1].y_g1[6]_reg. Sign-off times each tile by
  its view and reads +2.2 ps at the top.
- The least port hold margin is +6.9 ps at FF, from scan_in[34] to
  u_delay_buffer.read_bank_reg/SI.
- 5_skew's goal for the flat spread is 85 ps, and it reached 93.4 ps. What
  is left lies in the top's own registers: u_feed_in.data_p0 shares its
  leaf buffers and has no stage of its own.
- The ECO stages' read of the flow's SPEF does not stop on a SPEF name
  that sta cannot place. Only 5_skew's flat read does. The one known cause,
  buffers named as their nets, is removed, and every stage now stops on
  it.
- The power and IR figures of the top are estimates: each memory counts
  at its model's typical Liberty power.
- Two empty-folder builds of the top (this one and the clean clone of
  b64faef) gave the same databases up to the clock tree. The builds of
  0f8219e and of 10463f6 gave the same extractions through 5_eco2 and the
  same sign-off figures. Repeatability beyond that was not tested.

Earlier release build of 24c13f5
--------------------------------

The record of the earlier build follows, as it was written.

Checkout
~~~~~~~~

The release build was started from a clean clone of commit 9f5b588 into
an empty folder with no build folder, on the machine's installed tools:
signoff 1.6d, Yosys 0.69, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog
13.0, KLayout 0.30.12, SBY with Z3 4.13.3. That build ran every stage of
both levels from RTL (first table below). Its top failed sign-off on 31
open nets left by the repeater stage 5_slew (run top_signoff_8,
runs/top_closure.rst). The stage was mended in commit 24c13f5, the clone
was moved to that commit, and ``make -j2 signoff`` was run in it again: make
redid the stages whose inputs had changed, the top's 5_slew and every stage
after it, with both levels' sign-off runs and the project's checks (second
table). The release runs were made on commit 8ed6586, which changes records
only.

So the release does not fully meet its own rule: the release commit was
not built from an empty build folder. Every stage before the top's 5_slew
comes from the build of 9f5b588, whose inputs to those stages are the same
content (the stages are redone when their inputs' content changes). A build
of the release commit from an empty folder was not run.

The flow runs at a fixed thread count: 4 for every stage of the tile and the
top, 12 for the top's route and its stages that route again (5_eco, 5_eco2,
5_slew). The clone had no copy of the locked limits beside it, as on CI, so
its lock check had nothing to compare (N/A); ``signoff lock`` in the working
checkout read ``LOCK PASS`` (0 of 2 locked files missing or changed).

Commands
~~~~~~~~

Build of commit 9f5b588 from an empty folder (times UTC, 2026-12-26):

====================================================================  =============  ==============================
Command                                                               Time           Result
====================================================================  =============  ==============================
``git clone`` of commit 9f5b588, no build folder                      13:33          .
``make -j2 signoff``: tile synthesis to views                         13:33 - 13:55  routed clean, 0 violations
``make -j2 signoff``: ``signoff run signoff/nlc_tile.toml``           13:55 - 14:00  SIGNOFF PASS (tile_signoff_3)
``make -j2 signoff``: top synthesis                                   13:33          15,688 cells of its own
``make -j2 signoff``: top floorplan, placement, clock tree            13:55 - 14:05  slack +13.8 / +9.9 ps
``make -j2 signoff``: top route (5_route, twelve threads)             14:05 - 15:28  0 violations
``make -j2 signoff``: top ECO rounds (5_eco, 5_eco2)                  15:29 - 16:56  0 violations each
``make -j2 signoff``: top flavour swaps (5_vt)                        16:56 - 16:57  12 swaps
``make -j2 signoff``: top repeaters (5_slew, four threads)            16:57 - 18:41  31 repeaters, nets left open
``make -j2 signoff``: top clock balance (5_skew), finish, GDS, views  18:41 - 18:55  flat spread 202.2 ps at SS
``make -j2 signoff``: ``signoff run signoff/nlc_top.toml``            18:55 - 19:13  SIGNOFF FAIL (top_signoff_8)
====================================================================  =============  ==============================

The same clone moved to commit 24c13f5 (5_slew mended), then to 8ed6586:

====================================================================  =============  ==============================
Command                                                               Time           Result
====================================================================  =============  ==============================
``make -j2 signoff``: ``signoff run signoff/nlc_tile.toml``           19:52 - 20:00  SIGNOFF PASS
``make -j2 signoff``: top repeaters (5_slew, twelve threads)          19:52 - 20:40  0 pins over, every net routed
``make -j2 signoff``: top clock balance (5_skew)                      20:40 - 20:48  flat spread 202.5 ps at SS
``make -j2 signoff``: top finish, GDS, views                          20:48 - 20:54  .
``make -j2 signoff``: ``signoff run signoff/nlc_top.toml``            20:54 - 21:19  FAIL on 5 stale pending rows (top_signoff_9)
``make -j2 signoff``: project checks                                  21:19 - 21:34  all pass but flat timing
``signoff run signoff/nlc_top.toml -j 6 --record``                    21:21 - 21:52  SIGNOFF PASS (top_signoff_10)
``signoff run signoff/nlc_tile.toml -j 4 --release``                  21:55 - 22:09  SIGNOFF PASS
``signoff run signoff/nlc_top.toml -j 6 --release``                   21:55 - 22:25  SIGNOFF PASS
``make handoff``                                                      22:29 - 22:31  24 files in build/handoff
====================================================================  =============  ==============================

``make -j2 signoff`` ended with exit status 2: the top's whole run failed
on the pending rows that it showed to be stale (nlc_top:electrical,
parasitics, lvs and routing, removed in commit 1d0b2a0, and the record row
with them), and the flat timing check failed. The recorded run
top_signoff_10 was made on the same build after the rows were removed.

Verdicts
~~~~~~~~

nlc_tile, whole run (tile_signoff_3) and ``--release``::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

nlc_top, whole run recorded (top_signoff_10)::

    SIGNOFF PASS nlc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

nlc_top, ``--release``::

    SIGNOFF PASS nlc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Project checks (``make checks tile-check-final top-check``)::

    scan shift: PASS  nlc_tile, 4 chains in 1 Icarus runs (74 s), 0 misses
    scan shift: PASS  nlc_top, 37 chains in 9 Icarus runs (1244 s), 0 misses
    reset X: PASS  0 of 47 control outputs unknown after reset
    hold signal: PASS  0 misses in 2 sessions
    vt mix: PASS  0.35 % SLVT of 214050 cells over all levels
    ir split: PASS  2 rails, 0 misses
    lef pins: PASS  nlc_tile 316, nlc_top 718 signal pins, 0 listed
    floorplan (tile and top, final): PASS
    flat timing: FAIL  4 misses in 4 sessions

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line of the README's table of targets was set beside the figure that
this build gave. The tile's lines (clock, tile size, tile utilization, the
tile's slew, IR and power) agree with the tile's runs tile_signoff_2 and
tile_signoff_3 to the last digit given (die 5,603.1 um2, utilization
57.93%, 23,353 cells placed, setup +25.5 ps at SS, hold +7.1 ps at FF,
power 12.806 mW, IR drop 0.228% VDD). The top's lines were written from
this build's runs (top_signoff_10 and the project's checks): setup +16.5 ps
at SS, hold +4.5 ps at FF, port skew 41.5 / 36.9 ps, clock-pin slew 49.8
ps, worst slew 0.291 ns, IR 2.269% / 2.108%, IR split 2.497% / 2.319%, power
178.2 mW, 214,050 cells over all levels, 0.35% SLVT, channels with 0 of
4,416 cells of other logic, hold signal at least 73.2 ps (setup, SS) and
67.7 ps (hold, FF), flat skew 202.5 / 180.1 ps and flat hold -12.4 ps.

Second build from an empty folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To meet the rule of a build from an empty folder, a second clone, of
commit b9d2be3, whose flow is that of 24c13f5 (no input of any stage
differs: ``git diff 24c13f5 b9d2be3 -- flow rtl constraints designs model
design.json Makefile`` is empty), was built by ``make -j2 signoff`` from an
empty folder. It started at 22:31 UTC on 2026-12-26 and was cut in the
top's route when that session ended, with the tile and the top up to its
clock tree finished. At 23:48 the clone was moved to commit afb43cc, which
changes documents, records and the text of one pending row, and ``make
-j2 signoff`` was run again: it kept every finished stage, since no
stage's inputs had changed, and started the top's route again.

====================================================================  =============  ==============================
Command                                                               Time           Result
====================================================================  =============  ==============================
``git clone`` of commit b9d2be3, no build folder                      22:31          .
``make -j2 signoff``: tile synthesis to views                         22:31 - 22:59  the same databases as before, bit for bit
``make -j2 signoff``: top synthesis, floorplan, placement, tree       22:31 - 23:14  placement differs (22 edge registers flipped)
(session cut; clone moved to afb43cc)                                 23:48          .
``make -j2 signoff``: ``signoff run signoff/nlc_tile.toml``           23:48 - 23:57  SIGNOFF PASS (tile_signoff_4)
``signoff run signoff/nlc_tile.toml --release``                       23:57 - 00:04  SIGNOFF PASS
``make -j2 signoff``: top route (5_route)                             23:48 - 01:13  0 violations
``make -j2 signoff``: top ECO rounds (5_eco, 5_eco2)                  01:14 - 03:10  0 violations each
``make -j2 signoff``: top flavour swaps (5_vt)                        03:10 - 03:14  40 swaps
``make -j2 signoff``: top repeaters (5_slew)                          03:14 - 04:24  every net routed
``make -j2 signoff``: clock balance (5_skew), finish, GDS, views      04:24 - 04:39  flat spread 87.6 ps at SS
``make -j2 signoff``: ``signoff run signoff/nlc_top.toml``            04:40 - 04:58  SIGNOFF FAIL (top_signoff_11)
``make -j2 signoff``: project checks                                  05:00 -        running at landing
====================================================================  =============  ==============================

The top's whole run, top_signoff_11::

    FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -6.9e-05 ns (at least 0), u_feed_in.data_p0[19]_reg/QN to
               u_feed_in.data_p0[3]_reg/SI; 1 of 11394 endpoints miss, by 6.9e-05 ns in all
    FAIL  record       15 of 17 items passed
          fail cell_area_um2: 3968.5, recorded as 4127.9 (within 82.6)
          fail wire_length_um: 6.2409e+05, recorded as 6.395e+05 (within 1.28e+04)
    SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: slack, record

Every other group passed: setup +14.85 ps at SS, port skew 41.2 ps at SS
and 34.4 ps at FF, clock-pin slew 48.0 ps, worst slew 0.3025 ns, IR drop
2.266% / 2.106% and power 177.7 mW (estimates), 25,791 placed cells, 0 DRC
and router violations, lvs, routing and grid. The project's flat timing
check was run on the run's netlists and extraction beside ``make``
(results below), and so were the hold-signal report, the Vt mix and the
IR split (each with its own output folder, on the same netlists and
reports)::

    hold signal: PASS  0 misses in 2 sessions; setup at least 148.0 ps at SS, hold at least 67.7 ps at FF
    vt mix: PASS  0.36 % SLVT of 212615 cells over all levels
    ir split: PASS  VDD 0.228 % + 2.266 % = 2.494 %, VSS 0.210 % + 2.106 % = 2.316 % (at most 3)
    scan shift: PASS  nlc_tile, 4 chains (in make signoff)

The rest of the checks that ``make signoff`` runs after the two levels'
runs (the top's scan shift, reset, floorplan and LEF pins) were still
running when these records were written.

The tile repeated the build of 9f5b588 bit for bit (the same final database
and netlist), and its whole run and ``--release`` run passed with the
figures of tile_signoff_2 and tile_signoff_3.

The top did not repeat the build of 24c13f5. Its placement flipped 22
registers in the edge strips differently, the only placement step that
flips cells (optimize_mirroring) chose differently from run to run, and
every later stage parted from there (runs/top_closure.rst, sections
"Second clean build" and "Placement repeatability"). On this build:

- the flat skew over every smp_clk register and memory clock pin meets
  the target: 87.6 ps at SS and 74.5 ps at FF (tile 0's last clock net did
  not take the detour of the build of 24c13f5);
- hold at FF misses by 0.069 ps on one path, u_feed_in.data_p0[19]_reg/QN
  to u_feed_in.data_p0[3]_reg/SI, in both modes, in sign-off and in the
  flat check (-0.1 ps): the routes of 5_eco2 and 5_slew took hold from its
  repaired +6.0 ps to -0.1 ps, and no stage after them repairs hold;
- the whole run also compares its figures with the record of
  top_signoff_10, which this build does not repeat.

So this build gives no release. The top's ``--record`` run, started beside
the whole run, was stopped once the hold miss showed, and no ``--release``
run of the top was made from it. The placement is made repeatable by
commit 8c1a8a8 (placement without optimize_mirroring; two placements of
one floorplan database then gave the same database), which comes after
the release; a hold repair after the last route (stage 5_hold) is added
after it. Neither has been built.

Open items
~~~~~~~~~~

- flat_timing (signoff/pending): flat skew 202.5 ps at SS and 180.1 ps at FF
  against 100 ps, flat hold -12.4 ps at FF (func) and -10.3 ps (shift) at
  tile 0's input registers; tile 0's clock arrives about 170 ps late through
  a global-route detour of its last clock net.
- Tile 0's detour decides the flat skew: the second build from an empty
  folder met it (87.6 ps at SS, 74.5 ps at FF) but missed hold by 0.069 ps
  at FF (above).
- The release commit was not built from an empty build folder. The build
  from an empty folder of the same flow did not repeat the release build
  and fails sign-off on that hold path; the placement that made it part is
  made repeatable after the release (commit 8c1a8a8) and a hold repair
  after the last route (stage 5_hold) is added; neither has been built.
- The lock check had nothing to compare in the clone (N/A), as on CI;
  ``signoff lock`` in the working checkout read LOCK PASS.
