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

The four legs read as follows at SS in the func SDC (``report_checks``
outside make). The 4_cts and 5_route columns were read on the top of the
first empty-folder build (65e637f, section "Build from an empty folder"),
at the clock tree without wire parasitics and after the route with the
route stage's extraction. The last column was read on the final layout of
the second build (a424dee), on the database, SPEF and libraries of its
sign-off run's timing session (func and shift give the same figures).

=================================================  =========  =========  =========
Leg                                                4_cts      5_route    6_final
=================================================  =========  =========  =========
write request to u_write_request_sync              +714.6 ps  .          +737.2 ps
write acknowledge to u_write_acknowledge_sync      +84.0 ps   +26.1 ps   +23.5 ps
refresh request to u_refresh_request_sync          +704.5 ps  .          +700.4 ps
refresh acknowledge to u_refresh_acknowledge_sync  +68.7 ps   +19.6 ps   +17.0 ps
=================================================  =========  =========  =========

The acknowledge legs are the tight ones, since their smp_clk register is
clocked about 400 ps after the ring_clk register that samples them (the
write acknowledge register's clock at 509.2 ps against a mean ring_clk
arrival of 106.5 ps at the port registers, on the final layout). The route stage's report
lists only the two acknowledge legs among its worst paths, and the
refresh acknowledge leg is the least setup slack of shift mode at SS in
the flat timing check (+17.0 ps). Every leg is timed by the sign-off runs
of the final layout, whose setup checks pass.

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
tests/cases/flat_shift_port_case.sdc, puts the port case back. On the final
layout of the second build (a424dee, ``make signoff`` at bc0e090) every
session clocks all 15,328 smp_clk register clock pins, and no session
misses::

    INFO  clocked func  slow  15328 of 15328 smp_clk register clock pins
    PASS  setup func  slow  worst slack     11.0 ps  at u_delay_buffer.u_error_gate.icg_g_tile7_u_tile_N/ENA
    PASS  hold  func  fast  worst slack      5.2 ps  at g_tile[1].u_tile/adapt_q_reg/SI
    INFO  clocked shift slow  15328 of 15328 smp_clk register clock pins
    PASS  setup shift slow  worst slack     17.0 ps  at u_ring_slave.u_refresh_acknowledge_sync.first_stage_reg/D
    PASS  hold  shift fast  worst slack      5.2 ps  at g_tile[1].u_tile/adapt_q_reg/SI
    flat timing: PASS  0 misses in 4 sessions (111 s)

Shift hold now reads the same as func hold (+5.2 ps at FF, +8.8 ps at SS),
so the new shift run found no miss to repair. The bad case
(``make check-flat-timing-fails``) is shown in the section "Second build
from an empty folder".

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

The folder of this build was lost with the workspace before its first ECO
round ended, so the build was made again (next section).

Second build from an empty folder
---------------------------------

``git clone`` of commit a424dee into /var/cache, no build folder, then
``make -j2 signoff``, with nothing else running beside it. Every stage
repeated the figures of the first build as far as that one had gone (the
same route, -48.2 ps and -8.3 ps, and the same first ECO estimate). Times
are UTC, 2026-12-28 to 29:

=============================================  =============  =============================================================
Step                                           Time           Result
=============================================  =============  =============================================================
tile synthesis to views                        23:11 - 23:30  routed, 0 violations
``signoff run`` nlc_tile (tile_signoff_14)     23:30 - 23:35  SIGNOFF PASS, 27 groups
top synthesis                                  23:11          15,688 cells of its own
top floorplan, placement, clock tree           23:30 - 23:39  no open tile pin
top route (5_route, 5_names)                   23:39 - 00:39  0 violations; setup -48.2 ps, hold -8.3 ps
first ECO round (5_eco)                        00:39 - 01:20  routed again: setup -37.0 ps, hold +0.5 ps, 42 pins over slew
second ECO round (5_eco2)                      01:20 - 01:53  setup +7.0 ps, hold +7.0 ps (estimates before its route)
flavour swaps (5_vt)                           01:53          setup +17.6 ps, hold +5.4 ps, 4 pins over the slew limit
repeaters (5_slew)                             01:53 - 02:25  setup +11.0 ps, hold +5.6 ps, 0 pins over the slew limit
clock skew, hold (5_skew, 5_hold)              02:25 - 02:30  setup +11.0 ps, hold +5.8 ps, port registers within 42.4 ps
finish, GDS, views                             02:30 - 02:34
``signoff run`` nlc_top (top_signoff_18)       02:34 - 02:49  FAIL on record only (below)
project checks of that ``make signoff``        02:49 - 02:59  all PASS, flat timing among them
``signoff run ... --record`` (top_signoff_19)  02:37 - 02:53  SIGNOFF PASS, 28 groups, record not compared
=============================================  =============  =============================================================

top_signoff_18 passed every group but the record, whose figures of the
constraints moved with the four handshake bounds::

    fail excepted_endpoints: 1056, recorded as 1048 (within 0.02)
    fail exceptions: 19, recorded as 17 (within 0.02)
    fail max_delays_ns: 15.501, recorded as 14.941 (within 0.299)

top_signoff_19, a whole run with ``--record`` from a second clone whose
build folder is a link to this one, wrote the top's figures into
runs/signoff.csv (bc0e090): setup +11.0 ps at SS, hold +5.8 ps at FF,
cell area 4,014.6 um2, 177.98 mW, 626,523 um of wire, 23,497 timed
endpoints. ``make -j2 signoff`` was then run again on the same folder at
bc0e090 (03:00 to 03:28); it redid no stage. With nothing left to build,
both sign-off runs started together, and the tile's run (tile_signoff_15,
SIGNOFF PASS) emptied its folder while the top's run (top_signoff_20) read
the tile's report from it. The top's run failed two groups, and every
project check passed::

    fail nlc_tile: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 75.338, recorded as 177.98 (within 3.56)

75.3 mW is the top without the eight tiles' 102.6 mW. Since a10141b the
top's sign-off run waits for the tile's in ``make signoff``. ``make -j2
signoff`` at a10141b on the same folder, started at 03:36, redid no stage
and passed with exit status 0: tile_signoff_16 (03:36 to 03:40) and
top_signoff_21 (03:40 to 03:53), then the project's checks (to 04:08),
all PASS::

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nlc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

top_signoff_21's figures equal top_signoff_19's (report.json, every
figure but the RTL simulation's time). ``make check-flat-timing-fails``
on the same folder then failed both bad cases as expected; with the port
case of tests/cases/flat_shift_port_case.sdc the shift session clocks 484
of the 15,328 register clock pins::

    FAIL  clocked shift slow  484 of 15328 smp_clk register clock pins get a clock edge
    FAIL  clocked shift slow  484 smp_clk register clock pins are clocked, below the 15328 of func
    flat_timing_shift_bad: failed as expected

A CI dry run of a10141b (``.ci/run`` in a clean clone with an empty HOME)
passed its 13 steps.

``make top-picture`` drew runs/top_final.png from this build's final
database.

Not done
--------

- No ``signoff run --release`` and no ``make handoff`` were run on this
  build, so it is not a release. The last hand-off views written are those
  of release 1.0, whose SDC carries the old crossing bound and the old
  shift case.
- The margins of the handshake legs on the final layout were read outside
  make, on the sign-off session's database, SPEF and libraries (above); the
  sign-off runs time the same paths among all others.
- The port margins in the integration notes (section 4) are read from
  the worst path of each endpoint, so a port path that is not its
  endpoint's worst is not listed there.
