.. ============================================================================
.. verification.rst : testbench, reference model and runs of nlc_top
.. ============================================================================

=============================
Markethill-NLC verification
=============================

1 Testbench
===========

nlc_top is verified at its ports by one self-checking testbench, nlc_top_tb,
which replays vectors written by the reference model. The model is a
bit-exact and cycle-exact Python description of the Markethill-NLC interface
datasheet. It holds every register that the datasheet names, the 256 words
of the delay buffer, both reset synchronizers, the ring frame decoder, the
ring-side copies and sticky bits, and both handshakes with their two-flop
synchronizers. The testbench was written from the datasheet alone and reaches
nothing inside the design.

Both follow the sizing parameter ORDER2_DEPTH, 4 by default. The model takes
another depth from the environment variable NLC_ORDER2_DEPTH, the testbench
from its parameter ORDER2_DEPTH, and the RTL from the macro NLC_ORDER2_DEPTH
(specification, section 2). The sample counts, the terms, the gradient sample and
the number of taps are derived from it. The vectors of section 2 are built at
depth 4, with 35 input samples and six taps. The tap values of the cases are
given for the second-order terms of depth 4 and the two third-order terms,
and a smaller depth takes the first of the second-order values. At depth 3
the generator builds every case. At depth 2 it refuses dr2_adapt, whose taps
then do not move within the window that the case checks.

Two runs of their own, in tests/cases/depth2, check nlc_top built at depth 2
(33 input samples, four taps) in Icarus Verilog with ``make bench-depth2``.
They are listed in the following table.

==========  ======  ==================================================================
Run         Cycles  Shows
==========  ======  ==================================================================
outputs     976     every tap 0 from reset with a random word valid in every cycle,
                    out_data sample j equal to in_data sample j + 1, then four tap
                    writes changing the outputs, each tap read back
adaptation  985     STEP 4, DELAY 120, CTRL.ADAPT 1, samples of 100 to 127 and +511 on
                    every error lane 120 cycles after its word, every tap read back
                    at 511 and STATUS with FILLED set 474 cycles after ADAPT
==========  ======  ==================================================================

``make bench-depth2-fails`` runs both on the RTL with
tests/cases/bench_depth2_bad_top.patch applied, which leaves the tiles at
their default depth, and passes only when both fail.

1.1 Clocks and stimulus
-----------------------

The model runs both clocks as events on a grid of 100 fs, which is also the
testbench's time precision. The clock edges are placed as listed in the
following table, so an edge of one clock never coincides with an edge of the
other.

==========  =========================================  ===========================
Clock       Rising edge k                              Period
==========  =========================================  ===========================
smp_clk     1.0005 ns + k x 0.941 ns                   from +period_ns, must be 0.941
ring_clk    phase + k x 4.0 ns (phase per run)         4.0 ns
==========  =========================================  ===========================

Every input, the resets included, changes at a falling edge of its own clock.
Outputs are sampled at the next falling edge. A flip-flop takes the value
that its source held before the edge, and an asynchronous reset acts at the
moment its port falls.

1.2 Checks
----------

out_valid and out_data are compared at every smp_clk edge from the first
release of smp_rst_n, whether the word is valid or not. ring_out_frame and
ring_out_data are compared at every ring_clk edge from the first edge in ring
reset. Each run begins with random traffic from power-up on both clocks,
then both resets. Before the first reset nothing is compared.

Every case is replayed through the model from five other power-up states
(three random ones, all zeros and all ones in every register and memory
word). The compared outputs must agree in all of them, which shows that
nothing compared depends on a register without reset or on an unwritten
memory word.

The testbench also checks two things on the design's own outputs. Within
each marked window of the tap_update run the input word is constant, and the
outputs must change exactly once, with all 32 samples changing at the same
word (or at most once, for the torn-tap window). In the workload run it
measures the figures listed in the following table.

=========================  ======================================================  ========
Figure                     Measurement                                             Expected
=========================  ======================================================  ========
samples_per_cycle          32 x valid output words / cycles, over 2,900 cycles     32
sample_latency_cycles      cycles from a word of zeros on in_data to its output    10
=========================  ======================================================  ========

The testbench prints one line for each of the first 20 mismatches and ends
with BENCH PASS or BENCH FAIL. A watchdog ends a run that does not finish.

1.3 Vector files
----------------

Each run has two files in tests/cases, NAME_smp.txt and NAME_ring.txt, with
one line for each edge of the clock. Random input words are drawn from an
xorshift32 generator that the testbench repeats, so only their flags are
stored. The fields are listed in the following table.

=====  =================================================================================
File   Fields of a line
=====  =================================================================================
smp    flags, err_data, in_data (0 when drawn), expected out_data, all hexadecimal
ring   flags, ring_in_data, expected ring_out_data, compare mask, all hexadecimal
=====  =================================================================================

The smp_clk flags are listed in the following table.

====  ==============================  ====  ======================================
Bit   Meaning                         Bit   Meaning
====  ==============================  ====  ======================================
0     smp_rst_n                       7     test_mode
1     in_valid                        8     compare out_valid and out_data
2     in_hold                         9     expected out_valid
3     err_valid                       10    window, all 32 outputs change once
4     in_data drawn                   11    window, outputs change at most once
5     drawn samples halved            12    throughput window
6     err_data drawn                  13    latency marker on in_data
====  ==============================  ====  ======================================

The ring_clk flags are bit 0 ring_rst_n, bit 1 ring_in_frame, bit 2 compare
and bit 3 expected ring_out_frame.

The vectors are rebuilt with ``python3 model/make_cases.py``, which also runs
the replays of section 1.2 and section 3 and refuses to write a case that
fails them. The output is the same byte for byte on every run. The testbench
runs from the repository root with ``+test=NAME +period_ns=0.941`` and
``timescale 1ns/100fs``.

2 Runs
======

The runs are listed in the following table, with the review findings that
each covers. Each run takes 22 to 65 ms in Verilator, and the twelve runs
together take 0.37 s of simulation in the sign-off bench check.

=============  ======  ==================================================================  ==========
Run            Cycles  Shows                                                               Review
=============  ======  ==================================================================  ==========
workload       3,000   in_valid high in every cycle, taps written and adapting towards a
                       second tap set, DELAY 150, STEP 5, passing frames, register reads,
                       both figures, switching activity for power
tap_update     3,000   six tap writes, each changing all 32 outputs at one word, tap 2     DR-5
                       written 0x0FF then 0x100 with no torn value on any output, both
                       bytes read back, a low-byte read latching the high bits, a
                       negative tap read sign-extended
hold           3,932   holds of 1, 2, 3, 7 and 40 cycles and two one-cycle holds at        DR-3
                       DELAY 120, holds of 1, 4, 30 and 90 cycles with in_valid gaps at
                       DELAY 250, all during adaptation
hold_writes    2,360   writes to tap 0 and tap 1 at the least spacing and a STEP write     SR-1
                       in one hold of 175 cycles, two writes to one tap in another hold,
                       all applied at the first edge after the hold
reset_smp      4,462   two resets of 16 cycles in mid-traffic, the first asserted during   DR-8
                       a hold, one with a STATUS read and one with a refused write while
                       it acts, then smp_rst_n asserted in each of 28 consecutive
                       smp_clk cycles of a write's crossing, STATUS read and cleared
                       after each, first word taken at edge b+3
ring_reset     4,090   ring_rst_n for 4 cycles in the middle of a passing frame, a frame   DR-8,
                       at ring edge b+2, CTRL, STEP and DELAY read back as in force,       SR-3, SR-4
                       a frame cut short upstream executing nothing, ring_rst_n in each
                       ring cycle around a tap write's crossing with the tap read back
reset_both     4,809   both resets together and shifted by -2 and +3 ring cycles after     DR-8
                       random traffic, the first accesses after each, three smp_clk
                       resets falling after the first refresh that follows a ring reset
                       was taken, with DELAY, CTRL and STEP read from that refresh,
                       both resets with test_mode high
dr1_phase      3,863   in_valid gaps, holds and an smp reset during adaptation, with the   DR-1
                       taps read back in a quiet period after each
dr2_adapt      4,000   taps loaded and read back with adaptation off, adaptation turned    DR-2, SR-2
                       off and on after pauses of 12 to 150 ring cycles, the last after
                       a long pause with the buffer full and err_valid high, then off
                       and on within one hold with gradients in flight
ring_spacing   5,496   CTRL, STEP and DELAY written and read in the next frame with        DR-6, DR-7
                       clamped values at points spread over the refresh cycle, 48 writes
                       at 12 ring cycles spread over the clock phase, a write one frame
                       sooner refused and recorded, unknown registers (also during a
                       handshake), frames without marker, a frame restarted by a frame
                       bit
write_spacing  6,298   a DELAY write, then a STEP write 6 to 12 ring cycles after it,      DR-6
                       each spacing from a byte 3 in each eighth of the smp_clk period
                       (56 pairs), STEP and DELAY read back after each pair, STATUS read
                       and WRITE_REFUSED cleared after each refused write, then a ring
                       reset after which the first refresh returns STEP and DELAY from
                       the smp_clk domain
extremes       3,414   full-scale and constant input words, taps at 511 and -512, output
                       and accumulator saturation, STEP 4 and 15, STEP, DELAY and CTRL
                       values out of range
=============  ======  ==================================================================  ==========

In write_spacing the expected outcome of each second write comes from the
spacing table of the interface datasheet (section 7.5): accepted from 7 ring
cycles on and refused below, at every phase. The generator checks the
model's status byte, read-back values and applied writes against that rule
and refuses to write the case if one differs.

Findings DR-4, DR-9 and DR-10 concern the floorplan, the power grid and the
first synthesis, and are covered by those runs rather than by the testbench.

3 Readings of the interface datasheet
=====================================

The datasheet leaves the points in the following table open at the level of
single cycles. The model follows the reading in the second column. Each case
is also replayed under the alternative in the third column, and a compared
output that depends on the choice is avoided by the placement of the
stimulus.

=============================  ==========================================  ==========================================
Point                          Reading of the model                        Alternative replayed
=============================  ==========================================  ==========================================
acknowledge in smp_clk reset   cleared                                     kept until the request falls
refresh                        starts at the edge at which the request     three more idle ring_clk cycles between
                               is low and the acknowledge is seen low      refreshes
                               (6 ring_clk cycles)
snapshot                       values held before the taking edge          values after the taking edge
=============================  ==========================================  ==========================================

No compared output depends on these choices, so every compared byte is
compared whole. The compare mask of the ring vectors is therefore 0xFF
wherever the compare flag is set.

The model also takes the following readings, which the vectors do not depend
on.

* The smp_clk domain detects a request as the synchronized request being 1
  when it was 0 at the edge before. The register that holds the earlier value
  follows the request also in reset.
* Each tap has its own read latch and its own held low byte (interface
  datasheet, sections 7.5 and 7.7). The vectors always write the low byte
  first.
* The gradient valids of the tile lanes are cleared with those of D1 to R4
  while CTRL.ADAPT is 0, which looks the same at the accumulators as dropping
  them at R1.

The test_mode part of the reset_both run follows the interface datasheet,
section 8.3.

4 Mutants and coverage
======================

The mutants and the coverage of nlc_top are measured by the sign-off command
with the runs of section 2::

    signoff run signoff/nlc_top.toml --only mutants,coverage --out build/signoff_mut_top

4.1 Survivors answered by tests
-------------------------------

The first measurement at depth 4 left seven survivors. The four that a test
can reach were answered by the additions to the runs listed in the
following table.

=========  ===============================================  ================================================
Mutant     Change                                           Answer
=========  ===============================================  ================================================
96, 100    the refresh snapshot of DELAY and of CTRL        reset_both, three smp_clk resets falling after
           loads at every edge, not only when a refresh     the first refresh after a ring reset was taken,
           is taken                                         each with a read served from that refresh in
                                                            the ring cycle before SMP_RESET is seen
99         the top's output stage counts an edge in reset   reset_smp, the first mid-traffic reset asserted
           as held when its hold register is 1              during a hold, so that the hold registers hold
                                                            1 at the first edge in reset
102        the reset register of tile 3 stuck at 0          reset_smp, the same reset, at which tile 3
                                                            would hold while the other tiles load
=========  ===============================================  ================================================

4.2 Survivors proved equivalent
-------------------------------

The other three change no output, and the proof of the sign-off command does
not finish on them within its time on the whole design. Each is proved
equivalent on the unit that holds it, by a miter of the unit and a copy with
the mutation applied by a patch in formal/. Both copies start from zeros, as
in the sign-off command's own proof, and every input is free unless stated.
Yosys merges the registers that the two copies share, and the prover works on
the rest. The mutants and their proofs are listed in the following table.

======  ====================================  ========================================  ======================
Mutant  Unit and change                       Why no output changes                     Proof
======  ====================================  ========================================  ======================
3       nlc_corrector of tile 1, sample 0:    The rounding add of 64 carries into bit   corrector.sby,
        bit 0 of x[n] x[n-1] stuck at 1       7 only through bit 6, so bits 0 to 5 of   abc pdr, PASS
        before the rounding add               the product never reach t21.
29      nlc_grad_lane of tile 1: bit 2 of     Setting bit 2 of a value from 0 to 127    grad_lane.sby,
        the scaled t31 stuck at 1 in the      keeps it below 128, and a negative value  smtbmc z3,
        saturation compare only               stays negative, so the compare with 127   k-induction, PASS
                                              gives the same answer for every value.
15      nlc_delay_buffer: read enable of the  A D1 load with its lane valid needs the   delay_buffer.sby,
        bank 1, column 3 memory stuck at 1    fill counter above 0, so the edge before  smtbmc z3,
                                              it was counted with ADAPT 1 and was a     k-induction, PASS
                                              read in both copies. The extra reads
                                              fall at other edges.
======  ====================================  ========================================  ======================

For mutant 3 the proof closes in Yosys's optimization before the prover
starts, because the add is cut down to bits 6 and up of the product and the
two T1 registers then have one input. The miters of mutants 3 and 29 also
compare the mutated register itself, because the outputs alone are not
inductive. The gradient clock gate, for example, can hold a differing U2
register for any number of edges. The clock gates are turned into enables
(formalff -declockgate) after a check that no latch is left.

For mutant 15, tile_gx of a tile must agree only at the edges at which its
tile_gvalid is high, because a gradient sample reaches the accumulators only
with the lane valid loaded with it (interface datasheet, sections 6.4 and
6.5). filled, tile_ge and tile_gvalid agree at every edge. The proof assumes
the following of the inputs and the memories.

* CTRL.ADAPT rises only at an edge at which fill_restart is 1, as nlc_config
  applies a CTRL write (interface datasheet, section 6.4).
* scan_en is 0. With scan_en high the lane clock gates open at held edges
  and the extra read data reaches D1. This is the case that the sign-off
  command sets aside for clock-gate test pins.
* Each memory returns a free word at every read, and the two copies of one
  memory return the same word when both read at one edge. The proof shows
  that both copies drive the same write pins at every edge, and the same
  read address whenever the original reads, so the two memories always
  hold the same words.

Left out is which word a read returns. The proof holds for any memory
contents, so the delay itself is not checked here. The registers of the
unit outside the mutation are compared as well, as lemmas of the induction.

``make formal`` applies the patches to copies under build/formal (FORMAL_BUILD
moves it) and runs the three proofs, each in under 20 s. It then runs the
same miters on three patches in tests/cases that are not equivalent: bit 6
of the product stuck at 1, bit 7 of the compare stuck at 1, and the read
enable stuck at 0. Each must end in FAIL with a counterexample, which all
three do at step 1. The target fails when a proof is not PASS or a bad case
is not FAIL, so a time-out (600 s) or an undecided induction fails it too.

4.3 Figures
-----------

The figures of the last measurement, with the twelve runs of section 2, are
listed in the following table.

========================  ==========  ===========================================
Figure                    Bar         Measured
========================  ==========  ===========================================
mutants over all modules  26 of 30    27 of 30 (90 %), 1 more proved equivalent
control mutants           14 of 20    20 of 20 (100 %), 1 more proved equivalent
line coverage             90 %        100 % (480 of 480)
branch coverage           90 %        100 % (198 of 198)
========================  ==========  ===========================================

The sign-off command still counts 3, 15 and 29 as survivors, since its own
proof does not decide them. Each is answered by its proof in section 4.2.

5 Not covered
=============

The testbench does not cover scan shift, clock-gate test enables, or
metastability in the synchronizers. The equalizer is modelled simply, with
its error formed from the taps in force when the error is returned rather
than from the word delivered. Tap and STATUS reads are placed where the value has been
stable for at least two refresh periods, so the age of a refreshed copy is
not measured.
