.. ============================================================================
.. top_signoff_2.rst : whole sign-off runs of nlc_top after its ECO
.. ============================================================================

=====================================
nlc_top sign-off, runs 2 and 3
=====================================

Both runs judged the top of ``top_route_3.rst`` after its ECO, finished by
``make top-final`` (fill, GDS and views), with ``signoff run
signoff/nlc_top.toml -j 6 --record``.

Run 2
=====

Run 2 judged the first ECO of route 3 (run top-eco-6). It took 22 minutes,
most of it in drc (18.7 minutes on 160 of the die's 800 windows)::

    SIGNOFF FAIL nlc_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: ir

Slack and electrical failed only on their pending rows, which had nothing
under them any more (setup +7.1 ps at SS, hold +5.2 ps at FF, no pin over a
slew or capacitance limit), so the rows were taken out. Two items were new
or still open.

* clocks: one register clock pin, u_delay_buffer.error_e0[61]_reg/CLK, had
  90.6 ps of slew at TT against sign-off's 60 ps. Its leaf buffer stands in
  the channel west of tile 6 and the register in the channel east of it, 89 um
  away, on a net of three sinks. The flow had read 110.9 ps at SS there, but
  the ECO did not look at clock pins. It now gives every register clock pin
  over 55 ps (``eco_clock_slew``) a buffer beside it, one for each clock net,
  before timing repair.
* ir: VDD 2.95% and VSS 2.50% against 2.5%, from 5.83% and 5.60% in run 1.
  The worst points are the memories (20.7 mV at g_bank[1].g_column[0]), which
  sign-off counts at 8.85 mW each: the limits' ``power.macro_mw`` adds 3 mW to
  the memory model's own 5.85 mW, where the requirement counts each memory at
  3 mW. The channels' edge rows, 5% in run 1, are no longer among the worst.

The project's checks on run 2's netlists all passed but the IR split (VDD
3.19% over both levels). Flat timing read setup +7.1 ps at SS and hold
+3.2 ps at FF, every loaded net annotated, and a register skew of 71.1 ps
at SS and 64.1 ps at FF.

Run 3
=====

Run 3 judged route 3 after both ECO rounds (runs top-eco-7 and top-eco-8 in
``top_route_3.rst``). It took 18 minutes on 8 cores::

    SIGNOFF FAIL nlc_top (not signed off): 27 passed; failed: clocks; open: ir

Setup is +5.2 ps at SS and hold +5.1 ps at FF, and electrical, routing, drc
(0 markers beyond the stock rules' on 160 windows), lvs, grid and power
(197.05 mW) pass. The clock slew of run 2 is gone, but the buffer that cured
it made u_delay_buffer.error_e0[61]_reg, a port register for err_data[61],
the latest register of the top::

    fail port_skew/func/SS/smp_clk: 0.094765 ns (at most 0.04705), u_delay_buffer.error_e0[61]_reg/CLK at 0.5303, mean 0.4355; 1 of 627 port registers over

The register sits 89 um from its leaf buffer, across tile 6, which the ECO
cannot mend without moving the one or the other. The fix belongs in the
top's clock tree (a leaf for that register in its own channel), and the
item stands in signoff/pending as nlc_top:clocks. The IR figures are those
of run 2 (2.952% and 2.505%).

The project's checks on run 3's netlists pass but two. Flat timing reads a
register skew of 113.2 ps at SS (96.5 ps at FF), again set by that register,
with setup +5.2 ps and hold +3.2 ps. The IR split reads 3.185% on VDD. Scan
shift (4 and 37 chains), the four-state reset, the hold-signal report (setup
at least 404.1 ps, hold at least 65.4 ps), the Vt mix (0.36% SLVT of 209,828
cells) and the floorplan check of the final DEF pass.

make signoff from a clean checkout
==================================

``make signoff`` ran in a clean clone of commit c628f86 with an empty build
folder, beside the working build. It rebuilt both levels from RTL to GDS and
ran both sign-off configurations. The tile's run passed (SIGNOFF PASS). The
top reached the same ECO as the working build (302 cells, 23,205 nets) and
its run gave exactly run 2's figures (setup 0.007063 ns, hold 0.005167 ns,
VDD 2.9517%, VSS 2.5047%, one clock pin at 90.61 ps). Its verdict was FAIL
on clocks, on record (the figures differ from run top_signoff_1's, which
runs/signoff.csv held at that commit) and on the stale pending rows of slack
and electrical, so make stopped before the project's checks. The ECO changes
after that commit were run only in the working build.
