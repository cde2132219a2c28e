.. ============================================================================
.. review_dr4_dr9.rst : review findings DR-4 and DR-9 on the routed levels
.. ============================================================================

=====================================
Review runs DR-4 and DR-9
=====================================

DR-4 asked for the IR drop of both levels with the bump map of the plan, and
DR-9 for the memory groups and the count of their hold buffers. Both were
read from the whole sign-off runs tile_signoff_1 and top_signoff_1.

DR-4, IR drop with the bump map
===============================

The top's grid ends in M9 straps under a bump array of 50 um pitch for each
rail, VDD and VSS offset by 25 um, with its origin at (16.0, 9.0) um, which
puts a bump of each rail over each memory group with 4.15 um to spare. Each
of the 30 bumps of a rail is a pin on its M9 strap under a 16 um pad, and
sign-off feeds the rail over those pins. The drops are listed in the
following table.

=======  ==========  ==========  ========  ================
Rail     nlc_tile    nlc_top     Sum       Limit
=======  ==========  ==========  ========  ================
VDD      0.234%      5.829%      6.062%    0.5%, 2.5%, 3%
VSS      0.210%      5.595%      5.805%    0.5%, 2.5%, 3%
=======  ==========  ==========  ========  ================

The tile meets its share and the top misses its own by more than twice. The
worst points are the memories of the east group (40.8 mV on VDD) and clock
buffers in the east channel, at a power of 197.1 mW over 0.0775 mm2. The
finding's fix (two memory groups, each under a bump of each rail) holds, but
the grid below M9 does not carry that density, and the IR split check fails.

DR-9, memory groups and hold buffers
====================================

The eight memories stand upright in two groups of four below the keep-out,
in facing pairs across 10.0 um pin channels (floorplan check on the final
DEF). They are clocked on a branch of their own 80 ps ahead of the registers
around them, so that their 50 ps input hold comes from the clock, and no hold
buffer stands at a memory input. The hold buffers of the whole top are
listed in the following table against the allowance of about 3,200.

===========================  ==============
Stage                        Hold buffers
===========================  ==============
clock tree (top_cts_2)       2,371
global route (top_route_1)   2,703
final netlist, before ECO    2,703
after ECO, top_signoff_3     3,015
===========================  ==============

The last row counts route 3 after both ECO rounds (``top_route_3.rst``), which
stays under the allowance.

Second reading of DR-4
======================

After the grid rework of ``top_route_3.rst`` the top's drop was read again
in runs top_signoff_2 and top_signoff_3, as listed in the following table.

=======  ==========  =============  =============  ================
Rail     nlc_tile    top_signoff_2  top_signoff_3  Limit
=======  ==========  =============  =============  ================
VDD      0.234%      2.952%         2.952%         0.5%, 2.5%, 3%
VSS      0.210%      2.505%         2.505%         0.5%, 2.5%, 3%
=======  ==========  =============  =============  ================

The worst points are now the memories, which sign-off counts at 8.85 mW
each (the model's 5.85 mW and the 3 mW that the limits' ``power.macro_mw``
adds), where the plan counts 3 mW. The channels' edge rows, among the worst
in run top_signoff_1, no longer are.
