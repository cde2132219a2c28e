.. ============================================================================
.. top_signoff_1.rst : first whole sign-off run of nlc_top
.. ============================================================================

=====================================
nlc_top sign-off, run 1
=====================================

The first whole ``signoff run signoff/nlc_top.toml --record`` judged the
routed top before its ECO: the detailed route of ``top_route_2.rst`` with the
clock trunk buffers renamed apart from their nets (``5_names.odb``), finished
with fill, GDS and views by the flow's own scripts. The run took 21 minutes
on 6 cores, most of it in drc (20.5 minutes). Its verdict was FAIL, with
every layout and netlist check passing and four items open::

    SIGNOFF FAIL nlc_top (not signed off): 10 passed; failed: gatesim, equiv, rtl,
    structure, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
    parasitics, clocks, levels, record; open: crossings, ir, slack, electrical

Each failed group failed only on its pending row, which no longer had a miss
under it, so those rows were taken out of signoff/pending. The checks that
judged the layout are listed in the following table.

============  =======================================================  ===========
Check         Result                                                   Verdict
============  =======================================================  ===========
routing       no router marker, no open or short                       pass
drc           0 violations beyond the stock markers (80,147)           pass
lvs           every pin and port on its database net                   pass
grid          both supplies joined, 30 bump pins a rail on M9          pass
levels        nlc_tile's whole run passed on the same GDS and RTL      pass
power         197.1 mW (173.4 mW in the tiles and memories)            pass
ir            VDD 5.83%, VSS 5.60% (at most 2.5% for the top)          open
slack         setup -5.6 ps at SS, hold -21.4 ps at FF (func)          open
electrical    36 pins over the 0.32 ns slew limit at SS                open
crossings     one unlisted crossing, data listed as synchronised       open
============  =======================================================  ===========

Timing
======

Setup misses on one endpoint by 5.6 ps at SS (``grad_r1`` to ``sum_r2`` in
the reduction). Hold misses at FF on 41 endpoints by up to 21.4 ps, all from
the ``in_data`` ports to the P0 registers. Sign-off refers each port's input
delay to the clock arrival at its port registers, and the flow's repair did
not see these paths at that size. In shift mode, removal at the reset
synchronizer missed by 62.1 ps, since the shift constraints timed
``smp_rst_n`` as a plain input.

IR drop
=======

The drop reached 40.8 mV on VDD at the east memory group (5.83%) and 39.2 mV
on VSS (5.60%), more than twice the top's share of 2.5%. The power density is
2.5 W/mm2, and clock buffers in the east channel read nearly the same drop
as the memories, so the grid below M9 is short of metal over the whole top
region, not only at the memories. It was not reworked in this run.

Fixes after the run
===================

The shift constraints now bound both resets by one shift period and cut
their removal check, since the tester holds them inactive while it shifts. The crossing entries were split
into a synchroniser entry for the four handshake signals and the smp_clk
reset seen by the ring side, and a qualified entry for the held write data
and snapshots. A run of crossings and timing alone on the same layout
(``--only crossings,timing``) then passed crossings and removal, and left
setup, hold and slew as above::

    PASS  crossings    5 of 5 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 222 s
    OPEN  electrical   9 of 13 items passed, 222 s
    OPEN  slack        35 of 42 items passed, 222 s
    PASS  corners      11 of 11 items passed, 222 s

Not run
=======

The ECO stage's database was not judged in this run.
