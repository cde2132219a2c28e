.. ============================================================================
.. interface.rst : ports, registers and cycle behaviour of nlc_top
.. ============================================================================

=====================================
Markethill-NLC interface datasheet
=====================================

1 Overview
==========

Markethill-NLC corrects 32 consecutive samples of one tributary in every
cycle of smp_clk (1.0625 GHz). It streams with valid and no backpressure on
every interface. This datasheet gives what is seen at the ports and in the
registers of nlc_top, cycle by cycle, fully enough to build a reference model
and a testbench from it. All widths are those of ORDER2_DEPTH = 4, the depth
that the first synthesis chose (specification, section 2). At depth D,
in_data holds 31 + D samples, of which samples 0 to D - 2 are the preceding
slice's, and tile t takes in_data samples 4t to 4t + D + 2. The gradient
sample comes with D - 1 predecessors (8D bits for each tile, a delay-buffer
word of 64D bits in 2D memories). The taps are t20 to t2(D-1), t30 and t31,
at 0x10 + 2m for m = 0 to D + 1, and the tap addresses above them are not
listed.

Edges are counted on smp_clk. "Edge k" is the k-th rising edge, and "the
value before edge k" is what a register held in the cycle that edge k ends.
An input "presented before edge k" is stable in that cycle and is sampled by
edge k.

2 Ports
=======

2.1 Top-level ports
-------------------

The ports of nlc_top are listed in the following table.

================  ====  =========  ===========  ======  ==========================================
Port              Bits  Direction  Clock        Edge    Function
================  ====  =========  ===========  ======  ==========================================
smp_clk           1     in         .            south   sample clock, 941 ps
ring_clk          1     in         .            south   register-ring clock, 4.0 ns
smp_rst_n         1     in         async        south   smp_clk domain reset, active low
ring_rst_n        1     in         async        south   ring_clk domain reset, active low
in_data           280   in         smp_clk      west    35 samples, signed 8-bit
in_valid          1     in         smp_clk      west    in_data holds a valid word
in_hold           1     in         smp_clk      west    freeze the slice
out_data          256   out        smp_clk      east    32 corrected samples, signed 8-bit
out_valid         1     out        smp_clk      east    out_data holds a new valid word
err_data          80    in         smp_clk      north   8 LMS errors, signed 10-bit
err_valid         1     in         smp_clk      north   err_data holds valid errors
ring_in_data      8     in         ring_clk     south   register-ring byte
ring_in_frame     1     in         ring_clk     south   first byte of a frame
ring_out_data     8     out        ring_clk     south   register-ring byte, one cycle later
ring_out_frame    1     out        ring_clk     south   first byte of a frame
scan_en           1     in         static       south   scan shift enable
test_mode         1     in         static       south   bypass of the reset synchronizers
scan_in           37    in         shift        south   scan chain inputs
scan_out          37    out        shift        south   scan chain outputs
================  ====  =========  ===========  ======  ==========================================

Sample i of in_data is bits 8i+7 to 8i. Samples 0 to 2 are the last three
samples of the preceding slice and sample i+3 is this slice's sample i.
Sample j of out_data (bits 8j+7 to 8j) is the corrected slice sample j. Lane t
of err_data (bits 10t+9 to 10t) is the error of tile t's gradient sample
(section 6.2).

Scan chains 4t to 4t+3 run through tile t (t = 0 to 7). Chains 32 to 35 are
the top's own smp_clk chains and chain 36 is its ring_clk chain. Before scan
insertion every scan_out bit is driven low.

2.2 Tile ports
--------------

nlc_tile is hardened once and placed eight times. Its ports are listed in the
following table. Every input is registered in the tile at once and every
output leaves a register.

================  ====  =========  ===================================================
Port              Bits  Direction  Function
================  ====  =========  ===================================================
smp_clk           1     in         clock
srst_in           1     in         synchronous reset, active high
x_in              56    in         seven samples, sample i at bits 8i+7 to 8i, oldest first
x_valid_in        1     in         x_in holds a valid word
hold_in           1     in         hold, loaded into the hold register H1
tap_in            60    in         six taps, tap m at bits 10m+9 to 10m
adapt_in          1     in         gradient clock-gate enable
gx_in             32    in         gradient sample and three predecessors, oldest first
ge_in             10    in         its error
gvalid_in         1     in         update valid
y_out             32    out        four corrected samples
y_valid_out       1     out        y_out holds a valid word
grad_out          108   out        six partial gradients, gradient m at bits 18m+17 to 18m
grad_valid_out    1     out        grad_out holds valid gradients
scan_en           1     in         clock-gate test enable and scan enable
test_mode         1     in         unused inside the tile
scan_in           4     in         scan chain inputs
scan_out          4     out        scan chain outputs
================  ====  =========  ===================================================

Tile t takes in_data samples 4t to 4t+6 on x_in and drives out_data samples
4t to 4t+3 from y_out.

2.3 Tile port budgets
---------------------

The tile's port budgets count from the mean clock arrival at its registers.
They are derived in the specification, section 8, and are listed in the
following table.

=====================================================  ===========  ============
Ports                                                  Input delay  Output delay
=====================================================  ===========  ============
x_in, x_valid_in, tap_in, adapt_in, gx_in, ge_in,      0 to 350 ps  .
gvalid_in
srst_in, hold_in                                       0 to 550 ps  .
y_out, y_valid_out                                     .            0 to 350 ps
grad_out, grad_valid_out                               .            0 to 450 ps
=====================================================  ===========  ============

3 Arithmetic
============

Every value is two's complement. The results of nlc_top are bit-exact to the
reference model, which follows the rules in the following table. The
products and sums marked exact never overflow their width.

===========================  ====  ======  ===============================================
Quantity                     Bits  Scale   Rule
===========================  ====  ======  ===============================================
sample x, output y           8     2^-7    y saturates to [-128, 127]
rounding rnd8(p)             8     2^-7    min((p + 64) >>> 7, 127) of a 16-bit product p
term t2k, k = 0 to 3         8     2^-7    rnd8(x[n] * x[n-k])
term t30                     8     2^-7    rnd8(t20 * x[n])
term t31                     8     2^-7    rnd8(t20 * x[n-1])
tap c_m                      10    2^-9    bits 23 to 14 of accumulator m
tap product c_m * t_m        18    2^-16   exact
sum s                        20    2^-16   (x[n] <<< 9) + sum of the six tap products, exact
output y                     8     2^-7    sat8((s + 256) >>> 9)
error e                      10    2^-7    e = desired - output
regressor r_m                8     2^-7    t_m computed from the gradient sample
partial gradient g_m         18    2^-14   e * r_m, exact
reduced gradient G_m         21    2^-14   sum of g_m over the eight tiles, exact
accumulator A_m              24    2^-23   sat24(A_m + d_m)
update d_m                   .     2^-23   G_m <<< (9 - s) for s <= 9, G_m >>> (s - 9) for s > 9
===========================  ====  ======  ===============================================

Terms and taps are indexed m = 0 to 5 in the order t20, t21, t22, t23, t30,
t31.
The right shift of d_m is arithmetic, so it rounds toward minus infinity. The
sum A_m + d_m is formed at full width and then saturated to
[-2^23, 2^23 - 1].

4 Sample path
=============

4.1 Timing
----------

A word presented on in_data before edge k is loaded into the port register P0
at edge k and leaves on out_data after edge k+9, when no hold acts in
between. The latency from the cycle in which a word is presented to the
cycle in which it is on out_data is therefore 10 cycles, against the 13
allowed. The register stages are listed in the following table.

=====  =========  =====================================================
Stage  Edge       Contents
=====  =========  =====================================================
P0     k          in_data, in_valid (port registers)
F1     k+1        each tile's seven samples and valid
T0     k+2        tile input registers (samples, valid)
T1     k+3        t20 to t23, x[n], x[n-1]
T2     k+4        t30, t31 and the T1 terms, x[n]
T3     k+5        six tap products, x[n]
T4     k+6        20-bit sum s
T5     k+7        y (tile output registers)
G1     k+8        each tile's four outputs and valid
P9     k+9        out_data, out_valid (port registers)
=====  =========  =====================================================

A word with in_valid low is computed like any other word and leaves with
out_valid low. out_data is driven in every cycle, and it is a function of the
inputs in every cycle once the pipeline has been filled after reset.

The taps used at T3 are those held by the tile's tap register in that cycle.
Every tile receives the same taps through the same registers (section 6.5),
so a change of a tap changes all 32 outputs of one word.

4.2 Throughput
--------------

The slice accepts one word of 32 samples in every cycle. With in_valid high
and no hold, out_valid is high in every cycle from the tenth cycle on, which
is 32 samples per cycle.

5 Hold
======

5.1 Held edges
--------------

in_hold is loaded into its port register at every edge out of reset. The hold register H1
of each tile, and the top's own copies of it, load the port register at the
next edge. An edge k is held when H1 holds 1 before edge k and the slice is
not in reset.

A hold loaded into its port register at edge e therefore holds edges e+2 and
later, for as many edges as in_hold was sampled high. When in_hold is sampled
high at edges e to e+n-1 and low at edge e+n, exactly the edges e+2 to
e+n+1 are held.

5.2 What a held edge does
-------------------------

At a held edge, every datapath register, valid bit, pointer, counter and
accumulator of the smp_clk domain keeps its value, in the tiles and in the
top. The delay buffer neither writes nor reads, and the gradient phase does
not advance. The following exceptions apply.

==================  =====================================================
Register            At a held edge
==================  =====================================================
out_valid           loads 0, so no word is delivered twice
fill counter        loads 0 (section 6.4)
CTRL, STEP, DELAY   load an accepted ring write as at any edge
tap write pending   is set by an accepted tap write (section 7.6)
==================  =====================================================

5.3 Words lost at each end of a hold
------------------------------------

A word presented on in_data before a held edge is lost: it is never loaded
and never appears on out_data. The words that were already in P0 and later
stages continue after the hold, in order and unchanged, and out_valid rises
again at the first edge that is not held. With in_hold sampled high at edges
e to e+n-1, the lost words are those presented before edges e+2 to e+n+1,
and the word presented before edge e+1 is the last one kept.

An error presented on err_data before a held edge is lost in the same way.
Because the equalizer is not held with the slice, the pairing of errors with
samples is restarted after every hold (section 6.4).

6 Adaptation
============

6.1 Gradient phase
------------------

The phase counter p (0 to 3) is cleared by reset. At every edge that is not
held, the word in P0 is written towards the delay buffer with phase p, and p
advances by one if that word is valid. The n-th valid word after a reset
(counting from 0) therefore uses phase n mod 4. Words with in_valid low use
the current phase without advancing it. The equalizer keeps the same count
and restarts it when the slice is reset.

6.2 Gradient sample
-------------------

For tile t and phase p, the gradient sample is slice sample 4t+p, which is
in_data sample 4t+p+3, with its three predecessors. Its 32 bits are in_data
samples 4t+p to 4t+p+3, oldest in the low byte. Lane t of err_data carries
the error of that sample.

6.3 Delay buffer
----------------

The delay buffer holds 256 words of 256 bits, tile t in bits 32t+31 to 32t.
It is built from eight fakeregfile_128x64 memories in two banks of 128 words
(bit 7 of the address selects the bank) and four columns of 64 bits. Both
ports run on smp_clk.

======================  ==========================================================
Step                    Edge and rule
======================  ==========================================================
select                  the word in P0 and the phase p are loaded into the select
                        register W1 at every edge that is not held
write                   W1 is written at address WP at every edge that is neither
                        held nor in reset, and WP advances by one
read                    address RA = WP - DELAY + 2 (modulo 256) is read at every
                        edge that is neither held nor in reset while CTRL.ADAPT is 1
error                   err_data and err_valid are loaded into E0 at every edge
                        that is not held (err_valid is cleared in reset)
pairing                 D1 loads the read data and E0 at the next edge that is not
                        held, and passes them to the tiles
======================  ==========================================================

A word presented on in_data before edge k is written at edge k+2. Its error,
presented on err_data DELAY cycles after the word (before edge k+DELAY), is
loaded into E0 at edge k+DELAY, when the same word is read. Both reach D1 at
edge k+DELAY+1. Read and write never meet on one address, since DELAY - 2 is
118 to 248.

6.4 Fill counter and lane valid
-------------------------------

The fill counter F (8 bits, saturating at 255) loads 0 at an edge in reset, at
a held edge, at the edge that applies a DELAY write and at the edge that
applies a CTRL write turning ADAPT from 0 to 1. At every other edge it
advances by one.

At each edge that is not held, the lane valid of D1 loads::

    E0.err_valid  and  CTRL.ADAPT  and  (F > DELAY)

with the values held before that edge. The valid is therefore high only for
words that were loaded into P0 after the last restart of F, whose samples
and errors both travelled without a hold.

At every edge, held or not, at which CTRL.ADAPT is 0 before the edge, the
gradient valids of D1 to R4 load 0, and a gradient that is in a tile's lane
at such an edge is dropped when it reaches R1. The gradient pipeline is
therefore empty whenever adaptation is off, and no gradient whose data the
gradient clock gates may have held stale ever reaches the accumulators.

6.5 Gradient path and accumulators
----------------------------------

The gradient stages are listed in the following table, counted from the edge
m+1 at which D1 loads. Every stage keeps its value at a held edge.

======  =========  ========================================================
Stage   Edge       Contents
======  =========  ========================================================
D1      m+1        each tile's gradient sample, error and lane valid
U0      m+2        tile input registers
U1      m+3        r0 to r3 (t20 to t23 of the gradient sample)
U2      m+4        r4, r5 (t30, t31)
U3      m+5        partial gradients g_m = e * r_m (tile output)
R1      m+6        the eight tiles' gradients
R2      m+7        four sums of two
R3      m+8        two sums of four
R4      m+9        d_m, formed from G_m, the sum of eight, and its valid
A       m+10       accumulators
B1      m+11       each tile's copy of the taps
T0 tap  m+12       tile tap registers, used at T3 from edge m+13
======  =========  ========================================================

At each edge that is neither held nor in reset, accumulator m loads, in this
order of priority:

1. the written tap, shifted to bits 23 to 14 with the low 14 bits cleared,
   when a tap write for m is pending (section 7.6);
2. sat24(A_m + d_m), when R4 holds a valid gradient and CTRL.ADAPT is 1;
3. its own value otherwise.

A tap write therefore wins over an LMS update at the same edge. The shift
d_m is formed when R4 loads, with STEP as held before that edge, and the
update uses CTRL as held before the accumulator's edge. A write of STEP
therefore applies to every gradient that loads R4 after it.

7 Register ring
===============

7.1 Frames
----------

The ring runs on ring_clk through all sixteen slices. Each slice loads
ring_out_data and ring_out_frame from ring_in_data and ring_in_frame at every
ring_clk edge, so a byte leaves one cycle after it arrives. A frame is four
bytes in consecutive cycles. ring_in_frame is high with the first byte only.

====  ===============  ================================================  ================================
Byte  Sent by master   Forwarded by every slice                          Replaced by the addressed slice
====  ===============  ================================================  ================================
0     hop count h      h - 1 (modulo 256)                                .
1     {W, ADDR[6:0]}   unchanged                                         .
2     write data       unchanged                                         read data, for a read
3     0x80 (marker)    unchanged                                         status (section 7.3)
====  ===============  ================================================  ================================

The slice that receives h = 0 is the addressed slice. A byte with
ring_in_frame high always starts a new frame, so a frame cut short is
abandoned. Bytes outside a frame are forwarded unchanged. The addressed slice
executes a write, and reports the status of any access, only when byte 3
arrives with bit 7 (the marker) set, so that a frame cut short by a reset
upstream has no effect. A read places its data in byte 2 and takes its
status code at the same edge, before the marker is known, and reads change
nothing but the read latches (section 7.7).

7.2 Register map
----------------

The registers are listed in the following table. Addresses not listed read
as 0x00 and ignore writes (status 11).

=======  ===========  ====  ======  ============================================================
Address  Name         Type  Reset   Fields
=======  ===========  ====  ======  ============================================================
0x00     CTRL         RW    0x00    bit 0 ADAPT, adaptation enable
0x01     STEP         RW    0x08    bits 3:0 s, step 2^-s
0x02     DELAY        RW    0x78    bits 7:0, cycles from in_data to err_data (120 to 250)
0x03     STATUS       RW1C  0x00    bit 0 SMP_RESET, bit 1 WRITE_LOST, bit 2 WRITE_REFUSED,
                                    bit 3 FILLED
0x10+2m  TAPm_LO      RW    0x00    tap m bits 7:0 (m = 0 to 5)
0x11+2m  TAPm_HI      RW    0x00    tap m bits 9:8 in bits 1:0, reads sign-extended
=======  ===========  ====  ======  ============================================================

A value outside a field's range is clamped when it is written: STEP values
0 to 3 are taken as 4, DELAY values below 120 are taken as 120 and above 250
as 250. Bits outside the fields are ignored on write and read as 0. The
register reads back the clamped value.

STATUS bits are listed in the following table. Writing 1 to WRITE_LOST or
WRITE_REFUSED clears it.

=============  ==============================================================
Bit            Meaning
=============  ==============================================================
SMP_RESET      the ring side sees the smp_clk domain in reset
WRITE_LOST     sticky, a write in transfer was dropped by an smp_clk reset
WRITE_REFUSED  sticky, a write was refused (status 10)
FILLED         the fill counter exceeds DELAY (copied from smp_clk)
=============  ==============================================================

7.3 Status byte
---------------

The addressed slice replaces byte 3 by {1, 00000, CODE}. CODE is listed in
the following table.

====  ==============================  ===================================
CODE  Write                           Read
====  ==============================  ===================================
01    accepted                        data valid
10    refused (section 7.5)           not ready, data byte is 0x00
11    no such register, no effect     no such register, data byte is 0x00
====  ==============================  ===================================

Code 11 takes precedence over code 10, so an access to an address that has
no register never sets WRITE_REFUSED.

7.4 Clocks and crossings
------------------------

The configuration registers (CTRL, STEP, DELAY and the accumulators that a tap
write loads) are in the smp_clk domain and are reset by smp_rst_n. Two
handshakes cross between the clocks. Each uses a request and an acknowledge,
held as levels (four phases), each synchronized by two flip-flops (nlc_sync).
The data of each crossing stays in a register that does not change while its
request or acknowledge is high.

==========  ==========  =========================================================
Handshake   Started by  Carries
==========  ==========  =========================================================
write       ring side   one write: address and 10 bits of data (clamped)
refresh     ring side   a snapshot of the six taps, CTRL, STEP, DELAY and FILLED
==========  ==========  =========================================================

The ring side starts a refresh whenever no refresh is in progress, its
synchronized acknowledge is low and SMP_RESET is not seen, so the copies are
renewed about every 30 ns. A tap read may therefore be up to two refresh
periods old.

The smp_clk domain takes a request only on a rising edge of its synchronized
request that it sees after its own reset has ended. A request that is high
while the smp_clk domain leaves reset is ignored until it has been seen low.
The smp_clk reset is also synchronized into the ring_clk domain: SMP_RESET is
the output of the smp_clk reset synchronizer (high from the fall of smp_rst_n
until the second smp_clk edge after its rise), passed through two ring_clk
flip-flops.
While SMP_RESET is seen, the ring side drops a request in progress, refuses
writes and holds the copies of CTRL, STEP, DELAY, the taps and FILLED at their
reset values. The copies take those values one ring_clk edge after the first
edge at which SMP_RESET is seen, so a read whose data byte is taken at that
first edge returns SMP_RESET set with the copies of the last refresh (STATUS
reads 0x09 when FILLED was set). Reads are served from the copies with status
01 once the copies have been refreshed since the ring side's reset (section
7.7), and with status 10 before.
WRITE_LOST is set when a write request is still high while SMP_RESET is seen.
A write whose acknowledge the ring side has already seen counts as done,
although the reset then returns its register to the reset value.

7.5 Writes
----------

A write is executed at the ring_clk edge at which its byte 3 arrives with
the marker. It is refused (status 10, WRITE_REFUSED set) when any of the
following holds at that edge:

* a write handshake is in progress, from its start until the ring side sees
  the acknowledge low again;
* SMP_RESET is seen;
* the copies have not been refreshed since the ring side's own reset.

Otherwise the write is accepted (status 01) and acts as listed in the
following table.

=========  ==================================================================
Register   Accepted write
=========  ==================================================================
CTRL       updates the ring-side copy at once and starts a write handshake
STEP       the same, with the clamped value
DELAY      the same, with the clamped value
STATUS     clears the sticky bits written with 1, at once
TAPm_LO    is held in the ring domain; the held low byte stays, and every
           later TAPm_HI write carries it until the next TAPm_LO write
TAPm_HI    starts a write handshake that carries the whole 10-bit tap
=========  ==================================================================

A write that starts a handshake keeps the ring side busy for six ring_clk
edges after its byte 3. The smp_clk domain changes the acknowledge at the
third smp_clk edge after each edge of the request reaches its first
synchronizer flip-flop, 1.9 to 2.8 ns after it arrives there. A first
flip-flop that resolves to the old value counts within that time, since the
next edge takes the request. The request and the acknowledge each take at
most 560 ps from their register to the first flip-flop of the other domain,
clock skew included, so each edge of the acknowledge arrives at most
560 + 2,823 + 560 = 3,943 ps after the request edge. This is less than one
ring_clk cycle with its setup uncertainty, so each edge of the acknowledge is
first sampled at the ring_clk edge after the one that changed the request,
whatever the phase between the clocks. The handshake of a write whose byte 3
arrives at ring_clk edge b runs as listed in the following table.

=========  ==============================================================
Edge       Write handshake
=========  ==============================================================
b          write accepted, request raised, busy set
b+2        acknowledge seen high
b+3        request lowered
b+5        acknowledge seen low
b+6        busy cleared
=========  ==============================================================

The outcome of a second write depends only on the spacing from the byte 3
of the handshake write before it to its own byte 3, as listed in the
following table. It is the same at every phase between the clocks, and
holds while SMP_RESET is not seen and the copies have been refreshed.

==========  ============  ======  =============  =========
Spacing     Second write  Status  WRITE_REFUSED  Register
==========  ============  ======  =============  =========
4 to 6      refused       10      set            unchanged
7 to 11     accepted      01      unchanged      written
12 or more  accepted      01      unchanged      written
==========  ============  ======  =============  =========

The least spacing at which every write is taken is therefore 7 ring_clk
cycles. The ring master keeps 12 (integration notes, section 2.3), which
leaves five cycles in hand. TAPm_LO and STATUS writes start no handshake,
so they delay no later write, but as second writes they are refused in the
same cases.

7.6 Applying a write in the smp_clk domain
------------------------------------------

The smp_clk domain applies a write at the edge at which it takes the request,
and raises its acknowledge at the same edge, held or not.

========  ==================================================================
Register  Applied
========  ==================================================================
CTRL      loaded at once; ADAPT rising from 0 to 1 restarts the fill counter
STEP      loaded at once
DELAY     loaded at once and restarts the fill counter
TAPm      stored with a pending flag of its own; loaded into accumulator m at
          the first later edge that is neither held nor in reset, which
          clears the flag
========  ==================================================================

Each tap has its own pending value, so writes to different taps during a
long hold are all kept and applied together at the first edge after the
hold. A second write to the same tap before it is applied replaces the
first. A reset of the smp_clk domain clears the pending flags.

7.7 Reads
---------

Reads are served from ring-side copies and start no handshake. The data byte
is taken at the edge at which byte 2 arrives.

=========  ==================================================================
Register   Read value
=========  ==================================================================
CTRL       the ring-side copy, updated at once by an accepted write
STEP       the same
DELAY      the same
STATUS     the ring-side bits and FILLED from the last refresh
TAPm_LO    the low byte of the last refreshed tap m; latches its high bits
           at byte 2 whenever its code is 01, with or without the marker
TAPm_HI    the high bits latched by the last TAPm_LO read, sign-extended
=========  ==================================================================

After a reset of the ring side, every read returns status 10 until the first
refresh has completed. That refresh also loads the CTRL, STEP and DELAY
copies from the smp_clk domain, so they read back the values in force.
Later refreshes renew only the taps and FILLED, since accepted writes keep
the other copies current.

8 Resets
========

8.1 smp_rst_n
-------------

smp_rst_n is asserted asynchronously and released through a two-stage
synchronizer (nlc_reset_sync). Its output is loaded at every edge into a
reset register in the top and in every tile, which resets the smp_clk domain
synchronously. When smp_rst_n rises before edge b, the reset registers are 1
up to edge b+2 and the first edge at which the slice accepts in_data,
in_hold, err_data and ring writes is b+3.

While the smp_clk domain is in reset:

* in_valid and err_valid are ignored and out_valid is low;
* hold, valid bits, the phase counter, the pointers, the fill counter and
  the pending tap writes are cleared;
* CTRL, STEP, DELAY and the accumulators load their reset values, so every
  tap is 0 and out_data equals in_data samples 3 to 34;
* datapath registers keep loading, since the clock gates open in reset.

The ring side sees the reset through a two-stage synchronizer and acts as
section 7.4 says. smp_rst_n must stay low for at least 16 smp_clk cycles and
at least 12 ns (three ring_clk cycles), so that the ring side always sees it
and the pipelines are flushed.

8.2 ring_rst_n
--------------

ring_rst_n is asserted asynchronously and released through its own
two-stage synchronizer. When ring_rst_n rises before ring_clk edge b, the
first ring_clk edge at which the slice takes a ring byte is b+2.

While the ring side is in reset:

* ring_out_data and ring_out_frame load 0 at every ring_clk edge;
* the frame decoder, both handshakes, the sticky STATUS bits, the held low
  bytes and the read latches are cleared;
* the copies are marked not refreshed (section 7.7).

The smp_clk domain is not affected. A write whose handshake a ring reset
cuts is either applied whole or not at all, depending on whether the smp_clk
domain had taken the request. ring_rst_n must stay low for at least four
ring_clk cycles, so that the next slice sees at least four zero bytes and
drops any frame in progress.

8.3 Test mode
-------------

With test_mode high both synchronizers are bypassed and the resets follow
their ports directly. The smp_clk reset register stays in the path, so when
smp_rst_n rises before edge b the first accepting edge is b+1. When
ring_rst_n rises before ring_clk edge b the first ring byte is taken at b.
test_mode and scan_en are held low in functional use.

9 Memories
==========

The delay-buffer memories are fakeregfile_128x64, behind the wrapper
nlc_sram_128x64. The project's model of the memory behaves as follows.

=====  ==================================================================
Port   Behaviour
=====  ==================================================================
read   at a rising edge of rclk with ren_in high, rdata_out loads the word
       at raddr_in; otherwise rdata_out keeps its value
write  at a rising edge of wclk with wen_in high, each bit with wmask_in
       high loads wdata_in
=====  ==================================================================

The slice drives wmask_in with all ones, and never reads and writes one
address at the same edge.
