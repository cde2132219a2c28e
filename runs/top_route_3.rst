.. ============================================================================
.. top_route_3.rst : nlc_top grid rework, route and ECO
.. ============================================================================

==========================================
nlc_top grid rework, route 3 and its ECO
==========================================

Run top_signoff_1 read 5.83% of static drop on VDD and 5.60% on VSS at the
top, against 2.5%. This run finds the causes in that run's voltage map,
changes the grid, builds the top again from its floorplan and closes timing
by the reworked ECO stage.

Causes of the drop
==================

The worst points of top_signoff_1 lay in two places, read from
``ir/VDD.voltage.csv`` binned by 20 um.

* The channels between the tile rows, 5.0% to 5.4% at x 40 to 80 um and 240
  to 280 um, y 87 to 98 um. The row nearest each tile's edge had its rail at
  y 97.47 um, and the core's M5 straps ended at 96.95 um, one rail short. The
  macro grid's halo of 1 um cut the straps at the rows' own halo, and pdngen
  then trimmed them to the last via. That rail was fed only from the channel's
  ends, 86 um apart.
* The memory groups, 3.0% to 3.8% even at the best point of each bin and
  5.83% at the memory g_bank[1].g_column[0]. Sign-off counts each memory at
  8.85 mW: the memory model's own 5.85 mW plus the 3 mW that the
  configuration adds (``macro_mw`` adds to the model's figure). The eight
  memories then draw 71 mW of the top's 197 mW from 2,250 um2, and each was
  joined to the grid by two M5 straps of 0.12 um.

The M8 and M9 mesh (1.6 um straps every 25 um a rail) spreads each bump's
current, about 9 mA, over a sheet of about 6 ohm a square for each rail.
That alone is worth about 1.5% of drop at this power density.

Changes
=======

=====================  ==============================  ==============================
Item                   Before                          After
=====================  ==============================  ==============================
macro grids' halo      1.0 um                          0.5 um
M5 over each memory    core straps, 5.4 um pitch       own straps, 1.08 um pitch
M8 and M9 mesh         1.6 um every 25 um              2.0 um every 12.5 um
=====================  ==============================  ==============================

The flow's own solver (OpenROAD's analyze_power_grid) was run on the placed
database of top_cts_2 with sign-off's instance powers and layer resistances,
to compare grids. Its reading of the old grid was 10.2% where sign-off read
5.83%, so only its differences are used.

=======================================  =========  =========  ===================
Grid                                     VDD        VSS        Channels, VDD
=======================================  =========  =========  ===================
top_signoff_1's grid                     10.23%     9.33%      9.03%
halo 0.5 um                              10.10%     9.17%      3.01%
halo, memories' own M5                   8.96%      7.70%      2.92%
as above, memories at 3 mW each          6.37%      5.48%      2.75%
=======================================  =========  =========  ===================

The mesh change could not be compared there, because rebuilding the bump
pins in that session crashed the tool, and it is judged by sign-off alone.

ECO on the old route
====================

The reworked ECO stage was first tried on top_route_2's database
(``ECO_SOURCE=5_names``, outside the flow's folder). With the extraction read
ahead of the SDC, it saw what sign-off had seen::

    ECO start: setup -5.6 ps at SS, hold -21.6 ps at FF, 36 pins over slew, 0 over capacitance
    ECO repair: setup 3.3 ps at SS, hold 6.1 ps at FF, 5 pins over slew, 0 over capacitance
    ECO: all 23569 routed nets routed again on their global routes

Every wire was destroyed and routed again on the kept global routes. The
detailed route ended clean in 46 minutes (one marker stood from the 7th to
the 40th iteration), and the flow read setup +0.3 ps and hold +4.7 ps on the
new extraction, with four pins still over the slew limit (worst 349 ps at an
RVT inverter driving two tile_x registers). The stage now repairs slew a
second time after timing repair, 10% inside the limit.

Route 3
=======

The top was built again from its floorplan with the new grid. Placement and
the clock tree gave the same figures as top_place_3 and top_cts_2 (setup
+19.8 ps after placement, +10.2 ps and hold +9.9 ps after the tree), so the
grid changed nothing below M5 that the placer or the tree builder saw, and
the floorplan lost no via (top_signoff_1's floorplan log had 34 PDN-0195
removals, this one none). Global routing and its repair read setup +0.6 ps
and hold +9.6 ps, and detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 7822.
    [INFO DRT-0199]   Number of violations = 734.
    [INFO DRT-0199]   Number of violations = 364.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:00:33, elapsed time = 00:32:12, memory = 18502.39 (MB), peak = 21352.62 (MB)

ECO
===

``make top-eco`` renamed the 39 trunk buffers, extracted, and repaired::

    ECO start: setup 6.6 ps at SS, hold -38.3 ps at FF, 38 pins over slew, 0 over capacitance
    ECO repair: setup 6.6 ps at SS, hold 6.0 ps at FF, 0 pins over slew, 0 over capacitance
    ECO: 302 cells added or resized
    ECO: all 23205 routed nets routed again on their global routes

The full detailed route ended clean after six iterations in 33.8 minutes
(786, 474, 11, 1, 1, 0 markers, peak 21.7 GB). On its own extraction the
flow reads setup +7.1 ps at SS and hold +3.7 ps at FF, with no pin over the
slew or capacitance limit. A clean clone running ``make signoff`` at the same
time reached the same ECO (302 cells, 23,205 nets), as the fixed thread
counts should give.

Clock pin slew and the second round
===================================

Sign-off run 2 (``top_signoff_2.rst``) failed one register clock pin on
slew, so the ECO now buffers register clock pins over 55 ps. Run again, its
first round found that one pin and put a BUFx12 beside it::

    ECO start: setup 6.6 ps at SS, hold -38.3 ps at FF, 38 pins over slew, 0 over capacitance, 1 clock nets over
    ECO: clock net clknet_1_0__leaf_u_delay_buffer.error_clk_g_tile6_u_tile_S, 1 pins over 55 ps, buffer at 199.8 177.0
    ECO repair: setup 6.6 ps at SS, hold 6.0 ps at FF, 0 pins over slew, 0 over capacitance, 0 clock nets over

Routed and extracted, that register's clock arrived at 362.6 ps at FF,
against 247.0 ps at the port budgets' reference register, later than hold
repair had reckoned on the estimate of the new nets, and its input from
err_data[61] missed hold by 30.9 ps. A second round (``5_eco2``, the same script on the first round's
extraction) repaired it::

    ECO start: setup 5.4 ps at SS, hold -29.2 ps at FF, 0 pins over slew, 0 over capacitance, 0 clock nets over
    ECO repair: setup 5.4 ps at SS, hold 6.3 ps at FF, 0 pins over slew, 0 over capacitance, 0 clock nets over
    ECO: 9 cells added or resized

Routing only its 109 touched nets, that round stood at 684 markers after the
first pass and was stopped 15 minutes into the next. Routing every wire
again ended clean (7,372, 699, 390, 12, 1, 1, 0 markers), and the flow then
read setup +5.2 ps at SS and hold +5.3 ps at FF with no pin over a limit.
