.. ============================================================================
.. release_1_0.rst : release 1.0 from a clean checkout
.. ============================================================================

Release 1.0
===========

Checkout
--------

The release build was started from a clean clone of commit 9f5b588 into
an empty folder with no build folder, on the machine's installed tools: signoff
1.6d, Yosys 0.69, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog 13.0,
KLayout 0.30.12, SBY with Z3 4.13.3. The flow runs at a fixed thread count:
4 for every stage of the tile and the top, 12 for the top's route and its
three ECO stages that route again (5_eco, 5_eco2, 5_slew). The clone had no
copy of the locked limits beside it, as on CI, so its lock check had
nothing to compare (N/A); ``signoff lock`` in the working checkout of the
same commit read ``LOCK PASS`` (0 of 2 locked files missing or changed).

Commands
--------

The commands were run in that clone as follows. Times are UTC on
2026-12-26.

====================================================================  =============  ==============================
Command                                                               Time           Result
====================================================================  =============  ==============================
``git clone`` of commit 9f5b588, no build folder                      13:33          .
``make -j2 signoff``: tile synthesis to views                         13:33 - 13:55  routed clean, 0 violations
``make -j2 signoff``: ``signoff run signoff/nlc_tile.toml``           13:55 - 14:00  SIGNOFF PASS (tile_signoff_3)
``signoff run signoff/nlc_tile.toml -j 4 --release``                  14:12 - 14:23  SIGNOFF PASS
``make -j2 signoff``: top synthesis                                   13:33          15,688 cells of its own
``make -j2 signoff``: top floorplan, placement, clock tree            13:55 - 14:05  slack +13.8 / +9.9 ps
``make -j2 signoff``: top route (5_route, twelve threads)             14:05 - 15:28  0 violations
``make -j2 signoff``: top ECO rounds (5_eco, 5_eco2)                  15:29 - 16:56  0 violations each
``make -j2 signoff``: top flavour swaps (5_vt)                        16:56 - 16:57  12 swaps
``make -j2 signoff``: top repeaters (5_slew, four threads)            16:57 - 18:41  31 repeaters, 4 pins over
``make -j2 signoff``: top clock balance (5_skew), finish, GDS, views  18:41 - 18:55  flat spread 202.2 ps at SS
``make -j2 signoff``: ``signoff run signoff/nlc_top.toml``            18:55 - 19:13  SIGNOFF FAIL (top_signoff_8)
====================================================================  =============  ==============================

The top's whole run (top_signoff_8) ended at 19:13 with SIGNOFF FAIL; the
project's checks (``make checks tile-check-final top-check``) followed it
in ``make signoff`` and had not finished when this record was written. ``make handoff`` and ``signoff run
--release`` of nlc_top were not run on this build.

Verdicts
--------

nlc_tile, whole run (tile_signoff_3)::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed

nlc_tile, ``--release``::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The tile's figures equal those of run tile_signoff_2 and of runs/signoff.csv
(die 5,603.1 um2, utilization 57.93%, cell area 3,035.6 um2, wire length
69,996 um, 23,353 cells placed, setup +25.5 ps at SS, hold +7.1 ps at FF,
power 12.806 mW, IR drop 0.228% VDD, 0 slew pins over with 0.211 ns the
worst, port skew 15.0 ps at SS, clock-pin slew 17.1 ps at TT).

nlc_top (top_signoff_8)::

    SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, faults

with these groups among them::

    FAIL  parasitics   0 of 3 items passed (31 of 28966 loaded nets, the 5_slew repeaters' outputs)
    FAIL  electrical   9 of 13 items passed (4 pins over 0.32 ns at SS, worst eco_slew_1116263/A 0.4115 ns)
    PASS  slack        42 of 42 items passed
    PASS  gatesim, crossings, grid, mutants, equiv, structure, macros, corners, power

Its stage figures, from the flow's own reports and the ECO stages' lines,
are in runs/top_closure.rst (section "Clean build").

Figures against the README
--------------------------

Each line of the README's table of targets is set beside the figure that
this build gave.

The tile's lines of the README's table (clock, tile size, tile
utilization, the tile's slew, IR and power) agree with this build to the
last digit given. The top's lines of the table come from run top_signoff_7
and were not compared, since this build's top did not reach sign-off.

Open items
----------

- nlc_top: slew (4 pins), parasitics (31 repeater nets) and flat skew
  (202.2 ps at SS, tile 0 late), in signoff/pending; the top's verdict, the
  project's checks on this build, ``make handoff`` and the top's release
  run are not recorded here.
- The flow of commit 9f5b588 routes 5_slew on four threads, not twelve
  (mended in commit 62ec0e3, which changes 5_slew's inputs).
- The lock check had nothing to compare in the clone (N/A), as on CI;
  ``signoff lock`` in the working checkout read LOCK PASS.
