.. ============================================================================
.. tile_signoff_2.rst : nlc_tile resized to 58% and signed off again
.. ============================================================================

nlc_tile at 58% utilization
===========================

The first routed tile (tile_signoff_1) filled 56.5% of its core against 58%.
Its core had been sized from the synthesized area with 12% added for scan,
the clock tree and repair, but those, with the taps, added 9.5% (2,791.3 to
3,055.5 um2). The growth in ``flow/nlc_tile/setup.tcl`` was set to that
figure (``area_growth 1.095``) and the tile was rebuilt from its floorplan
with ``make tile-final``. The tile outline sets no limit at the top other
than the frozen die, so the top's slots and channels stay as they were and
the width that the smaller tile frees goes to the edge strips.

The abstract was written again at the same time, with a window to the die
edge at every signal pin (``make check-lef``: 316 signal pins, none covered).

The whole sign-off was then run with ``signoff run signoff/nlc_tile.toml -j 4
--record`` against the corrected limits (0.3% IR, die goal 5,640 um2)::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The floorplan check on the routed tile (``make tile-check-final``) read::

    PASS  utilization     57.93% (3059.8 of 5281.8 um2), target 58.0% within 0.5 points

The figures before and after are listed in the following table.

=========================  ==================  ==================  =============
Figure                     tile_signoff_1      tile_signoff_2      Limit
=========================  ==================  ==================  =============
die                        85.968 x 66.690 um  85.050 x 65.880 um  .
die area                   5,733.2 um2         5,603.1 um2         5,640 um2
core                       83.808 x 64.530 um  82.890 x 63.720 um  .
utilization, taps in       56.5%               57.93%              58.0 +- 0.5%
cells (no taps, fillers)   23,293              23,353              .
setup slack, func, SS      +25.5 ps            +25.5 ps            0
hold slack, func, FF       +6.3 ps             +7.1 ps             0
port skew, SS              13.8 ps             15.0 ps             47.1 ps
clock-pin slew, TT         16.3 ps             17.1 ps             60 ps
worst data slew, SS        .                   0.211 ns            0.32 ns
IR drop, VDD / VSS         0.23% / 0.21%       0.228% / 0.210%     0.3%
power, workload            12.83 mW            12.81 mW            .
router violations          0                   0                   0
=========================  ==================  ==================  =============

Not judged here: the rtl check left 695 of 4,207 points to random cycles,
and DRC ran on 36 of the die's 63 windows, as the command does at this size.
