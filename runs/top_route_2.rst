.. ============================================================================
.. top_route_2.rst : nlc_top detailed route and routed ECO
.. ============================================================================

=====================================
nlc_top route, run 2
=====================================

The clock-tree database of ``top_cts_2.rst`` was routed again with the
settings of run 1, now with detailed routing on 8 threads in place of 4.
Global routing and its repair gave the same result as run 1 (no overflow,
setup +0.6 ps at SS, hold +9.2 ps at FF). Detailed routing ended clean after
five iterations in 29 minutes, with a peak of 20.5 GB::

    [INFO DRT-0199]   Number of violations = 7062.
    [INFO DRT-0199]   Number of violations = 791.
    [INFO DRT-0199]   Number of violations = 383.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:39:15, elapsed time = 00:29:26, memory = 17988.54 (MB), peak = 20463.45 (MB)

The first iteration left the same 7,062 violations as on 4 threads and took
10.8 minutes in place of 24. The slow first iteration of run 1 was therefore
the thread count and not a fault of the grid, and the cause of the router's
memory use (18 to 20 GB, against 7 GB for the tile) was not examined.

Extracted timing
================

On the router's extraction the flow first read setup +3.0 ps and hold
-14.4 ps. That reading was wrong for the clock trunk. Each trunk buffer bore
the name of its output net (``smp_clk_tile_5``, say), and since SPEF maps
instances and nets through one name table, the nodes of those nets were read
as pins of the buffers and the nets kept no parasitics::

    [WARNING STA-1652] build/nlc_top/5_route.spef line 1174714, pin smp_clk_tile_5:24 not found.

A stage of its own (``flow/names.tcl``) now renames the 39 such instances and
extracts again, in a session apart from the ECO because extraction drops the
router's patches. An ECO that extracted in its own session lost every net in
detailed routing and crashed (``checkConnectivity break`` on all nets, then a
segmentation fault). With the trunk annotated, the routed top reads setup
-5.6 ps at SS and hold -8.8 ps at FF in the flow, and the worst hold paths run
along scan chains between registers whose clock arrivals differ by up to
76 ps.

ECO
===

The ECO stage (``flow/eco.tcl``) repairs setup and hold on that extraction,
legalizes only the new and resized cells, and routes their nets again. The
attempts are listed in the following table.

==========================  ===============  ==========================================
Attempt                     Repair           Detailed route
==========================  ===============  ==========================================
1, trunk not annotated      97 cells         852, then 683 violations (M1 and M2
                                             spacing beside new cells), stopped on
                                             DRT-1231 at tile_tap[132] and [429] SE
2, neighbours routed again  97 cells,        3,191, 777, 717, 19, 0 violations; its
(1.0 um), not annotated     1,668 nets       finished top read setup -2.3 ps, hold
                                             -2.0 ps once annotated
3, annotated                60 cells,        1,218, 694, then DRT-1231 at
                            611 nets         tile_tap[429] SE
4, annotated, repeat on     60 cells,        repeated with that cell's four nets
DRT-1231                    611 nets         routed again: 8,173, 1,419, then 695 for
                                             30 iterations, 694 at the end
==========================  ===============  ==========================================

Of the 694 markers left by attempt 4, 673 are M1 and M2 spacing between a
clock net's pin access and VSS, all over the die, and not one of them moved
in 30 iterations::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_feed_in.g_tile\[0\].tile_clk
        bbox = (2.0740, 39.9690) - (2.1110, 39.9960) on Layer M2

Attempt 1 stopped with the same 330 M1 and 343 M2 markers, and attempt 2,
which routed clean, differed from both in the nets that it routed again. The
clock nets keep their wires in every attempt, so the markers come from the
router's treatment of those kept wires in an incremental route, and the
cause was not found in this run. On its own extraction the ECO's database
reads setup +3.8 ps at SS and hold +6.0 ps at FF in the flow, so the repair
itself met its margins. The database was not finished and not judged.

A trial outside the flow then took the ECO's database, removed the wires of
the 230 nets named in its markers (clock nets included) and routed them
again. The clock and VSS markers were gone after the first iteration, which
left 608 ordinary markers and then 42, and the router stopped once more on
a scan-enable pin::

    [INFO DRT-0199]   Number of violations = 608.
    [INFO DRT-0199]   Number of violations = 42.
    [ERROR DRT-1231] Pin u_grad_reduce.grad_r1\[1\]\[143\]_reg/SE does not have access point

The pin ``tile_tap[429]_reg/SE`` lost its access in both annotated attempts
and in the first, whatever other nets were routed again, so the cause lies in
that cell's neighbourhood after legalization and was not found. The ECO now
repeats its detailed route once, with the nets of each cell that the router
names in DRT-1231 routed again. The ECO does no slew repair.
