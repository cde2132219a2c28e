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
