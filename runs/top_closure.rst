.. ============================================================================
.. top_closure.rst : nlc_top rebuilt on the resized tile, class by class
.. ============================================================================

=======================================================
nlc_top closure on the resized tile (run top_signoff_6)
=======================================================

The top of run top_signoff_5 met every sign-off bar but static IR, and that
only under the old memory counting (top_ir_recount). Three targets of the
specification were met only by a reading of the project's own: the skew
left the memories out, the tile filled 56.5% of its core against 58%, and
1,851 cells of the top's own logic stood in the channels. This record
follows the top rebuilt from its floorplan on the resized tile
(tile_signoff_2), with the frozen die outline, the memories' lead cut to
25 ps and the top region held during placement. Each class below gives the
tool's lines, the cause, the fix and the figures before and after.

Floorplan
=========

The tile shrank from 85.968 x 66.690 um to 85.050 x 65.880 um. The die stays
at 311.202 x 248.940 um (``die_outline`` in the top's settings, with an
error if the tiles no longer fit). The tiles keep their slots and the
channels their width, and the width that the tiles free goes to the edge
strips, which are now 16.080 um west and east of the upper two rows (was
14.658 um). The south row's side tiles still stand at the memory groups'
span, 6.0 um from the die edges, and the top region is x 91.044 to 220.158 um,
y 0 to 109.872 um.

Placement and channel contents
==============================

In run top_signoff_5 the timing-driven placement spread the top's logic
into the channels beside the tiles it feeds. The floorplan check, now
judging channel contents and each per-tile register's place, read on that
run's final DEF::

    FAIL  channel cells   1851 of 6178 cells in the channels are neither repeaters nor per-tile copies
          (nlc_top 1137, u_grad_reduce 580, u_feed_in 97, u_delay_buffer 34)
    FAIL  tile registers  1464 per-tile copies ... g_tile[6] 181 within 71.4 um of it and 129.1 um of
          their pins ...; 59 further out, first tile_adapt[6]_reg 12.6 um from g_tile[6].u_tile

``flow/nlc_top/place_registers.tcl`` now places, before the global
placement, the port registers P0, P9 and E0 (with the gate or inverter
between pin and register) on the free sites nearest their pins in the edge
strips, and the per-tile registers F1, G1, D1 and B1 (with the inverter
between QN and the tile pin) on the free sites nearest their tile pin, and
fixes them with the clock gates that drive a group of them alone. The cells
are found by their connection to a port or tile pin, not by name. Placement
blockages then cover the die outside the top region, 2 um into it, while
the global placement runs. The placer treats blockages as density only, and
left 2,426 cells in them; ``flow/nlc_top/place_release.tcl`` moves each to
the nearest point of the region inside the margin and legalizes them with
the blockages still in place, then removes the blockages and frees the
fixed cells before port buffering and repair. Two trial placements on the
old floorplan showed why both steps are needed: without the pull, 220 cells
stayed in the channels, and with it but without the margin, 65 cells at the
region's edge were moved back into the channels by legalization.

The run's placement (top-place-4 in runs.csv)::

    fixed ahead       880 port registers, 2840 per-tile registers and inverters, 35 clock gates
    top region        2426 cells pulled in from the held areas
    PASS  channel cells   0 of 2594 cells in the channels are neither repeaters nor per-tile copies
    PASS  tile registers  1525 per-tile copies at most 12.0 um out from their own tile ...

The registers of tile 6, whose south pins face tile 3 across a 2.2 um gap,
stand in the channels beside it, up to 43 um along the edge from their pins
and 7 um out from the tile. The placed setup slack was +30.5 ps at SS (ideal
clocks), against +19.8 ps for run top-place-3.

.. image:: top_place_4.png

Clock tree and skew
===================

The skew target now counts every smp_clk register and memory clock pin of
both levels, flat. On run top_signoff_5 the flat timing check, measuring
that figure, read::

    FAIL  skew  smp_clk slow   140.3 ps (at most 100) over 15328 clock pins, 345.3 ps at
          u_delay_buffer.g_bank[1].g_column[0].u_sram.u_macro/rclk to 485.6 ps at g_tile[0].u_tile/hold_h1_reg/CLK
    INFO  registers smp_clk slow  15320 clock pins within 70.5 ps, mean 450.2 ps
    INFO  memories smp_clk slow  8 clock pins 101.5 to 104.8 ps ahead of the registers' mean
    PASS  skew  smp_clk fast   100.0 ps (at most 100) over 15328 clock pins

The cause was the memories' designed lead of 80 ps, which the routed tree
widened to about 103 ps. The lead was cut to 25 ps (``memory_clock_lead``),
which keeps the memories inside the registers' window; the lead the routed
tree gives (about 20 ps more) and hold buffers give the memory inputs their
50 ps of hold.

The first tree on the new placement (top-cts-4) read::

    ss    smp_clk registers of both levels  489.3 to  677.5 ps, spread 188.2 ps
    hold buffers      3575, 46 of them before 77 of the 640 memory inputs

Five groups of two registers each spread over 170 ps. The per-tile valid
registers now stand beside their tiles and are clocked from the tile's spoke
through one leaf buffer each; where the two stood 89 um apart, the leaf cut
gave the far one a copy of the leaf buffer on the same net. The latency
balancing then put its delay stages in front of the original buffer only,
so the copy's register stayed early by every stage (489 against 659 ps).
``add_delay_stage`` in ``flow/nlc_top/clock.tcl`` now puts each stage in
front of the buffer and its copies together. The rebuilt tree (top-cts-5)::

    ss    smp_clk registers of both levels  475.3 to  551.0 ps, spread  75.7 ps
    ff    smp_clk registers of both levels  272.4 to  333.3 ps, spread  60.9 ps
    hold buffers      3012, 0 of them before 0 of the 640 memory inputs

Route and ECO
=============

The route (top-route-5) ended with no violation after 8 iterations of the
detailed router. The first ECO round read its extraction::

    ECO start: setup -42.2 ps at SS, hold -20.7 ps at FF, 115 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 7.4 ps at SS, hold 6.0 ps at FF, 12 pins over slew, 0 over capacitance, 0 clock nets over

The worst setup path ran from the P0 valid register in the west strip to the
top region and back out to tile 7's x-valid register, a round trip that
placing the per-tile registers beside their tiles makes longer; the ECO
mended it with four flavour swaps. The second round read the first one's
extraction and both routes ended clean::

    ECO start: setup 2.8 ps at SS, hold 1.2 ps at FF, 15 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 5.0 ps at SS, hold 6.3 ps at FF, 8 pins over slew, 0 over capacitance, 0 clock nets over

The 5_vt stage then read::

    ECO vt start: setup 0.7 ps at SS, hold 3.0 ps at FF, 19 pins over 288.0 ps
    ECO vt repair: setup 0.7 ps at SS, hold 3.0 ps at FF, 26 swaps, 7 pins over 288.0 ps, 2 over the limit of 320.0 ps

Sign-off run 6
==============

The finished top was judged by a whole run (not recorded in
runs/signoff.csv), which ended::

    SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: clocks, electrical, record

    fail slew/func/SS: 2 pins over; worst tile_gx[24]_reg/D 0.4757 ns (at most 0.32), _22558_/A 0.3265 ns (at most 0.32)
    fail port_skew/func/SS/smp_clk: 0.056696 ns (at most 0.04705), u_feed_out.valid_g1[2]_reg/CLK at 0.5425, mean 0.4858; 1 of 627 port registers over

Slack passed at every corner and mode (setup +0.69 ps at SS, hold +3.0 ps
at FF), and so did ir (2.2667% VDD, 2.1446% VSS against 2.7%), drc, lvs,
routing, grid and power (177.8 mW). The record check failed because the
figures moved with the new layout.

Slew. The net into tile_gx[24]_reg (tile 2's D1, in the channel under tile
2) runs about 100 um from a BUFx3 in the top region, across tile 0 on M6 and
M7, and read 0.476 ns. repair_design had put two repeaters on the path from
the memories, judging the wire on its own estimate, which falls far short of
the routed wire here. The faster flavours of 5_vt could not close it. A new
stage, ``flow/eco_slew.tcl`` (5_slew), gives each load pin still over the
limit less 10% one repeater (BUFx6f) at the middle of its driver-to-load
span, legalizes the new cells alone and routes only the nets that they cut.

Port skew. valid_g1[2] (tile 2's output valid, beside the tile) is clocked
from tile 2's spoke through its own leaf and eleven delay stages. The
spoke's wire to the local buffer read 115 ps of slew on the route, which
the tree builder's estimate did not see, and the register arrived 57 ps
after the port registers' mean at SS (40 ps at FF). A new stage,
``flow/eco_skew.tcl`` (5_skew), swaps the delay stages that clock such a
register alone to the SLVT flavour of the same footprint until it arrives
within 30 ps of the mean on its own reading, with no wire change. On run
6's database it made nine swaps and moved valid_g1[2] 29 ps earlier.

Sign-off run 7
==============

``make top-final`` ran 5_skew and the finish again, and the whole run was
recorded with ``signoff run signoff/nlc_top.toml -j 12 --record``::

    ECO skew start: 464 port registers of smp_clk, mean 522.1 ps at SS, 24 later than 552.1 ps
    ECO skew repair: setup 0.7 ps at SS, hold 3.0 ps at FF, 9 swaps, port registers within 36.7 ps of their mean

    SIGNOFF OPEN nlc_top (not signed off): 28 passed; open: electrical

The repeater stage for the two slew pins (the third attempt on them, after
the ECO rounds and 5_vt) was run on 5_vt's database outside the make flow.
It placed seven repeaters and routed the cut nets incrementally, but the
detailed router stopped on a pin that lost its access beside one of them::

    [ERROR DRT-1231] Pin u_ring_slave.u_ring_frame.write_lost_reg/SI does not have access point

The first pass of that route took 24 minutes, as long as a whole route, so
the stage was left out of the flow for this run, and the slew item stands
in signoff/pending with its figures.

Project checks
==============

``make -k checks tile-check-final top-check TOP_CHECK_STAGE=6_final`` on the
netlists and layouts of runs tile_signoff_2 and top_signoff_7::

    scan shift: PASS  nlc_top, 37 chains in 9 Icarus runs (477 s), 0 misses
    reset X: PASS  0 of 47 control outputs unknown after reset
    hold signal: PASS  0 misses in 2 sessions
    PASS  slvt_share  0.35 % of 212789 cells over all levels (at most 28 %)
    ir split: PASS  2 rails, 0 misses (VDD 0.228 % + 2.267 %, VSS 0.210 % + 2.145 %)
    lef pins: PASS  nlc_top  718 signal pins, 0 listed
    PASS  utilization     57.93% (3059.8 of 5281.8 um2), target 58.0% within 0.5 points
    PASS  channel cells   0 of 3853 cells in the channels are neither repeaters nor per-tile copies
    PASS  tile registers  1492 per-tile copies at most 12.0 um out from their own tile
    flat timing: FAIL  3 misses in 4 sessions

Flat timing read::

    FAIL  setup func  slow  worst slack     -1.6 ps  at u_feed_out.valid_g1[7]_reg/D
    FAIL  skew  smp_clk slow   113.6 ps (at most 100) over 15328 clock pins, 441.7 ps at
          u_delay_buffer.g_bank[1].g_column[0].u_sram.u_macro/rclk to 555.3 ps at g_tile[4].u_tile/adapt_q_reg/CLK
    INFO  registers smp_clk slow  15320 clock pins within 107.6 ps, mean 505.5 ps
    INFO  memories smp_clk slow  8 clock pins 58.6 to 63.8 ps ahead of the registers' mean
    FAIL  hold  func  fast  worst slack    -15.0 ps  at g_tile[4].u_tile/x_q[2]_reg/D
    PASS  skew  smp_clk fast    89.6 ps (at most 100) over 15328 clock pins

The memories now lie inside the registers' window, 58.6 to 63.8 ps ahead of
the mean where they were 101.5 to 104.8 ps, but the registers themselves
spread 107.6 ps at SS, against 75.7 ps in the tree builder's estimate. The
latest are the registers inside tile 4, whose clock pin the routed spoke
reaches later than the estimate on placement gave; the same spoke delay
sets the flat hold miss at tile 4's sample inputs, which the tile's timing
view does not show to sign-off (hold +3.0 ps at FF). The tree builder
balances the tiles against the top's registers on placement parasitics, so
the next step is to balance them again on the routed extraction, as a
clock ECO on the routed database. These misses stand in signoff/pending
under flat_timing.

Slew repeaters (5_slew)
=======================

The repeater stage went into the make flow as ``flow/eco_slew.tcl``
(5_slew, after 5_vt), with a pin-access retry, and its first form was run
on run top_signoff_7's database. It gave each load pin over the limit less
10% (288 ps) one BUFx6f at the straight midpoint between driver and load,
and routed every wire again on its global route. The route ended clean,
but one pin was still over the limit::

    eco_slew_115022/A  0.616 ns  (net5138, first half)

The midpoint lay over tile 0, so the repeater stood in the channel beside
it and the first half of the net took a detour of about 250 um of wire
around the tile on the thin layers. The stage now places the repeaters
along an L-shaped path from driver to load whose corner lies outside the
tiles and memories, one every 35 um, taking each repeater's input as the
next one's load. On the same database it read::

    ECO slew start: 7 load pins over 288.0 ps
    ECO slew repair: setup 4.7 ps at SS, hold 2.7 ps at FF, 17 repeaters, 0 pins over the limit of 320.0 ps

with the route clean (0 violations).

Flat skew balance (5_skew)
==========================

The flat timing check read the latest registers inside tile 4 and the
earliest at the memories (113.6 ps at SS on run top_signoff_7). The tree
builder balanced the spokes on placement parasitics; on the routed
extraction a spoke that ends in a long wire arrives late with a slow edge,
which the tile's first buffer stretches again. A second route with the
tiles balanced again would move every wire, so the balance became part of
the last ECO stage: ``flow/eco_skew_flat.tcl``, sourced by 5_skew, writes
the top's netlist, reads the flat latencies in sta with the tile's routed
netlist and SS extraction in each slot (``flow/flat_clock.tcl``), and
groups the clock pins by tile, memories and top registers. Each round moves
the delay stages that clock one group alone to a faster or slower flavour
of the same footprint (SLVT for late groups, RVT for early ones), up to
three rounds, until the flat spread is within 85 ps at SS, and takes a
swap back where setup or hold would fall below the smaller of its current
value and the ECO margin. No cell moves and no wire changes. Ahead of the
balance, 5_skew lifts setup to its margin of 3 ps by faster flavours on the
worst path (none needed here, at +4.7 ps), and after it the port
registers are brought within 30 ps of their mean as before.

Clean build (run top_signoff_8)
===============================

The whole flow was run again from a clean clone of commit 9f5b588 with an
empty build folder (``make -j2 signoff``, runs/release_1_0.rst). The tile
came out with the figures of tile_signoff_2. The top's clock tree gave the
worst slack of run top-cts-5 (+13.8 ps setup, +9.9 ps hold), and its routed
top read, stage by stage::

    5_route  worst slack +4.0 ps setup, -22.7 ps hold (flow's extraction), 0 violations
    ECO start: setup 7.6 ps at SS, hold -10.4 ps at FF, 75 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 8.3 ps at SS, hold 6.4 ps at FF, 10 pins over slew, 0 over capacitance, 0 clock nets over
    ECO start: setup 8.4 ps at SS, hold -0.8 ps at FF, 8 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 17.6 ps at SS, hold 6.0 ps at FF, 8 pins over slew, 0 over capacitance, 0 clock nets over
    ECO vt repair: setup 17.6 ps at SS, hold 5.2 ps at FF, 12 swaps, 22 pins over 288.0 ps, 5 over the limit of 320.0 ps
    ECO slew start: setup 17.6 ps at SS, hold 5.2 ps at FF, 22 load pins over 288.0 ps

The 22 load pins that the faster flavours left over the limit less the
margin lie on 22 nets: 18 gradient nets from the tiles to the reduction's
first registers (tile_grad), three nets into the gradient-error registers
tile_gx[25], [28] and [30], and the scan input of tile_x[18]. 5_slew gave
them 31 repeaters along their L paths.

The stage routed on four threads (its script did not read the routing
thread count, mended in commit 62ec0e3) and ended with the route clean (0
violations)::

    ECO slew repair: setup 16.4 ps at SS, hold 4.6 ps at FF, 31 repeaters, 4 pins over the limit of 320.0 ps

5_skew then read the flat clock arrivals on that database::

    ECO flat before: smp_clk spread 229.5 ps at SS, 437.5 ps at u_delay_buffer.g_bank[1].g_column[0].u_sram.u_macro/rclk
                     to 667.1 ps at g_tile[0].u_tile/adapt_q_reg/CLK
    ECO flat before:   tile0   642.9 to 667.1 ps, mean 652.0 ps
    ECO flat before:   tile3   473.9 to 497.9 ps, mean 483.1 ps
    ECO flat before:   memory  437.5 to 444.3 ps, mean 440.3 ps
    ECO flat round 1: smp_clk spread 202.2 ps at SS, 440.3 ps at ...g_column[2].u_sram.u_macro/rclk
                      to 642.5 ps at g_tile[0].u_tile/adapt_q_reg/CLK

Rounds 2 and 3 changed nothing. Tile 0 arrives about 170 ps after the
other tiles. A timing report on the 5_slew database at SS shows why: the
last buffer of tile 0's delay chain, smp_clk_delay_89922, stands at (100.7,
94.2) um, north-east of tile 0, and its net to the tile's clock pin carries
47.7 fF, with 115 ps of wire delay and a slew of 384 ps at the pin, which
the tile's first buffer stretches again. Tile 0 is placed flipped (FS), so
its clock pin, on the tile's south edge, faces north into the channel
between tiles 0 and 2, at (48.3, 88.2) um, 58 um from the buffer. The
route guides of 5_route show the detour: the global router took the net
down the east side of tile 0 on M2 and M3, west below it at y = 18 um, up
its west side on M7 and east again to the pin, about 240 um of wire and
42.9 fF in the SS extraction of top_signoff_8, where the other tiles' last
nets span 10 to 68 um and carry 1.5 to 25.5 fF. The channel between tiles 0 and 2 is filled
by the two tiles' per-tile registers and their pin nets, and the clock net
has no precedence in global routing. Why run top_signoff_7's tile 0 did
not arrive this late has not been looked into (its route ran on eight
threads, this one on twelve). Putting the last stage beside the pin would
not remove the detour, which would then lie in front of the chain.

The top's whole run on this build (top_signoff_8, started by ``make -j2
signoff`` at 18:55) ended::

    SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, faults

with setup +16.4 ps at SS and hold +4.6 ps at FF over every corner and
mode, static IR 2.269%, power 178.2 mW (estimate), port skew 40.9 ps and
clock-pin slew 49.3 ps at TT, and 0 DRC violations. The record check failed
on cell area (4,127.9 against 3,998.8 um2) and wire length (640,110
against 627,526 um), which moved with 5_slew and 5_skew. Its failing
groups read::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 31 of 28966 loaded nets have no or partial parasitics (unrouted or open?): eco_slew_net_116245, ...
    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 4 pins over; worst eco_slew_1116263/A 0.4115 ns (at most 0.32), eco_slew_616258/A 0.4015 ns
    PASS  slack        42 of 42 items passed
    FAIL  lvs          6 of 7 items passed
          fail opens: 31 of 28968 nets open: eco_slew_net_1416258 (eco_slew_1416266/Y on M1 at 242.390 90.954 um
          does not reach place7607/A), ...
    FAIL  routing      5 of 6 items passed (the same 31 nets open)

The 31 nets without full parasitics are the output nets of the 31
repeaters of 5_slew. A query of the 5_slew and 6_final databases finds no
wire on any of them: the stage leaves the nets that it creates unrouted,
so each repeater's output is open, and the detailed route that reported 0
violations never saw them. The same stage tried on run top_signoff_7's
database above was judged by its route's violation count only, which hid
this. The fix belongs in ``flow/eco_slew.tcl``: global routes for the new
nets before the detailed route, and a count of unrouted nets that fails
the stage. The four slew pins are inputs of the repeaters themselves;
their cause has not been looked into. These misses stand in
signoff/pending.

Routed repeaters (run top_signoff_9)
====================================

Commit 24c13f5 starts the global router's incremental window in 5_slew
ahead of the repeater insertion, so that the nets the stage makes get
route guides, and stops the stage when any net with two or more pins has
no wire (``flow/lib/routed.tcl``). The same test, run alone on a database
by ``flow/check_routed.tcl``, fails on the final database of the 9f5b588
build and passes on its 5_eco2 database::

    check_routed build/nlc_top/6_final.odb: 31 nets with two or more pins have no wire,
        among them eco_slew_net_116245 eco_slew_net_216246 ...
    check_routed build/nlc_top/5_eco2.odb: every net with two or more pins has a wire

The clone of 9f5b588 was moved to 24c13f5 and ``make -j2 signoff`` was run
in it again (19:52 UTC). Make redid the stages whose inputs had changed,
5_slew and every stage after it, with the tile's sign-off and the
project's checks. 5_slew chose the same 22 load pins and 31 repeaters and
routed every wire again on twelve threads (19:52 - 20:40, detailed route
42.5 minutes, 0 violations, peak 24.9 GB)::

    ECO slew start: setup 17.6 ps at SS, hold 5.2 ps at FF, 22 load pins over 288.0 ps
    ECO slew route: every net with two or more pins has a wire
    ECO slew repair: setup 16.5 ps at SS, hold 4.5 ps at FF, 31 repeaters, 0 pins over the limit of 320.0 ps

The four pins over the limit in top_signoff_8 were the repeaters' own
inputs. With the guides of the new nets in place none is over; that the
input nets had kept their guides to the old loads is the likely cause,
which was not traced further. 5_skew read the flat spread as on the 9f5b588
build (229.8 ps at SS before its rounds, 202.5 ps after, tile 0 at 619.3 to
643.5 ps), since the detour of tile 0's clock net stands in the global
routes that 5_slew keeps.

The top's whole run (top_signoff_9, 20:54 - 21:19) passed every group but
the five pending rows that it showed to be stale::

    SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical; open: record
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row nlc_top:electrical: remove the row

with 0 of 28,966 signal nets open, 0 pins over the slew limit (worst
out_data[135]_reg/D 0.2914 ns at SS), setup +16.5 ps at SS and hold +4.5 ps
at FF over every corner and mode, port skew 41.5 ps at SS (47.05 ps
allowed), clock-pin slew 49.8 ps at TT, IR drop 2.269% VDD and 2.108% VSS
(estimates), power 178.2 mW (estimate) and 0 DRC violations. The record
group was open on cell area (4,127.9 against 3,998.8 um2). The rows were
removed (commit 1d0b2a0), and the same build was judged again and
recorded with ``signoff run signoff/nlc_top.toml -j 6 --record`` (run
top_signoff_10, 21:21 - 21:52)::

    SIGNOFF PASS nlc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks (``make checks tile-check-final top-check``) on that
build's netlists and layouts::

    scan shift: PASS  nlc_tile, 4 chains in 1 Icarus runs (74 s), 0 misses
    scan shift: PASS  nlc_top, 37 chains in 9 Icarus runs (1244 s), 0 misses
    reset X: PASS  0 of 47 control outputs unknown after reset
    hold signal: PASS  0 misses in 2 sessions (setup at least 73.2 ps at SS, hold at least 67.7 ps at FF)
    PASS  slvt_share  0.35 % of 214050 cells over all levels (at most 28 %)
    ir split: PASS  VDD 0.228 % + 2.269 % = 2.497 %, VSS 0.210 % + 2.108 % = 2.319 % (at most 3)
    lef pins: PASS  nlc_tile 316 and nlc_top 718 signal pins, 0 listed
    PASS  utilization     57.93% (3059.8 of 5281.8 um2), target 58.0% within 0.5 points
    PASS  channel cells   0 of 4416 cells in the channels are neither repeaters nor per-tile copies
    PASS  tile registers  1291 per-tile copies at most 12.0 um out from their own tile
    flat timing: FAIL  4 misses in 4 sessions

Flat timing read::

    PASS  setup func  slow  worst slack     16.5 ps  at u_tap_accum.accumulator[1][29]_reg/D
    PASS  hold  func  slow  worst slack     14.3 ps  at u_feed_out.valid_g1[4]_reg/SI
    FAIL  skew  smp_clk slow   202.5 ps (at most 100) over 15328 clock pins, 440.9 ps at
          u_delay_buffer.g_bank[1].g_column[2].u_sram.u_macro/rclk to 643.5 ps at g_tile[0].u_tile/adapt_q_reg/CLK
    INFO  registers smp_clk slow  15320 clock pins within 195.8 ps, mean 510.1 ps
    INFO  memories smp_clk slow  8 clock pins 49.2 to 69.2 ps ahead of the registers' mean
    PASS  setup func  fast  worst slack    223.3 ps  at u_delay_buffer.error_e0[55]_reg/D
    FAIL  hold  func  fast  worst slack    -12.4 ps  at g_tile[0].u_tile/x_q[14]_reg/D
    FAIL  skew  smp_clk fast   180.1 ps (at most 100) over 15328 clock pins
    PASS  setup shift slow  worst slack    678.4 ps
    PASS  hold  shift slow  worst slack     31.3 ps
    PASS  setup shift fast  worst slack    801.4 ps
    FAIL  hold  shift fast  worst slack    -10.3 ps  at g_tile[0].u_tile/adapt_q_reg/D

Every flat miss is tile 0's: its registers are clocked about 170 ps late,
so data that the top's registers launch on the same edge reaches tile
0's input registers within their hold time after that late edge. Sign-off does not see it, since it times
the tile by its view, whose clock latency is taken from the tile's clock
pin. The misses stand in signoff/pending under flat_timing.

Stage bypass trial
==================

Flavour swaps move a tile by about 25 ps, and tile 0 of this build arrives
about 170 ps after tile 3. A stage bypass for 5_skew was written
(``flow/eco_skew.tcl``, ``flow/eco_skew_flat.tcl`` and
``flow/lib/reroute.tcl`` on the branch flat-bypass, commit 9e1f51a; not in
the flow of the release). Where a tile's latest register is later than the
earliest pin plus 85 ps, the BUFx2 delay stages in front of the buffer that
drives its clock pin, which stand within a micron or two of each other, are
taken out one at a time: the loads of a stage's output move to its input
net and the stage is deleted, inside the global router's incremental
window. A stage stays where setup or hold would fall below its floor (the
smaller of its value before and the ECO margin) or where the tile would
overshoot by more than half a stage. Every wire is then routed again on its
global route, the stage stops on any net without a wire, and the flat
spread is read again on the new extraction.

It was run on the 5_slew database and extraction of the build of 24c13f5,
outside make, on eight threads (20:45 - 23:13; its first start was stopped
by the kernel's out-of-memory killer while the --record run and the
project's checks ran beside it, and the second start ran with a raised
out-of-memory score)::

    ECO flat bypass: tile0  smp_clk_delay_10710021       taken out, arrival -117.4 ps   (six stages)
    ECO flat bypass: tile1  smp_clk_delay_44510359       kept (arrival -36.5 ps, setup 16.5, hold 4.4 ps)
    ECO flat bypass: tile2  smp_clk_delay_50610420       kept (arrival -16.7 ps, setup 16.5, hold -3.7 ps)
    ECO flat bypass: tile4  smp_clk_delay_37010284       taken out, arrival -54.9 ps    (three stages)
    ECO flat bypass: 10 delay stages taken out
    ECO skew route: every net with two or more pins has a wire
    ECO flat routed: smp_clk spread 119.7 ps at SS, 437.0 ps at u_delay_buffer.g_bank[1].g_column[0].u_sram.u_macro/rclk
                     to 556.7 ps at g_tile[2].u_tile/adapt_q_reg/CLK
    ECO flat routed:   top     444.1 to 540.0 ps, mean 479.5 ps
    ECO flat routed:   tile0   529.5 to 553.7 ps, mean 538.6 ps
    ECO flat routed:   tile2   532.6 to 556.7 ps, mean 541.7 ps
    ECO flat routed:   memory  437.0 to 443.7 ps, mean 439.9 ps
    ECO skew routed: setup 21.3 ps at SS, hold 4.1 ps at FF, 10 stages taken out, flat smp_clk spread 119.7 ps at SS

The detailed route ended with 0 violations after 60.7 minutes (peak 22.7
GB). The flat spread fell from 202.5 to 119.7 ps at SS on the stage's own
reading, and it is still over 100 ps for three reasons that the trial shows:
tile 2 keeps its stages, since taking one out leaves a hold path at -3.7 ps
at FF, which the stage does not repair; tile 0 keeps about 50 ps of its
detour; and the top's own registers spread 96 ps (444.1 to 540.0 ps)
against memories at 437.0 to 443.7 ps. The finish, the views and sign-off
were not run on the trial.

The flat timing check (scripts/flat_timing.py, both modes, SS and FF) was
run afterwards on the trial's netlist, written from its 5_skew database,
with the stage's own extraction standing for both corners. On the 5_skew
database of the build itself, read the same way, it gives the figures of
the release check line for line (202.5 / 180.1 ps, -12.4 and -10.3 ps), so
the two are compared on one footing::

    FAIL  skew  smp_clk slow   119.7 ps (at most 100) over 15328 clock pins
    INFO  registers smp_clk slow  15320 clock pins within 112.6 ps, mean 499.8 ps
    FAIL  hold  func  fast  worst slack     -7.9 ps  at g_tile[0].u_tile/u_grad_lane/grad_valid_out_reg/SI
    FAIL  skew  smp_clk fast   128.6 ps (at most 100) over 15328 clock pins
    PASS  hold  shift fast  worst slack      7.0 ps  at hold_p0_reg/D
    PASS  setup func  slow  worst slack     21.3 ps

The bypass takes the flat hold in shift mode from -10.3 to +7.0 ps and in
func mode from -12.4 to -7.9 ps, still at tile 0, and the skew from 202.5 /
180.1 to 119.7 / 128.6 ps: better on every line, passing on none of the
misses but shift hold.

Where the spread comes from was read from the flat latency of every clock
pin at SS (flow/flat_clock.tcl, the session that 5_skew runs), on the same
two netlists and extractions. Mean latency in ps by group, with the top's
own registers split into the per-tile copies (which hang on their tile's
spoke) and the rest:

==================================  =================  =================
Group                               build of 24c13f5   bypass trial
==================================  =================  =================
tile 0                              628.4              538.6
tile 1                              512.1              508.5
tile 2                              545.3              541.7
tile 3                              483.6              483.4
tile 4                              534.7              508.0
tile 5                              486.4              486.0
tile 6                              506.7              514.1
tile 7                              485.6              485.1
memories                            440.9 to 460.9     437.0 to 443.7
top, all 4,480 registers            447.7 to 543.3     444.1 to 540.0
top, grad_reduce and lane_w1        467.3 to 481.9     .
top, delay buffer and tap_accum     448.0 to 492.1     .
top, output port registers          449.3 to 512.9     .
top, per-tile copies and feed       447.7 to 543.3     .
==================================  =================  =================

The top's own logic away from the tiles (reduction, W1 copies, delay
buffer, accumulators, ring slave) lies within 448 to 492 ps; the top's
96 ps come from the per-tile copies, which follow their tile's spoke (up
to 543.3 ps), and the output port registers (up to 512.9 ps). Tiles 0, 1, 2 and 4, the four whose clock pins face the
channel between the two lower tile rows (y 88.3 to 100.2 um), arrive 26 to
145 ps after tile 3: the last stage of each of their chains stands 45 to 57
um from the tile's pin along that channel, beside the spoke's last
repeater, and drives the rest of the way through it. Tile 3's last stage
stands 10 um from its pin. (Positions from the 5_route database of the
build of 24c13f5.) The flat spread is therefore the spokes' imbalance on
routed wires, not the top's own tree.

The route guides of tile 0's last clock net in the same database
(smp_clk_delay9914, from smp_clk_delay_89922 at 100.66, 94.23 um to the pin
at 48.35, 88.20 um) show where the detour starts: from the pin the guide
climbs to M6 and runs west along the channel's edge to x 20.5 um, drops
over tile 0 on M7 to y 18.8 um, runs east under the tile on M6 and M4 to x
91 um, and climbs north on M3 and M2 along the tile's east side to the
stage. The stage and the spoke's last repeater (wire9889, at 100.01, 93.96
um) stand at the mouth of the channel between tiles 0 and 2, where the
data of both tiles enter it; the direct way along the channel (52 um) had
no room left on the layers between. Any ECO on the delay stages only takes
out what the tree put in: tile 0 had six BUFx2 stages, all taken out in the
trial, and still arrives 55 ps after tile 3. At FF the detour's wire delay
weighs more against the stages than at SS (the trial's spread is 128.6 ps
at FF against 119.7 ps at SS), so a fix that removes gates cannot close
both corners; the wire itself has to become short. This is the third attempt on the flat skew after the memory lead and
leaf-copy changes of run top_signoff_7 and the flavour balance of 5_skew.
What the figures point to next: hold buffers where a bypass would break
hold, and a tree that sees the routed spokes (global routes of the clock
nets before the delay stages are counted), since any ECO can only take out
what the tree put in.

Per-tile copies behind hold buffers
===================================

The floorplan check's item "tile registers" counted 1,291 per-tile copies
on the build of 24c13f5 where run top_signoff_7 had 1,492, with tile 0 at
33 and the other tiles at 125 to 191. It found a copy only when the copy
drove or took its tile pin directly or through one cell. On this build a
copy of tile 0 reaches its pin through a chain of up to about ten hold
buffers and an inverter (tile_x[5]_reg: five hold buffers, an inverter and
more hold buffers to the pin), since tile 0's late clock called for hold
repair on every input, so most copies of tile 0 were not judged at all.

The item now follows chains of repeaters, hold buffers and inverters of up
to 16 cells, each net of the chain with at most three connections, and
names the copies that it does not reach. Through logic gates it would reach
other tiles' copies: at a depth of 4 over any cell it put 844 copies "further
out" from the wrong tile. On the final layout of the build of 24c13f5::

    PASS  tile registers  1532 of 1599 per-tile copies reached from a tile pin, at most 12.0 um out
          from their own tile: g_tile[0] 192 within 2.8 um of it and 3.1 um of their pins, ...,
          g_tile[6] 191 within 8.4 um of it and 43.1 um of their pins, ...; 67 not reached, not
          judged, first tile_gvalid[0]_reg, tile_gvalid[1]_reg, tile_gvalid[3]_reg

The 67 not reached are the 47 per-tile clock gates, whose pins are no data
pins, and 20 registers behind a net of wider fanout. A bad input, the same
DEF with tile_x[5]_reg moved to (150.012, 21.6) um, passed the item before
the change (1,291 copies, all within 12 um) and fails it after::

    FAIL  tile registers  1532 of 1599 per-tile copies reached from a tile pin, ...; 1 further out,
          first tile_x[5]_reg 59.6 um from g_tile[0].u_tile

Second clean build (run top_signoff_11)
=======================================

The release build of runs/release_1_0.rst, a second clone of the same flow
built from an empty folder, ran every stage of the top again. Its
placement came out different from the build of 24c13f5 (next section),
and so did every stage after it. The stages' own readings, at SS for setup
and FF for hold, from the stage logs::

    5_route   route 23:48 - 01:13, 0 violations
    5_eco     start setup -2.0 ps, hold -7.1 ps, 113 pins over slew; repair 13.0 / 6.2 ps, 0 over
    5_eco2    start setup 8.3 ps, hold -2.7 ps, 25 pins over slew; repair 8.3 / 6.0 ps, 15 over
    5_vt      start setup 13.7 ps, hold 0.1 ps, 38 pins over 288 ps; 40 swaps, 6 over 320 ps
    5_slew    13 load pins over 288 ps; repeaters, every wire routed again (65 min), every net routed
    5_skew    flat spread 119.7 -> 87.6 ps at SS by 58 flavour swaps; setup 14.8 ps, hold -0.1 ps

Tile 0's last clock net did not take the long way round this time: the flat
spread before 5_skew was 119.7 ps (202.5 ps in the build of 24c13f5), and
the flavour swaps of 5_skew brought it within the target. The project's
flat timing check on this build's sign-off netlists and extraction::

    PASS  skew  smp_clk slow    87.6 ps (at most 100) over 15328 clock pins
    INFO  memories smp_clk slow  8 clock pins 20.6 to 39.5 ps ahead of the registers' mean
    PASS  skew  smp_clk fast    74.5 ps (at most 100) over 15328 clock pins
    PASS  setup func  slow  worst slack     14.8 ps
    FAIL  hold  func  fast  worst slack     -0.1 ps  at u_feed_in.data_p0[3]_reg/SI
    PASS  hold  shift fast  worst slack      5.5 ps

The whole sign-off run of this build (top_signoff_11, in ``make signoff``)
fails on the same path::

    FAIL  slack        40 of 42 items passed
          fail hold/func/FF: -6.9e-05 ns (at least 0), u_feed_in.data_p0[19]_reg/QN to
               u_feed_in.data_p0[3]_reg/SI; 1 of 11394 endpoints miss, by 6.9e-05 ns in all
          fail hold/shift/FF: the same path
    FAIL  record       cell area 3968.5 against 4127.9 um2 recorded, wire length 624,090
                       against 639,497 um (this build does not repeat top_signoff_10)
    SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: slack, record

Every other group passed: setup +14.85 ps at SS, port skew 41.2 / 34.4 ps,
clock-pin slew 48.0 ps, worst slew 0.3025 ns, IR 2.266% / 2.106%, power
177.7 mW, 0 DRC violations.

The floorplan check of the working checkout (with the tile-register item
of section "Per-tile copies behind hold buffers") passes on this build's
final layout: 0 of 3,863 channel cells are other logic, and 1,533 of 1,599
per-tile copies are reached, each within 8.4 um of its tile.

The hold margin went in the routed ECO stages: 5_eco2 repaired hold to
+6.0 ps on its estimate, its route and extraction left +0.1 ps, and the
route of 5_slew took that to -0.1 ps. No stage after 5_eco2 repairs hold:
5_vt and 5_skew only keep hold from falling below its starting value, and
5_slew does not read it. In the build of 24c13f5 the same stages ended at
+4.5 ps.

The fix is a hold repair after the last route that changes no wire, the
scripted stage 5_hold (flow/eco_hold.tcl), between 5_skew and the finish:
while the worst hold slack at FF is under 2 ps it moves a cell of the
worst path's data part, the launching register first, to a slower flavour
of the same footprint, and keeps the move only if hold rises and setup
stays at its floor. Run on this build's 5_skew database and 5_slew
extraction, outside make, as a trial of the script::

    ECO hold start: setup 14.8 ps at SS, hold -0.1 ps at FF, goal 2.0 ps
    ECO hold: u_feed_in.data_p0[19]_reg  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
              u_feed_in.data_p0[3]_reg: hold -0.07 -> 1.99 ps, setup 14.8 ps
    ECO hold: lane_w1[167]_reg           SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
              u_delay_buffer.g_bank[0].g_column[2].u_sram.u_macro: hold 1.99 -> 2.26 ps, setup 14.8 ps
    ECO hold repair: setup 14.8 ps at SS, hold -0.1 -> 2.3 ps at FF, 2 swaps

The finish, sign-off and the flat check were not run on it; the stage is
in the flow from the commit that adds it and has not been built there.

Placement repeatability
=======================

A second build of the same flow from an empty folder (run top_signoff_11,
section "Second clean build" below and runs/release_1_0.rst) gave the same
tile, bit for bit, and the same top up to
its floorplan database, but a different top placement: 22 lines of the
placed DEF differ, all orientations (N against FN, FS against S) of
per-tile copies standing in the edge strips beside tiles 1 and 7
(u_feed_out.g_tile[1] and g_tile[7] y_g1 registers), every position the
same. From there on the builds part: at the route stage, 659 against 912
repair buffers and 177 against 1,007 hold buffers, cell area 4,204.6
against 4,365.5 um2.

Only optimize_mirroring, which ends the placement stage, flips a cell to
FN or S. The stage was run four times more on the floorplan database of
the release build, outside make (4 threads, as in the flow). With the
mirroring step the four placed DEFs all differ from one another and from
both builds (4 to 26 lines, always orientations of those edge registers,
whose two orientations give the same wire length); without it two runs
gave the same DEF and the same database, byte for byte. The tile's whole
flow repeated bit for bit in both builds; whether the top's later stages
repeat on equal inputs has not been tested.

The fix, placement without optimize_mirroring at both levels, is commit
8c1a8a8. It changes the placement of both levels, so every stage after it
is redone, and it has not been built yet.

Clock detours at global route
=============================

The build of the repeatable placement (commit 7eb3a28, a clone built from
an empty folder) was stopped after its clock tree, and its 4_cts database
was routed globally outside make, with the route stage's layers and
adjustment (3 threads, about 18 minutes). The global route sent the last
net of the clock chain of each tile whose clock pin faces a lower channel
round its tile, as in the release build (section "Stage bypass trial"):

=======================  ==========================  =============  ======================
Net                      Load                        Pins apart     Guides
=======================  ==========================  =============  ======================
smp_clk_delay9928        g_tile[0].u_tile/smp_clk    59.0 um        264.5 um
smp_clk_delay9927        g_tile[1].u_tile/smp_clk    55.8 um        244.5 um
smp_clk_delay9926        g_tile[2].u_tile/smp_clk    48.3 um        177.8 um
smp_clk_delay9924        g_tile[4].u_tile/smp_clk    44.7 um        156.8 um
net9915                  tile 3's local branch       88.8 um        168.7 um
                         to u_feed_in's gate
=======================  ==========================  =============  ======================

The other tiles' last nets carry 14.8 to 73.5 um of guides. Tile 0's guide
runs from the delay stage at the channel's east mouth (100.7, 94.2 um)
south beside the tile, west along the die's lower strip, north over the
tile on M7 and east along the channel's first row on M6 to the pin. Guide
counts along the channel between tiles 0 and 2 on the release build show
why: at x = 75 um every row of the channel holds 6 to 10 M4 guides and 4 to
6 M6 guides, about the tracks that a routing cell offers after the
adjustment, while M6 over tile 0 holds 0 to 2. The global router gives
clock nets no precedence, and it reroutes a net only while the net crosses
an overflowed edge, so a clock net that lost the channel in an early round
keeps its detour.

Marking the four nets for an incremental global route (their loads
disconnected and connected again between -start_incremental and
-end_incremental, three rounds) left every guide as it was, on the release
build's 4_cts database (285.0, 125.4, 190.4 and 225.7 um for tiles 0, 1, 2
and 4).

The fix is in the route stage (flow/lib/clock_route.tcl, commit e066f8a).
After the last global route and before the detailed route, every two-pin
net of the clock network whose guides are longer than 1.5 times its pins'
distance plus 20 um gets new guides in the global router's own form: a via
stack at the driver, M7 along the driver's column, and M6 along the row of
the load's access. A tile's pin is reached on M5 within the routing cell
row that holds the tile's edge, so the M6 run lies along the tile's edge,
over the tile or in the channel's first row. The stage stops if a net is
still on a detour. On the saved global route above it gave direct paths of
66.1, 63.3, 55.3, 51.3 and 98.0 um for the five nets. The tile's route has
no such net (0 of its 12 two-pin clock nets); its 5_route database came out
the same as before the change, and the tile's later stages were not redone.

Before and after
================

The figures of run top_signoff_5, recounted where the limits changed, and
of runs top_signoff_7 and top_signoff_9 are listed in the following table.

==============================  ================  ======================  ================  ===========
Class                           top_signoff_5     top_signoff_7           top_signoff_9     Limit
==============================  ================  ======================  ================  ===========
setup slack, func, SS           +4.7 ps           +0.69 ps                +16.5 ps          0
hold slack, func, FF            +6.1 ps           +3.0 ps                 +4.5 ps           0
port skew, smp_clk, SS / FF     19.5 ps           38.4 / 35.4 ps          41.5 / 36.9 ps    47.05 ps
clock-pin slew, TT              39.7 ps           47.6 ps                 49.8 ps           60 ps
worst data slew, SS             0.308 ns          0.476 ns (2 pins over)  0.291 ns          0.32 ns
IR drop, VDD / VSS (estimates)  2.111% / 1.884%   2.267% / 2.145%         2.269% / 2.108%   2.7%
IR split, VDD / VSS             2.345% / 2.094%   2.495% / 2.355%         2.497% / 2.319%   3%
router and DRC violations       0 / 0             0 / 0                   0 / 0             0
channel cells of top logic      1,851 of 6,178    0 of 3,853              0 of 4,416        0
per-tile copies beyond 12 um    59                0                       0                 0
flat skew, all pins, SS / FF    140.3 / 100.0 ps  113.6 / 89.6 ps         202.5 / 180.1 ps  100 ps
flat hold, FF                   +3.2 ps           -15.0 ps                -12.4 ps          0
flat setup, SS                  +4.7 ps           -1.6 ps                 +16.5 ps          0
hold buffers after the tree     2,352             3,012                   not counted       about 3,200
power, workload, TT (estimate)  173.0 mW          177.8 mW                178.2 mW          .
==============================  ================  ======================  ================  ===========

Not done: the flat timing of the top. The build of commit 24c13f5 is
signed off by its whole run (top_signoff_10, SIGNOFF PASS), but the flat check misses skew
(202.5 ps at SS) and hold at FF (-12.4 ps) on tile 0's late clock; the
item stands in signoff/pending.
