.. ============================================================================
.. specification.rst : design specification of the Markethill-NLC slice
.. ============================================================================

===================================
Markethill-NLC design specification
===================================

1 Design
========

Markethill-NLC is one slice of the nonlinearity corrector of a coherent
optical DSP. In every cycle of smp_clk (1.0625 GHz, 136 GS/s divided by 128)
it corrects 32 consecutive samples of one tributary with a Volterra model of
six terms, and it adapts the six taps by LMS from the error that the
downstream equalizer returns. The chip places sixteen slices, four for each of
the tributaries XI, XQ, YI and YQ, so each slice carries 34 GS/s. The
upstream neighbour is the linear IQ correction and the downstream neighbour is
the dispersion and MIMO equalizer.

The slice is hardened in ASAP7 at two levels. The top level, nlc_top, holds
eight instances of one hardened tile, nlc_tile, eight fakeregfile_128x64
memories and its own logic. Each tile corrects four samples per cycle and
computes the partial gradients of one sample per cycle. The top feeds the
tiles, collects their outputs, delays the gradient samples until their
errors return, sums the partial gradients, accumulates and broadcasts the
taps, distributes hold and serves the register ring.

The ports, registers and cycle behaviour are given in the Markethill-NLC
interface datasheet. This document gives the structure, the arithmetic
budget, the clocks, the floorplan and its derivation, power and test.

2 Units
=======

Each unit is one module in its own file. The units are listed in the
following table.

====================  =====  ===========================================================
Unit                  Level  Function
====================  =====  ===========================================================
nlc_tile              tile   four correctors, one gradient lane, tap and hold registers
nlc_corrector         tile   one output sample: six terms, tap products, sum, rounding
nlc_grad_lane         tile   six regressors from the delayed sample, products with e
nlc_feed_in           top    input port registers, per-tile sample copies, phase, W1
nlc_feed_out          top    per-tile output capture, output port registers
nlc_delay_buffer      top    eight memories, pointers, E0, fill counter, D1
nlc_grad_reduce       top    eight-way sum of six partial gradients (R1 to R4)
nlc_tap_accum         top    six 24-bit accumulators, step shift, saturation
nlc_distribute        top    per-tile copies of taps (B1) and adaptation enable
nlc_ring_slave        top    frame decoder, register file, clock-domain crossings
nlc_sram_128x64       top    wrapper of one fakeregfile_128x64
nlc_clock_gate        both   wrapper of one integrated clock gate
nlc_sync              top    two-flop synchronizer
nlc_reset_sync        top    reset synchronizer with test bypass
====================  =====  ===========================================================

The sizing parameter ORDER2_DEPTH is the number of second-order terms. It is
set once, in nlc_pkg, from the macro NLC_ORDER2_DEPTH (4 when the macro is not
defined), and every module takes it from there, so the tiles and the top
cannot differ. The top's floorplan stops on a tile pin left open, which is
what a top synthesized at another depth than the hardened tile shows. The
plan started from depth 3 (five taps, a 34-sample input, a 192-bit
delay-buffer word in six memories), with 2 to 4 accepted and the rule that the
depth moves to whichever depth in range comes nearest 29,000 cells a tile at
the first synthesis. The first synthesis counted the tile as listed in the
following table.

=====  ======  ==========  =====  =====================================
Depth  Cells   Area (um2)  Flops  Interface
=====  ======  ==========  =====  =====================================
2      14,635  1,858.3     963    33 samples in, four memories
3      18,409  2,328.9     1,159  34 samples in, six memories
4      22,120  2,791.3     1,355  35 samples in, eight memories
=====  ======  ==========  =====  =====================================

Depth 4 comes nearest, so ORDER2_DEPTH is 4. The slice has six taps (t20 to
t23, t30 and t31), a 35-sample input with three history samples from the
preceding slice, and a 256-bit delay-buffer word in eight memories. The
interface datasheet gives the resulting ports. Throughput stays 32 samples
per cycle.

The planned size is corrected to the measured one. The routed tile holds
23,353 cells (tile_signoff_10), and all levels hold 212,835 cells with the
top's repeaters and hold buffers (top_signoff_16, release 1.0), against
the estimate of about 244,000, which the design cannot reach with the
depth at its maximum. No logic is added to reach a count.

3 Arithmetic budget
===================

The widths follow from the formats of the interface datasheet, section 3.

==============================  ======================  ============================================
Value                           Range                   Width
==============================  ======================  ============================================
x[n] x[n-k]                     -16,256 to 16,384       16 bits
rnd8 of a product               -127 to 128, clipped    8 bits, only the upper clip is reachable
t20 x[n-k]                      -16,256 to 16,129       16 bits, never clipped
c_m t_m                         -65,024 to 65,024       18 bits
x[n] 2^9 + six products         -455,680 to 455,168     20 bits
e r_m                           -65,024 to 65,024       18 bits
G_m, eight products             -520,192 to 520,192     21 bits
A_m + (G_m <<< 5)               below 2^26 in size      27 bits before saturation
==============================  ======================  ============================================

4 Clocks and modes
==================

SDC clocks are named after their ports. The modes are listed in the
following table.

=========  ========================  ===========  =======================================
Clock      func                      shift        Source
=========  ========================  ===========  =======================================
smp_clk    941 ps (1.0625 GHz,       10 ns        south edge, balanced trunk to the
           rounded down to 1 ps)                  eight tile clock pins
ring_clk   4.0 ns, asynchronous      10 ns        south edge, small tree in the top region
=========  ========================  ===========  =======================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5%
derates early and late on cells and nets, and 10% on the memories, which have
only a typical view. Setup is closed at SS (0.63 V, 100 C) and hold at FF, and
both are checked at every corner. Power is taken at TT.

The top's registers are clocked late by the tile's insertion delay, so that
every smp_clk register and memory of both levels sees one clock edge within
the 100 ps skew target. The skew is measured flat over the clock pins of
those registers and memories, and not over the tiles' own clock pins or the
clock gates. The memories are clocked 25 ps ahead of the registers around
them in the tree builder's estimate, which the routed tree widens by about
20 ps at SS. That lead keeps their clock pins inside the skew window, and it
gives part of the 50 ps input hold that the memory model asks for. Hold
buffers on the memory inputs give the rest, counted against the top's
allowance of about 3,200 hold buffers.

The tree builder balances the tile spokes against the top's registers on
placement parasitics. On the routed top a spoke that ends in a long wire
reaches its tile late and with a slow edge, which the tile's first buffer
stretches again, so on run top_signoff_7 the routed tiles spread about 51 ps
at SS and the flat skew read 113.6 ps. The top's clock ECO stage (5_skew)
therefore reads the flat latencies in sta, with the tile's routed netlist and extraction in each
slot, and moves the delay stages that clock one tile, one memory or one top
register alone to a faster or slower flavour of the same footprint until
the flat spread is within 85 ps at SS, or until a move would cost setup or
hold margin. No cell moves and no wire changes. Flavours move a tile by
about 25 ps at most. On the build of run top_signoff_10 the global route
took the last clock net into tile 0 around the tile (about 240 um), tile 0
arrived about 170 ps after the other tiles, and the flat skew read 202.5 ps
at SS after 5_skew. In a second build of the same flow tile 0's clock net
took no detour, and the flat skew read 87.6 ps at SS and 74.5 ps at FF after
5_skew.

The global router gives clock nets no precedence, and the channels between
the lower tile rows are full, so the last nets into tiles 0, 1, 2 and 4,
whose clock pins face those channels, can be sent round their tiles, and so
can the spokes that also feed those tiles' local clock buffers. The route
stage, and each ECO stage that routes again, therefore gives every net of
the clock network with at most four loads whose guides are longer than 1.5
times the sum of its loads' distances from the driver plus 20 um a direct
path of guides before the detailed route: M7 along the driver's column and
M6 along each load's row, with a macro's pin reached on its own layer from
its nearest edge (a tile's on M5, so that the M6 run lies along the tile's
edge). The stage stops if a clock net is still on a detour.

5_skew then holds the port registers within 30 ps of their mean, against
the 5% of the period (47.05 ps) that the requirement allows. The port
registers are those at the end of a timed path from an input port and at
the start of one to an output port, the scan enable and the resets left
out, and each arrival is taken midway between its early and late arrival
at SS. A late port register moves earlier by a faster flavour of the delay
stages that clock it alone, and an early one later by a slower flavour of
the clock stages whose every sink is one of the top's registers earlier
than the mean. On the builds of b64faef and of release 1.0 the err_data
registers, which sit behind the clock gates of the error path, were the
earliest; the stage
took the port registers to within 43.3 ps of their mean (44.7 ps in
sign-off's reading), where those registers' stages were all of the slowest
flavour.

The routes of the ECO stages take back some of the hold that they repair.
The last stage before the finish (5_hold) therefore reads the repeater
stage's extraction and, while the worst hold slack at FF is under 2 ps,
moves a cell of the worst hold path's data part, the launching register
first, to a slower flavour of the same footprint, keeping each move only
if hold rises and setup stays at its floor. No cell moves and no wire
changes.

The two clocks meet only in nlc_ring_slave. Every crossing is a two-flop
synchronizer (nlc_sync) on a request, an acknowledge or the smp_clk reset, or
data held stable in a register while its request or acknowledge is high. The
constraints bound each crossing with a maximum delay of one smp_clk period and
no hold check. The request and acknowledge legs of both handshakes are
bounded at 560 ps with clock latency counted, so that an acknowledge edge
reaches the ring side's first synchronizer stage within 560 + 3 x 941 + 560 =
3,943 ps of its request edge, inside one ring_clk period less the 28 ps setup
uncertainty. This keeps the handshake and spacing tables of the interface
datasheet (section 7.5) true at every phase.

Clock gates (nlc_clock_gate, mapped to the ASAP7 ICG cell, test enable on
scan_en) carry hold for every group of datapath registers in the tiles and
the top. The gradient path's datapath registers (D1, the tile lanes, R1 to R4)
are also gated off while adaptation is off. The clock gates open while reset
acts, and no valid bit, counter, pointer or accumulator is behind one.

5 Test
======

Every flip-flop but those of the two reset synchronizers is a scan flop, in
chains of one clock each. The tile has four chains. The top carries each tile
chain to scan ports of its own (chains 0 to 31), and has four smp_clk chains
(32 to 35) and one ring_clk chain (36) of its own. In shift mode scan_en and
test_mode are 1 and both clocks run at 10 ns. test_mode bypasses both reset
synchronizers. No chain ends on the first stage of a synchronizer. The shift
constraints hold scan_en at the scan flops' SE pins, since a constant on a
clock gate's test enable stops the clock in OpenSTA and would leave the
registers behind the gate untimed.

6 Floorplan
===========

6.1 Arrangement
---------------

The die is a rectangle 1.25 wide to 1 high, laid out as three columns and
three rows of tile slots. Tiles fill every slot but the south-middle one,
which holds the top's own region. The two tiles of the middle column stand
against the north edge with a narrow gap between them, so the top region is
taller than one slot. The keep-out for the chip's process and thermal monitor
(22 by 22 um, centred 40% from the west edge and 30% from the south edge, no
cells, M1 to M5 blocked) then lies inside the top region, at least 5 um from
any tile.

Samples enter on the west edge and leave on the east edge, the error enters
on the north edge, and the ring, clocks, resets and scan ports lie on the
south edge within the top region's span. Thin strips along the west, east and
north edges hold the port buffers and the port registers P0, P9 and E0.
Channels between tiles are at most 12 um wide and hold only repeaters and the
per-tile registers F1, G1, D1 and B1.

The placement keeps to this arrangement in three steps. The port registers
are placed first on the free sites nearest their pins in the edge strips,
and each per-tile register on the free sites nearest the tile pin that it
drives or loads, with the inverter or gate between them and the clock gate
that drives that tile's group alone. These cells are selected by their
connection to a port or a tile pin, and are fixed. Placement blockages then
cover every part of the die outside the top region, which lies between the
south row's side tiles and under the middle column, while the global
placement runs. The blockages are then removed, a cell that the placer left
outside the region is moved to its nearest point inside, and the fixed
cells are freed, before repeaters and repair are added. A register of the
north-middle tile (tile 6) stands in the channels beside that tile, since
its south edge faces the middle tile across a gap of about 2 um.

The eight memories stand upright in two groups of four in the southern half
of the top region, below the keep-out, one group on each side of the ring and
clock pins. In each group the memories stand as two pairs, and the two
memories of a pair face each other across a pin channel of about 10 um. Each
memory input needs about 50 ps of hold at every corner, which the memories'
early clock and hold buffers provide (section 4). The top's area allows for
about 3,200 hold buffers beside its logic.

6.2 Sizes
---------

The tile's core is sized from its synthesized area with 9.5% added for scan,
the clock tree, repair and the taps, which is what the first routed tile
added, so that the routed tile fills 58% of its core. Its aspect is chosen so
that three tiles, two channels of 12 um and two edge strips of 5 um would
give the die's 1.25:1. Two groups of four memories need 129 um between the
south row's side tiles, more than the slot arrangement leaves, so the die was
widened at 1.25:1 until they fit, and it was frozen with the RTL at that size.
The tile was later resized to 58% within the frozen die, and the width that
it freed went to the edge strips. The resulting figures are listed in the
following table, taken from the tile's routed layout (tile_signoff_2 in
runs/) and the top's floorplan (top_closure in runs/).

==============================  ==============================================
Item                            Size
==============================  ==============================================
tile die                        85.050 x 65.880 um (5,603.1 um2)
tile core                       82.890 x 63.720 um
tile utilization, routed        57.93% (3,059.8 of 5,281.8 um2), taps included
top die (outline)               311.202 x 248.940 um, 1.2501 to 1
edge strips                     16.080 um west and east of the upper rows,
                                6.000 um beside the south row, 5.124 um north
channels between tiles          11.934 um across, 11.880 um up
top region                      x 91.044 to 220.158 um, y 0 to 109.872 um
keep-out                        x 113.481 to 135.481 um, y 63.682 to 85.682 um
memories                        y 4.848 to 38.448 um, pin channels of 10.0 um
==============================  ==============================================

6.3 Layers
----------

The tile routes on M1 to M5, with M1 and M2 rails and M5 straps, which are its
power pins. The top routes on M1 to M7, across the tiles on M6 and M7, and
adds M6 and M7 straps joined to the tile pins by a macro grid. M8 and M9 carry
the power mesh that takes the chip's bumps.

7 Power
=======

The top's IR analysis feeds each rail at points on the M9 straps under a bump
array of 50 um pitch, VDD and VSS offset by 25 um, aligned so that a bump of
each rail lies over each memory group. Each memory counts at the power that
its Liberty view gives on the sustained workload, about 5.85 mW, which is
above the 3 mW that the requirement counts for each SRAM. A group of four
then draws about 23 mW. The memory has only an abstract view with a typical
corner, so the power and IR figures of the top are estimates. The static IR
limit of 3% per rail is shared out as 0.3% for the tile, whose routed drop
is 0.23% (VDD) and 0.21% (VSS), and 2.7% for the top.

The top's grid is listed in the following table. Every pitch holds one VDD
and one VSS strap.

=====  ===========================  ==========  ==========
Layer  Straps                       Width (um)  Pitch (um)
=====  ===========================  ==========  ==========
M1     cell rails                   0.018       0.54
M2     cell rails                   0.018       0.54
M5     over the top's cells         0.12        5.4
M5     over each memory             0.12        1.08
M6     whole die                    0.288       5.4
M7     whole die                    0.544       10.8
M8     whole die                    2.0         12.5
M9     whole die, under the bumps   2.0         12.5
=====  ===========================  ==========  ==========

The tiles' M5 straps are their power pins, joined from the M6 straps, and
each memory's M4 bars are joined by its own M5 straps. The macro grids keep a
halo of 0.5 um, inside the rows' halo of 1 um, so that the core's M5 straps
reach the last rail before a tile or memory edge. A 16 um bump pad spans at
least one whole M9 strap of its rail wherever the array stands, since each
rail's straps repeat every 12.5 um.

LVT is the base flavour. SLVT is used on critical paths, and at the top's
last ECO stages on the drivers of long nets whose slew would otherwise exceed
the limit, on the cells of a setup path under its margin, and on the delay
stages of a tile or register that the routed clock tree left late; RVT slows
the delay stages of a memory or register that it left early. SLVT stays at
most 28% of the cells over the whole design, and RVT may recover leakage.
A long net that faster flavours leave over the slew limit gets repeaters,
one every 35 um along its path, and the top is routed again (stage 5_slew).

8 Tile port budgets
===================

Every tile input is loaded straight into a register and every tile output
leaves one, so the tile needs little of the period at its ports and most of
it is given to the top's wiring. The budgets count from the mean clock
arrival at the tile's registers and are derived in the following table for
the 941 ps period, less 28 ps of setup uncertainty.

=======================  =======================================  ========  =================
Ports                    Top-level path                           Outside   Left to the tile
=======================  =======================================  ========  =================
x_in, tap_in, gx_in,     F1, B1 or D1 beside the tile, one        350 ps    563 ps, for a
ge_in, gvalid_in,        channel crossing of at most 12 um                  wire and a buffer
x_valid_in, adapt_in
srst_in, hold_in         from one register in the top across      550 ps    363 ps, for a
                         the die, with repeaters                            wire and a buffer
y_out, y_valid_out       to G1 beside the tile                    350 ps    563 ps
grad_out,                to R1 in the top region, up to two tile  450 ps    463 ps
grad_valid_out           heights away
=======================  =======================================  ========  =================

The same budgets stand in the tile's sign-off configuration and in its
constraints.

The top is timed through the tile's Liberty views, whose setup and hold
checks are single values, each taken at one input transition. The views are
therefore characterized over the transitions that the top may deliver: data
inputs from 0 to 320 ps, the slew limit of the requirement, which sign-off
holds at every pin of the top, the tile's pins among them, and smp_clk from
0 to 60 ps, sign-off's clock-pin slew limit. Setup checks take the slowest
data edge with the fastest clock edge, hold checks the fastest data edge
with the slowest clock edge, and the fast view's clock-to-output tables the
fastest clock edge, so that each check bounds the flat one. The top's own
views are characterized over the same ranges for the chip. Views taken at
zero transition, as before commit 3b5b8f0, read paths into the tile
optimistically: at SS the path from hold_in to hold_h1_reg is 20.6 ps
slower at 80 ps of data slew than at none, and the top's placement delivers
120 to 259 ps to hold_in (runs/top_closure.rst, section "Tile views at zero
input transition").

9 Sign-off names
================

The names that the sign-off configuration uses are listed in the following
table.

===================  ===========================================================
Item                 Name
===================  ===========================================================
levels               nlc_tile, nlc_top
configurations       signoff/nlc_tile.toml, signoff/nlc_top.toml
design files         designs/nlc_tile.json, design.json (nlc_top)
modes                func (main), shift
port prefixes        in\_, out\_, err\_, ring_in\_, ring_out\_, scan\_
bench figures        samples_per_cycle (workload run), sample_latency_cycles
===================  ===========================================================

The tile is tested where it stands, by the top's bench, through tile 0.

10 RTL freeze
=============

The RTL is frozen at commit 39a2e26, the last change under rtl/, which forms
the step shift in R4. The runs to GDS at both levels called for no further
RTL change. The freeze fixes the die outline of nlc_top at 311.202 um wide by
248.940 um high (1.2501 to 1). Later changes to the frozen design are made as
ECOs on its routed databases, with the RTL and scripts of the freeze left as
they are.
