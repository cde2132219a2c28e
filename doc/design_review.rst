.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

==========================
Markethill-NLC plan review
==========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Every finding below was shown with a failing case and fixed in the plan or
in the specification. No requirement was eased.

The findings of the first review are listed in the following table, most
serious first.

=====  ========  ===========================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                 Fix                                                               Test or run
=====  ========  ===========================================================  ================================================================  ==========================================
DR-1   high      The gradient phase advanced in every unheld cycle, so a      The phase is cleared by reset and advances only on valid,         bench run dr1_phase
                 word with in_valid low, a hold or an smp reset left the      unheld words (interface, section 6.1).
                 equalizer one phase off and every later error met the
                 neighbouring sample.
DR-2   high      Accumulators behind the adaptation clock gate lost tap       Clock gates carry only datapath registers and open in reset.      bench run dr2_adapt
                 writes made with adaptation off, missed the synchronous      Valids, counters and accumulators use enables on the free
                 reset, and replayed stale gradients when adaptation          clock. The lane valid is low while adaptation is off, and tap
                 returned.                                                    writes load the accumulators either way (interface, 6.4, 6.5).
DR-3   high      After a hold of H cycles the next DELAY - 10 - H updates     The fill counter restarts at every held edge, so pairing          bench run hold
                 paired each error with the samples of a word H cycles        resumes only with words loaded after the hold
                 earlier.                                                     (interface, 6.4).
DR-4   high      Six memories in one row at 3 mW each drew about 6.6 W/mm2    Two memory groups, each under a bump of each rail, and the bump   signoff ir at both levels with the bump
                 and the top's drop read 2.8% to 4.5% between bumps.          map stated. After the first full pass the 3% per rail is split    map (tile_signoff_10, top_signoff_16:
                                                                              0.3% tile and 2.7% top, since the tile's own drop is 0.23% (VDD)  0.223% and 2.268% VDD); IR split check,
                                                                              and 0.21% (VSS). Each memory counts at its Liberty power on the   2.492% VDD and 2.333% VSS (make
                                                                              workload, about 5.85 mW, which is above the 3 mW that the         check-ir-split on those runs)
                                                                              requirement counts. power.macro_mw is no longer set, because
                                                                              sign-off would add it to that figure. SRAM-based power and IR
                                                                              figures are estimates.
DR-5   medium    A 10-bit tap written as two bytes was applied torn           The low byte waits in the ring domain and the high-byte write     bench run tap_update
                 (0x0FF to 0x100 passed through 0x1FF) and read back torn.    carries the whole tap. A low-byte read latches the high bits
                                                                              (interface, 7.5, 7.7).
DR-6   medium    A write in the frame after another was taken or refused      The datasheet gives the outcome of each spacing, the same at      bench runs ring_spacing and
                 depending on the phase between the clocks.                   every phase: a write 4 to 6 ring_clk cycles after a handshake     write_spacing (spacings 6 to 12 at
                                                                              write is refused and says so in the status byte, from 7 on it is  eight phases)
                                                                              taken. The ring master keeps 12 (interface, 7.5).
DR-7   medium    Reading STEP in the frame after writing it returned the      An accepted write updates the ring-side copy of CTRL, STEP or     bench run ring_spacing
                 old value.                                                   DELAY at once (interface, 7.7).
DR-8   medium    A write lost to an smp reset that began with its status      The smp reset is synchronized into ring_clk, lasts at least       bench runs reset_smp, reset_both;
                 byte was reported as taken.                                  three ring_clk cycles, drops a write in transfer and sets         signoff crossings
                                                                              WRITE_LOST (interface, 7.4, 8.1).
DR-9   medium    Six memories with all pins on one 33.6 um edge could not     Two upright groups below the keep-out (four each at depth 4),     top floorplan and placement run; the
                 stand in one row, and their hold buffers were in no          in pairs facing across a 10 um pin channel; hold buffers          floorplan check; top_cts_2 (hold buffers)
                 estimate.                                                    counted in the top's area (specification, section 6).
DR-10  medium    Tying the input width and the buffer word to ORDER2_DEPTH    Depth 3 stays unless another depth in range comes nearer          tile_synth_first in runs/ (depth 4 came
                 made depth 4 need 35 samples and eight memories.             29,000 cells a tile, and then the interface is restated first.    nearest and the interface was restated)
=====  ========  ===========================================================  ================================================================  ==========================================

2 Second review
===============

A second reading of the plan found four more cases. Each was settled in the
specification before the RTL was written and is listed in the following
table.

=====  ========  ===========================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                 Fix                                                               Test or run
=====  ========  ===========================================================  ================================================================  ==========================================
SR-1   high      During a long hold, a write to tap 0 and then to tap 1 at    Each tap has its own pending value and flag in the smp_clk        bench run hold_writes
                 the legal spacing: one register could not hold both, and     domain. The write is acknowledged when taken and applied at
                 an acknowledge that waited for the hold refused the          the first edge that is not held (interface, 7.6).
                 second.
SR-2   high      Adaptation turned on with the buffer full and err_valid      The fill counter also restarts when ADAPT rises, so no lane       bench run dr2_adapt, which turns
                 high sent stale memory data and errors to the accumulators   valid is raised before DELAY fresh words have passed (interface,  adaptation on after a long pause with the
                 before the gradient clock gates had opened.                  6.4).                                                             buffer full and err_valid high, and checks
                                                                                                                                                that no tap moves for DELAY words
SR-3   medium    A ring reset in mid-frame upstream left the next slice       The master sends a marker in byte 3 and a write executes only     bench run ring_reset
                 taking its data lines as the data byte, so a truncated       when it arrives. A slice in ring reset drives zeros for at
                 write changed a register.                                    least four cycles (interface, 7.1, 8.2).
SR-4   medium    After a ring-only reset, CTRL, STEP and DELAY read back      The first refresh after a ring reset loads these copies from      bench run ring_reset
                 their reset values while the slice kept adapting with the    the smp_clk domain, and reads report not ready until then
                 values in force.                                             (interface, 7.7).
=====  ========  ===========================================================  ================================================================  ==========================================

3 Review of the closure changes
===============================

The changes made to the plan after the first full pass (planned size, memory
power and the IR split, the skew figure, the tile outline and the placement
of the top region) were reviewed against the budgets in the same way, and the
findings, each fixed in the plan, are listed in the following table.

=====  ========  ===========================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                 Fix                                                               Test or run
=====  ========  ===========================================================  ================================================================  ==========================================
CR-1   medium    Blocking the channels during global placement also pushes    The per-tile registers F1, G1, D1 and B1 and their clock gates    floorplan check on top_signoff_16's final
                 the per-tile registers out of them. Tile 6's D1 and B1       are placed beside their tile's pins and fixed first, and P0, P9   DEF (make top-check): 1,532 per-tile
                 registers would stand about 67 um from its south-edge pins,  and E0 in the edge strips. Only then is the rest of the top's     copies, each within 8.7 um of its tile;
                 on the far side of a tile, which breaks the outside budget   logic held to the top region, selected by instance.               tile port budgets in the top's timing
                 of 350 ps. The check of the channels' contents would still                                                                     (top_signoff_16, slack passed)
                 pass.
CR-2   low       At the routed cell area of 3,055.5 um2, the lower edge of a  The tile's die goal is 5,640 um2, and the band is 58.0% within    floorplan check band (make
                 57.5% to 58.5% utilization band needs a die of 5,636 um2,    half a point.                                                     tile-check-final): 57.95% on
                 which a die goal of 5,620 um2 does not admit.                                                                                  tile_signoff_10, whose die of 5,603.1 um2
                                                                                                                                                met the goal die_area_um2
CR-3   low       Counting every smp_clk clock pin takes in the tiles' own     The skew figure counts the clock pins of registers and memories   skew figure of the flat timing check (make
                 clock pins (263 to 280 ps) and the pins of the clock gates,  only, flat across both levels.                                    check-flat-timing) on top_signoff_16: 93.4
                 and gives a spread of 223 ps that measures nothing.                                                                            ps at SS and 64.8 ps at FF, met
=====  ========  ===========================================================  ================================================================  ==========================================

None of the changes eases a requirement. The memories at their Liberty power
count for more than the requirement's 3 mW, the two shares of the IR limit
still add to 3% per rail, and the skew figure now takes in the memories.
