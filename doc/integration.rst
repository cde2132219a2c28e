.. ============================================================================
.. integration.rst : notes for placing the slice in the chip
.. ============================================================================

================================
Markethill-NLC integration notes
================================

1 Deliverables
==============

The slice is delivered as one hardened block, nlc_top, which contains eight
copies of the hardened tile nlc_tile. The hand-off views are built by
``make handoff`` into build/handoff/ and are listed in the following table.

============  ===========================================  =================================
View          nlc_top                                      nlc_tile
============  ===========================================  =================================
GDS           nlc_top.gds                                  nlc_tile.gds
LEF           nlc_top.lef                                  nlc_tile.lef
Liberty       nlc_top_{ss,tt,ff}.lib                       nlc_tile_{ss,tt,ff}.lib
netlist       nlc_top.v                                    nlc_tile.v
parasitics    nlc_top_{ss,tt,ff}.spef                      nlc_tile_{ss,tt,ff}.spef
constraints   nlc_top.func.sdc, nlc_top.shift.sdc          nlc_tile.func.sdc, nlc_tile.shift.sdc
run record    runs.csv, signoff.csv                        (shared)
============  ===========================================  =================================

The abstracts block every routing layer that the block uses over the whole
die, except for a window at each signal pin that reaches the die edge on the
pin's own layer. The power pins are the tile's M5 straps and the top's M9
mesh.

The constraints are written from the final layout with every value
resolved, and read no other file. Each port delay is the budget of section
4, counted from the clock arrival at the register clock pin that
``-reference_pin`` names. That register is the one whose arrival lies
nearest the mean over the block's registers of that clock.

The Liberty views of both levels are characterized over input transitions:
data inputs from 0 to 320 ps and clocks from 0 to 60 ps. Their setup checks
take the slowest data edge with the fastest clock edge, their hold checks
the fastest data edge with the slowest clock edge, and the clock-to-output
tables take a 60 ps clock edge in the SS and TT views and the fastest clock
edge in the FF view. They hold for a chip that keeps every data pin of the
block within the 320 ps slew limit and each clock pin within 60 ps.

The power and IR figures rest on a memory model with an abstract view and a
typical corner only, in which each memory draws about 5.85 mW on the
sustained workload, so they are estimates.

2 Neighbours
============

2.1 Upstream
------------

The linear IQ correction drives in_data, in_valid and in_hold. Samples 0 to 2
of in_data are the last three samples of the preceding slice in the same word
(slice 0 of a tributary takes them from slice 3 of the previous word). in_hold
freezes the slice two cycles after it is sampled, and the words presented
while edges are held are lost (interface datasheet, section 5.3).

in_hold reaches each tile through its port register P0 and the tile's H1
register, which drives the tile's clock gates and register enables. The
worst hold-signal slacks on the current layout (the hold-signal report of
the project's checks on the netlists and extraction of top_signoff_21, func
mode, setup at SS and hold at FF) are listed in the following table, least
over the eight tiles.

========================================  ====================  ====================
Path                                      Setup, SS             Hold, FF
========================================  ====================  ====================
P0 to the tile's H1                       +23.5 ps (tile 7)     +248.6 ps (tile 0)
H1 to the tile's clock gates              +416.7 ps (tile 1)    +179.8 ps (tile 1)
H1 to the tile's register enables         +597.0 ps             +67.2 ps
========================================  ====================  ====================

2.2 Downstream
--------------

The dispersion and MIMO equalizer takes out_data and out_valid and returns
err_data and err_valid. The equalizer must do the following:

* return err_valid low for every word that left with out_valid low;
* keep the gradient phase count of the interface datasheet, section 6.1, and
  restart it whenever the slice is reset;
* return the error of a word exactly DELAY cycles after the word was
  presented on in_data, where DELAY is the value written to the DELAY
  register (120 to 250);
* write DELAY only while CTRL.ADAPT is 0, and return errors at the new delay
  before ADAPT is set to 1 again, since the slice moves to the new DELAY at an
  smp_clk edge that the equalizer cannot see (setting ADAPT restarts the fill
  counter).

The slice restarts its pairing after every hold and reset, so the equalizer
needs no knowledge of holds.

2.3 Register ring
-----------------

The ring master sends four-byte frames with the marker 0x80 in byte 3 and
spaces writes that start a handshake (CTRL, STEP, DELAY, TAPm_HI) at least
12 ring_clk cycles apart for any one slice. It writes a tap low byte before
its high byte, and reads the low byte before the high byte. It checks the
status byte of every access (interface datasheet, section 7.3). After a reset
of a slice's ring side it retries reads until the status says data valid.

A tap write takes effect on all 32 outputs on the same sample. The bench
case tap_update shows it for six tap writes on RTL, and the same case
passes on each level's final netlist from four initial states, in the
gate-level simulation of that level's run (tile_signoff_16,
top_signoff_21).

3 Clocks and resets
===================

smp_clk and ring_clk enter on the south edge and are asynchronous to each
other. smp_rst_n must be held low for at least 16 smp_clk cycles and at least
12 ns, and ring_rst_n for at least four ring_clk cycles. Either can be
asserted alone.

Every path between the two clocks is bounded by set_max_delay in the mode
constraints. The request and acknowledge paths of the write and refresh
handshakes, from their register to the first flip-flop of the other domain's
synchronizer, are bounded at 560 ps with clock latency counted. With both
legs at that bound an acknowledge edge reaches the ring side 560 + 3 x 941 +
560 = 3,943 ps after its request edge, within one ring_clk period less the
28 ps setup uncertainty, which the handshake and spacing tables of the
interface datasheet (section 7.5) need at every phase. The held data of both
handshakes and the smp_clk reset seen by the ring side are bounded at one
smp_clk period with clock latency left out. The hold checks between the clocks are
cut. The hand-off SDC carries the same bounds.

In shift mode scan_en is held at 1 by case analysis on the SE pins of the
scan flops, not on the port. OpenSTA passes no clock edge through an ICG
whose test enable is a constant 1, so a constant on the port would leave the
registers behind every clock gate untimed. The clock gates' test enables are
timed from the port at the shift budget.

The clock arrivals of the routed top (run top_signoff_21, the build of
a424dee) are listed in the following table. The mean arrival at the port
registers is the reference of every port budget in section 4.

==========================================  ======================================
Figure                                      Value
==========================================  ======================================
smp_clk mean arrival at port registers      476.0 ps at SS, 358.7 ps at TT, 291.2 ps at FF
smp_clk port register skew                  41.1 ps at SS, 37.8 ps at TT, 36.9 ps at FF (47.05 ps)
ring_clk mean arrival at port registers     106.5 ps at SS
clock-pin slew                              49.4 ps at TT (60 ps)
skew over every smp_clk register and        93.2 ps at SS, 71.9 ps at FF, flat, over
memory of both levels                       15,328 clock pins (100 ps)
memories ahead of the registers' mean       27.4 to 41.6 ps at SS
==========================================  ======================================

4 Port timing
=============

The port budgets outside the block are listed in the following table. They
count from the mean clock arrival at the block's port registers. Every port
is characterized with a BUFx4_ASAP7_75t_L driver and a 4 fF load.

=====================================  =============  ================
Ports                                  Budget         Edge
=====================================  =============  ================
in_data, in_valid, in_hold             425 ps input   west
out_data, out_valid                    375 ps output  east
err_data, err_valid                    515 ps input   north
ring_in_data, ring_in_frame            2.0 ns input   south
ring_out_data, ring_out_frame          2.0 ns output  south
=====================================  =============  ================

In shift mode every scan port is budgeted at 40% of the 10 ns period.

Every port path meets its budget at SS, TT and FF in both modes in run
top_signoff_21. The least margins in func mode are listed in the following
table, read from the endpoint slacks of that run's timing sessions (an
endpoint counts where its worst path starts or ends at a port). In shift
mode the hold margins are the same, and every setup margin is above 3.4 ns
(scan_en to tile 7's scan_en pin at SS).

================  ===========  ===========  ===========  ==========================================
Path              SS           TT           FF           Least at
================  ===========  ===========  ===========  ==========================================
input setup       +54.8 ps     +168.2 ps    +230.4 ps    err_data[59] at SS
input hold        +25.3 ps     +12.9 ps     +7.0 ps      in_data[187] to u_feed_in.data_p0[187]_reg at FF
output setup      +34.1 ps     +166.2 ps    +251.7 ps    scan_out[28]
output hold       +67.0 ps     +45.0 ps     +32.9 ps     out_data[223]
================  ===========  ===========  ===========  ==========================================

Read flat across both levels with sign-off's netlists and extraction (the
project's flat timing check on top_signoff_21), setup is +11.0 ps at SS
and hold +5.2 ps at FF in func mode, and +17.0 ps and +5.2 ps in shift
mode, with all 15,328 smp_clk register clock pins clocked in each mode.
The least flat hold margin is the scan input of tile 1's adapt_q register.

5 Floorplan and power
=====================

The keep-out for the chip's process and thermal monitor is 22 by 22 um,
centred 40% from the west edge and 30% from the south edge. It holds no cells
and blocks M1 to M5, so the monitor and its wiring may use it on those
layers. The block's power pins are its M9 mesh, straps 2 um wide running
south to north, with VDD and VSS alternating every 6.25 um.

The outlines are listed in the following table, with the power of each
level on the sustained workload at TT, which is an estimate because the
memory has only an abstract view.

=================  =====================================  ==============================
Level              Outline                                Power, workload, TT
=================  =====================================  ==============================
nlc_tile           85.050 x 65.880 um (5,603.1 um2)       12.83 mW (tile_signoff_16)
nlc_top            311.202 x 248.940 um (77,470.6 um2)    178.0 mW with eight tiles and
                                                          eight memories (top_signoff_21)
=================  =====================================  ==============================

The keep-out occupies x 113.481 to 135.481 um and y 63.682 to 85.682 um of
the top.

The block requires a bump array of 50 um pitch on each rail, with the VDD and
VSS arrays offset by 25 um and aligned so that a bump of each rail lies over
each of the two memory groups. The static IR drop of the top level was
analysed with that bump map, and its limit is 2.7% of the supply, on top of
0.3% inside each tile, so that the two add to at most 3% per rail. The
drops read 2.261% (VDD) and 2.132% (VSS) at the top (top_signoff_21) and
0.223% and 0.186% in the tile (tile_signoff_16), 2.484% and 2.319% together
(IR split check of top_signoff_21).
They are estimates, since each memory counts at its model's typical power.
