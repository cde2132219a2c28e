.. ============================================================================
.. release_1_0_repairs.rst : tile depth, handshake bounds, shift timing
.. ============================================================================

Repairs after release 1.0
=========================

Three faults of release 1.0 were repaired together: the tiles did not follow
the top's ORDER2_DEPTH, the crossing bound let the handshake legs take more
than the write tables of the interface datasheet allow, and the flat timing
check timed no register behind a clock gate in shift mode. The depth-4
netlists do not change. The constraints do, so the layout of both levels is
built again from an empty folder and signed off with ``make signoff``.

Tile depth
----------

nlc_top instantiated nlc_tile without a parameter override, so at
ORDER2_DEPTH = 2 the tiles kept their default depth 4 while the top's buses
followed depth 2. The testbench now runs at another depth (verification
plan, section 1), and two cases written by the model at depth 2 show the
fault. On the RTL of 06ed74d (``make bench-depth2-fails`` applies the same
fault as tests/cases/bench_depth2_bad_top.patch)::

    MISMATCH smp edge 68: out_valid 1 expected 1, out_data 0000b8bf0000d931... expected b8bfb93bd931727b...
    test depth2/outputs: 920 smp edges and 220 ring edges compared (0 with masked bits), 0 tap update windows, 920 mismatches
    test depth2/adaptation: 929 smp edges and 222 ring edges compared (0 with masked bits), 0 tap update windows, 937 mismatches

In each tile's 32 bits of out_data, samples 4t+2 and 4t+3 were 0, and TAP0
to TAP3 read 0x000 where 511 is expected. The first repair (65e637f) passed
the top's depth to the tile instance. It failed the tile's sign-off
function run (``make tile-function``), whose design check counts it as an
override of the tile's parameters by the level above::

    fail bench/parameters: 1 overrides of the design's parameters: rtl/nlc_top.sv:123 nlc_tile #
    error run: the bench does not build: %Error-PINNOTFOUND: rtl/nlc_top.sv:124:8: Parameter not found: 'ORDER2_DEPTH'

The depth is now set once, in nlc_pkg, from the macro NLC_ORDER2_DEPTH
(66e04fc), and no module passes it across the tile's boundary. Both
function runs pass again (mutants: survivors 3, 15 and 29, as before), and
the depth-2 cases pass::

    test depth2/outputs: 920 smp edges and 220 ring edges compared (0 with masked bits), 0 tap update windows, 0 mismatches
    test depth2/adaptation: 929 smp edges and 222 ring edges compared (0 with masked bits), 0 tap update windows, 0 mismatches

The synthesized netlists of both levels (build/nlc_tile/1_synth.v and
build/nlc_top/1_synth.v) are byte-identical to those of 10463f6, the commit
of release 1.0, compared with ``cmp`` after both were synthesized again.

A top synthesized at another depth than the hardened tile leaves tile pins
open, which link_design accepts. The top's floorplan now stops on them. The
check was seen to fail on a top synthesized at depth 2 against the depth-4
tile views::

    Error: floorplan.tcl, 244 2048 nlc_tile pins are not connected, e.g. g_tile\[0\].u_tile/grad_out[0], so the tile and the top were built at different depths

Handshake legs
--------------

Every path between smp_clk and ring_clk was bounded by set_max_delay of one
smp_clk period (941 ps), without clock latency. The write handshake table
and the spacing table of the interface datasheet (section 7.5) need each
edge of the acknowledge at the ring side's first synchronizer stage within
one ring_clk period of the request edge that caused it. Between the two lie
the request leg, up to one smp_clk period of waiting at the first stage,
two more smp_clk edges and the acknowledge leg, so both legs together get
4,000 - 3 x 941 - 28 = 1,149 ps. The old bound allowed 1,882 ps. The
datasheet's 3.8 ns case (a first stage that resolves one cycle late) counted
that cycle twice: a late resolution is the waiting cycle itself.

Each of the four legs (write and refresh, request and acknowledge) is now
bounded at 560 ps from its register to the first stage, with clock latency
counted, so that the skew of the round trip is inside the two bounds. The
same lines stand in the func, shift and views SDC, and the hand-off SDC is
written from the mode files. With both legs at the bound an acknowledge
edge arrives 3,943 ps after its request edge. The datasheet now states the
time from the request's arrival at the first stage and the 560 ps legs.

The four legs read as follows on the top of the empty-folder build
(``report_checks`` at SS in the func SDC, outside make; at the clock tree
without wire parasitics, after the route with the route stage's
extraction).

=================================================  =========  ========
Leg                                                4_cts      5_route
=================================================  =========  ========
write request to u_write_request_sync              +714.6 ps  .
write acknowledge to u_write_acknowledge_sync      +84.0 ps   +26.1 ps
refresh request to u_refresh_request_sync          +704.5 ps  .
refresh acknowledge to u_refresh_acknowledge_sync  +68.7 ps   +19.6 ps
=================================================  =========  ========

The acknowledge legs are the tight ones, since their smp_clk register is
clocked about 347 ps after the ring_clk register that samples them
(431.9 ps against 84.9 ps of clock latency at 4_cts). The route stage's
report lists only the two acknowledge legs among its worst paths.

Shift mode behind the clock gates
---------------------------------

Both shift SDCs set case analysis 1 on the scan_en port. It reaches every
clock gate's test enable, and OpenSTA passes no clock edge through an ICG
whose test enable is a constant 1. On the tile's clock-tree database of the
new build, 13 of 1,355 register clock pins had an smp_clk arrival with the
old tile shift SDC, and 1,355 with the new one. The shift SDCs of both
levels now set the case on the SE pins of the scan flops and time scan_en
from its port at the shift budget (54b2d42).

The flat timing check counts the register clock pins that an smp_clk edge
reaches in every session, and fails a session that clocks fewer than it has
registers, and a shift session that clocks fewer than func. Its bad case,
tests/cases/flat_shift_port_case.sdc, puts the port case back. The check
and its bad case need the top's final layout, so neither has run yet.

The tile's whole sign-off run on the new build, with the new shift SDC,
reads hold in shift mode equal to func mode, since every register is now
clocked in both (timing/<mode>/<corner>/sta.tsv, worst lines)::

    func  SS: worst max 0.026126  worst min 0.027372
    func  FF: worst max 0.281288  worst min 0.007936
    shift SS: worst max 5.543015  worst min 0.027372
    shift FF: worst max 5.708081  worst min 0.007936

The least shift setup is now the clock gates' test enables from scan_en
(5.708 ns at FF). The tile's hand-off SDC of shift mode, written by
flow/handoff_sdc.tcl on this tile outside make (into a scratch folder),
holds the case on test_mode and on the 1,355 SE pins. That run passed 26 groups and failed record, whose figure
of exceptions rose from 2 to 3 with the new case analysis::

    fail exceptions: 3, recorded as 2 (within 0.02)
    SIGNOFF FAIL nlc_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/nlc_tile.toml --only exceptions --record`` renewed that
figure (9bcbc35). The whole run was then made again at 9bcbc35 on the same
tile (tile_signoff_13, 19:44 to 20:27)::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures equal those of release 1.0 (setup +26.1 ps, hold +7.9 ps,
3,036.7 um2, 12.83 mW), but for 5,708 timed endpoints (5,706 before) and
the 3 exceptions.

Build from an empty folder
--------------------------

``git clone`` of commit 65e637f into /var/cache, no build folder, then
``make -j2 top-final`` (the tile first). The commits after it change no
stage input of the layout: the RTL of 66e04fc synthesizes to the same
netlists, and the shift SDC, the checks, the bench and the documents are
read only by sign-off and the checks. Times are UTC, 2026-12-28:

=======================================================  =============  ==========================================
Step                                                     Time           Result
=======================================================  =============  ==========================================
tile synthesis to views                                  16:21 - 17:02  routed, 0 violations
top synthesis                                            16:21          15,688 cells of its own
top floorplan, placement, clock tree                     17:02 - 17:15  no open tile pin
top route (5_route, 5_names)                             17:16 - 19:12  0 violations; setup -48.2 ps, hold -8.3 ps
first ECO round (5_eco)                                  19:12 -        running at landing
``signoff run signoff/nlc_tile.toml`` (tile_signoff_12)  18:51 - 19:31  FAIL on record only (above)
the same at 9bcbc35 (tile_signoff_13)                    19:44 - 20:27  SIGNOFF PASS, 27 groups
=======================================================  =============  ==========================================

Both tile runs were made from a second clone of the same commits, whose
build/nlc_tile is a link to this build's. The stages ran about twice as
long as those of the release build, on a machine of the same kind: the
tile took 41 minutes (16 before), with little beside it, and the top's
route 116 (47 before). Two CI dry runs and the tile's sign-off runs ran
beside the top's route and ECO round at a lower priority, so a part of the
top's time is theirs. The route's worst setup path, -48.2 ps from
u_delay_buffer.srst_reg to u_feed_out.valid_g1[7]_reg, is left to the ECO
rounds, as the release build's -7.9 ps was.

Not done
--------

- The top was not finished, so ``make signoff`` has not run on this build:
  neither the top's sign-off run nor the project's checks, among them the
  flat timing check with its new count of clocked registers and its bad
  case. The layout's margins on the handshake legs are readings at 4_cts
  and 5_route only.
- The top's record will move as well (exceptions: four set_max_delay lines
  more in each of func and shift), and needs ``--record`` after its first
  whole run.
- Release 1.0 stays the signed-off build. Its hand-off SDC carries the old
  crossing bound and the old shift case.
