.. ============================================================================
.. top_route_4.rst : nlc_top clock leaves, route 4, ECO and sign-off runs 4 and 5
.. ============================================================================

=========================================================
nlc_top clock leaves, route 4 and sign-off runs 4 and 5
=========================================================

Run top_signoff_3 failed clocks on one register, and flat timing missed its
skew target on the same one. This run finds the cause in the clock tree,
changes the tree, builds the top again from its placement and judges it with
a whole sign-off run.

Cause
=====

The clock tree of top_cts_2 was read leaf by leaf from ``4_cts.odb``: the
spread (half perimeter) of the register clock pins on each net that drives
registers only. The worst leaf was the clone of the error clock gate for the
registers south of tile 6, ``clknet_1_0__leaf_u_delay_buffer.error_clk_g_tile6_u_tile_S``:
two registers, at x 110.2 um and x 199.8 um, 89.9 um apart, with the leaf
buffer beside the western one. The next were 56.1, 50.7, 42.9, 41.7 and
41.0 um; the rest lay under 38 um. The far register,
u_delay_buffer.error_e0[61]_reg, was the one with 90.6 ps of clock slew in
run top_signoff_2, and after the ECO's clock-pin buffer the one 94.8 ps
behind the port registers' mean in run top_signoff_3. The tree builder had
put both registers of that clone on one leaf, and the ECO could only add a
stage to the far one.

Change
======

After the tree is built, ``flow/nlc_top/clock.tcl`` cuts every leaf whose
register pins span more than 40 um at the widest gap along its longer side,
until each part fits, and gives each part away from the leaf's buffer a copy
of that buffer at its centre, driven from the same net, so that the part
keeps the depth of the tree. The repeaters on long clock wires and the
latency balancing follow as before. On this placement two leaves were cut::

    clock leaves      2 copies of leaf buffers for leaves over 40.0 um
    smp_clk_split_1  BUFx12_ASAP7_75t_L   1 of   2 registers, leaf span 89.6 um, clknet_1_0__leaf_u_delay_buffer.error_clk_g_tile6_u_tile_S
    smp_clk_split_2  BUFx12_ASAP7_75t_L   1 of   4 registers, leaf span 40.3 um, clknet_1_0__leaf_u_delay_buffer.g_tile\[6\].lane_clk_core

The cut takes only leaves whose every sink is a register clock pin. The
builder's dummy loads (clkload inverters, which balance a leaf's load) keep
four leaves of the new tree out of it, read again from its ``4_cts.odb``:
56.1, 50.7, 42.9 and 41.0 um, each with one or two registers away from the
rest (u_grad_reduce.grad_r1[1][394]_reg 48 um east of its leaf buffer,
u_feed_in.data_p0[249]_reg 39 um).

Clock tree and route
====================

``make top-final`` rebuilt the top from its placement (run top_cts_3). The
balance report of the tree (slow corner, late derate taken off, the flow's
estimate on placement)::

    ss    smp_clk registers of both levels  436.7 to  486.5 ps, spread  49.8 ps
    ff    smp_clk registers of both levels  252.8 to  294.7 ps, spread  41.9 ps
    hold buffers      2352, 0 of them before 0 of the 640 memory inputs

Setup was +10.2 ps and hold +9.9 ps after the tree, and +0.7 ps and +9.9 ps
after global routing with no overflow. Detailed routing ended clean in
37.0 minutes on 8 threads (7,528, 769, 422, 3, 0 markers, peak 21.5 GB).

ECO
===

The first round (``5_eco``) found one register clock pin over 55 ps,
hold_p0_reg, the in_hold port register, which hangs on a repeater's net of
the free registers' branch, and put a buffer beside it::

    ECO start: setup 8.0 ps at SS, hold -2.4 ps at FF, 29 pins over slew, 0 over capacitance, 1 clock nets over
    ECO: clock net net6927, 1 pins over 55 ps, buffer at 98.0 67.4
    ECO repair: setup 8.0 ps at SS, hold 6.0 ps at FF, 4 pins over slew, 0 over capacitance, 0 clock nets over
    ECO: 93 cells added or resized

Every wire was routed again on its global route, clean in 36.6 minutes
(7,456, 813, 499, 8, 1, 1, 0 markers). The second round (``5_eco2``) read
that round's extraction::

    ECO start: setup 2.7 ps at SS, hold 5.2 ps at FF, 14 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 5.9 ps at SS, hold 6.2 ps at FF, 4 pins over slew, 0 over capacitance, 0 clock nets over
    ECO: 24 cells added or resized

and routed clean in 34.9 minutes (7,614, 729, 419, 9, 1, 1, 0 markers). On
its own extraction the flow reads setup +4.7 ps at SS and hold +6.1 ps at
FF. The pins over slew that the ECO counts are those over 90% of the limit.
The finish stage's own report reads hold -1.9 ps, because it takes the port
budgets' reference register before it reads its extraction; sign-off reads
the SPEF first.

Sign-off run 4
==============

``make top-final`` finished the second round (fill, GDS and views), and
``signoff run signoff/nlc_top.toml -j 6 --record`` judged it in 22 minutes
(run top_signoff_4)::

    SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: clocks, electrical; open: ir

Clocks failed only on its pending row, which had nothing under it any more:
the port registers of smp_clk lie within 19.5 ps of their mean at SS
(47 ps allowed; 94.8 ps in run 3), and the worst register clock slew is
39.7 ps. The row was taken out. Setup is +4.7 ps at SS and hold +6.1 ps at
FF; routing, drc, lvs, grid and power (196.97 mW) pass. Two items stand:

* electrical: four pins over the 0.32 ns slew limit at SS::

      tile_x[262]_reg/D    0.3397 ns    driver place4745 (BUFx3, x 107 um), load at x 205 um
      tile_x[258]_reg/D    0.3352 ns    driver place4736 (BUFx3, x 110 um), load at x 207 um
      tile_x[266]_reg/D    0.3303 ns    driver place4753 (BUFx3, x 105 um), load at x 207 um
      _23209_/Y            0.3206 ns    INVx1 at (100, 55) um driving g_tile[1].u_tile/x_in[30] at (220, 20) um

  Each is one long net across a tile or a channel. The ECO counted them
  (``4 pins over slew`` after repair) but its repair_design, which judges a
  net on its own estimate of the wire, left them as they were. A trial
  outside the flow, on this run's ECO database and extraction, sized the
  four drivers up one step at a time until their loads' slew read under
  288 ps on the extraction (BUFx6f, BUFx6f, BUFx5 and INVx2): no pin was
  left over the limit, and setup and hold did not change (+4.65 ps and
  +6.11 ps). The cells were not legalized or routed there, so this was no
  result; the flavour swap of the next section replaced it.
* ir: 2.9516% on VDD and 2.5046% on VSS, as in runs 2 and 3, worst at the
  memories, which sign-off counts at 8.85 mW each (nlc_top:ir).

The project's checks on run 4's netlists pass but the IR split (VDD 3.185%
over both levels). Flat timing annotates every loaded net and reads setup
+4.7 ps and hold +11.1 ps at SS, hold +3.2 ps at FF, and a register skew of
70.5 ps at SS (57.6 ps at FF); the memories' clock pins lead the registers'
mean by 101.5 to 104.8 ps at SS. The hold-signal report gives every tile at
least 353.5 ps of setup at SS and 65.4 ps of hold at FF. Scan shift (4 and
37 chains), the four-state reset (0 of 47 control outputs unknown), the Vt
mix (0.35% SLVT of 209,620 cells) and the floorplan check of the final DEF
pass; the channel cells are 1,851 of 6,178 top logic (reported, a known
miss).

make signoff from a clean checkout, on run 4's commit
=====================================================

``make signoff`` ran in a clean clone of commit 41bf7ca (the clock-leaf
change and the make target that runs every step), with an empty build
folder, beside the working build. Once the clone had written the top's
views, and before either sign-off run began, it was moved to commit
f2edf6a, which adds this run's records and pending rows and changes no file
that a stage reads. The whole target took 2 hours 48 minutes.

* nlc_tile: SIGNOFF PASS (26 passed).
* nlc_top: ``SIGNOFF OPEN nlc_top (not signed off): 27 passed; open: ir,
  electrical``. Of its 94 figures, 93 equal run top_signoff_4's and one
  differs (the RTL simulation's time, 0.330 s against 0.332 s); the record
  check passed against runs/signoff.csv. The lock check had nothing to
  compare in the clone's folder.
* The project's checks: scan shift (4 and 37 chains), the four-state reset,
  flat timing (skew 70.5 ps at SS, 57.6 ps at FF), the hold-signal report
  (the table above, figure for figure), the Vt mix (0.35% of 209,620 cells)
  and the floorplan checks pass; the IR split fails on VDD (3.185%). The
  target therefore ended with an error after running every step.

Flavour swap and sign-off run 5
===============================

A new stage, ``5_vt`` (``flow/eco_vt.tcl``), reads the second round's
database and extraction, lists every pin of a standard cell over the slew
limit less ``eco_slew_margin`` (288 ps), and moves each such net's driver to
a faster threshold flavour of the same cell (R to L to SL), which has the
same footprint and pins, until the net's loads read under 288 ps or no
faster flavour is left. No cell moves and no wire changes. On this run it
made 17 swaps on 10 nets::

    ECO vt start: setup 4.7 ps at SS, hold 6.1 ps at FF, 10 pins over 288.0 ps
    ECO vt repair: setup 4.7 ps at SS, hold 6.1 ps at FF, 17 swaps, 6 pins over 288.0 ps, 0 over the limit of 320.0 ps

Six pins stay between 288 and 320 ps, their drivers already SLVT; a larger
cell there would need legalizing and routing again. ``make top-final``
finished it (the top's synthesis ran again for the changed make file and
wrote the same netlist, so no earlier stage ran), and ``signoff run
signoff/nlc_top.toml -j 8 --record`` judged it in 21 minutes (run
top_signoff_5)::

    SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: electrical; open: ir

Electrical failed only on its pending row, which was taken out: no pin is
over a limit, and the worst slew is 0.3079 ns at SS
(u_grad_reduce.grad_r1[1][214]_reg/D, against 0.32 ns). Of the run's 94
figures, only the power figures (196.975 mW against 196.974 mW, leakage
1.0599 mW against 1.0598 mW) and the RTL simulation's time differ from run
4's; drc and lvs pass on the swapped cells. The picture of the layout (``top_final_3.png``,
M4 to M7) is the same for runs 4 and 5.

The project's checks on run 5's netlists give run 4's results line for
line, but the Vt mix, which now counts 0.36% SLVT (0.35% in run 4): flat
timing, the hold-signal report, scan shift, the four-state reset and the
floorplan checks pass, and the IR split fails on VDD (3.185%).

make signoff again in the same clone, on run 5's commit
=======================================================

The clone of the section before was moved to commit c229f04, which adds the
5_vt stage, the make rule for it and run 5's records and pending rows, and
``make signoff`` ran again there. Make redid only the stages whose inputs
had changed: the top's synthesis (its make file is one of its inputs; it
wrote the same netlist, so the floorplan and later stages up to the second
ECO round were not redone), then 5_vt, finish, GDS and views, and then both
sign-off runs and the project's checks.

* nlc_tile: SIGNOFF PASS (26 passed).
* nlc_top: ``SIGNOFF OPEN nlc_top (not signed off): 28 passed; open: ir``.
  Of its 94 figures, 93 equal run top_signoff_5's (the RTL simulation's time
  differs), and the record check passed.
* The project's checks gave the working build's results line for line; the
  IR split fails on VDD (3.185%), so the target ended with an error after
  running every step.

A rebuild of commit c229f04 from an empty folder was not run.
