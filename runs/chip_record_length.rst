.. ---------------------------------------------------------------------------
.. chip_record_length.rst : release 1.8, record length kept from the decision
.. ---------------------------------------------------------------------------

======================================================================
Release 1.8: each record keeps the reply length that decoded it
======================================================================

1. Result
=========

A finished record that waited in the combiner took a REPLY_BITS value
written after its last bit was decided. When REPLY_BITS grew, the record
carried older bits of its slot in front of its own; when it shrank, the
record lost its first bits. Release 1.8 keeps each reply's last bit from the
decision on, aligns the record's bits with it and gives the record queue
the nibble count that goes with it. The new testbench run ``length_change``
fails on the RTL of release 1.7 and passes on this one, at SLOTS = 8 and at
SLOTS = 12. Both levels were laid out again; only the chip's netlist
differs from release 1.7.

2. Cause
========

Two places read REPLY_BITS after the decision:

- rtl/record_build.sv aligned the slot's 64-bit bit register with the last
  bit of the cycle in which the slot's CORDIC run ended. That register keeps
  every bit shifted in, so a larger value brought older bits of the slot to
  the front of the record and a smaller one dropped its first bits.
- rtl/record_queue.sv took the record's nibble count from REPLY_BITS in the
  cycle of the push, which comes up to microseconds after the decision while
  the record waits for room.

The reference model was not affected. It forms each record from the bit
list of the reply's own decoding and reads no later setting.

3. Change
=========

- rtl/slot_control.sv registers the last bit with each finish
  (``finish_last_bit``), in the cycle of the decision.
- rtl/record_build.sv keeps it per slot until the record is handed over,
  shifts the bits by it and sends its nibble count with the record
  (``rec_nibbles``).
- rtl/record_queue.sv stores that count with the entry, in place of reading
  REPLY_BITS. rtl/combiner.sv, rtl/host_link.sv and rtl/bsr_top.sv carry the
  new signals.
- doc/interface.rst section 4.2 states that ``N`` is the length that
  REPLY_BITS set when the record's last bit was decided.

A reply that is still open when REPLY_BITS is written ends as before, at
either setting (doc/plan.rst section 5.3). The chip gains 59 registers.

4. The testbench run
====================

The run ``length_change`` has three rounds of replies, Miller 2 at two
samples a chip, 150 ADC LSB per antenna. At SLOTS = 8 seven slots reply,
each alone in a 4 MHz group; at SLOTS = 12 all twelve slots decode, slots 8
to 11 through the groups of slots 2, 3, 0 and 1. Every reply of a round
starts in one slot output. The host starts a REPLY_BITS WRITE 1 us after
each round's last reply sample reaches the ADC pins; it takes effect about
0.9 us later, when every last bit of the round is decided and the round's
later records still wait in the combiner.

.. table:: Rounds of the run length_change

   =====  ==============  ==================  ======================
   round  reply length    written after it    records (8 / 12 slots)
   =====  ==============  ==================  ======================
   1      56 bits (14)    6                   7 / 12
   2      24 bits (6)     15                  7 / 12
   3      60 bits (15)    2                   7 / 12
   =====  ==============  ==================  ======================

Every record is checked exactly: slot, time stamp, length, bits, phases and
magnitudes. ``make check-length`` builds the chip testbench on the RTL at
SLOTS = 8 and at SLOTS = 12 in Verilator and runs ``length_change`` at
both. The run is not in sign-off's chip bench, which takes twelve runs at
most and has twelve. ``make test-check-length`` builds the chip with the
record path of release 1.7 (commit 821811e) and requires the run to fail on
record bits at both values.

.. table:: The run on both record paths, RTL in Verilator

   ==========================  ================  ================
   record path                 SLOTS = 8         SLOTS = 12
   ==========================  ================  ================
   release 1.7 (821811e)       9 of 21 wrong     24 of 36 wrong
   release 1.8                 21 exact          36 exact
   ==========================  ================  ================

The release 1.7 records that came out wrong are the last three of each
round at eight slots and the last eight at twelve, the ones that entered
the record queue after the write. At eight slots::

    record 4 bits: expected 56'he097f8c0a74c9e, got slot 5 ... bits 24'ha74c9e
    record 11 bits: expected 24'hbce0f4, got slot 5 ... bits 60'h8c0a74c9ebce0f4
    record 18 bits: expected 60'hea0e6f5f913e428, got slot 5 ... bits 8'h28

The second line shows slot 5's 24 new bits led by the last 36 bits of its
reply of round 1. The same counts came out at eight pairs of ADC and host
clock phases on both record paths, with no error on the new one.

The replay fault of ``make test-check-slots`` (the replay of 28ec08f) now
takes the record path of that version as well, because the record ports
have changed, and runs only the two bursts, whose REPLY_BITS never
changes. It still fails both, with 5 and 30 wrong records.

5. Layout and sign-off
======================

Both levels were built from their sources in an empty build folder through
the closing ECO and the final stage. The partition's final netlist and DEF
are those of the release 1.7 build, byte for byte. The chip's closing ECO
found no violation in any mode or corner and wrote the routed database
unchanged.

The chip's top cells grew by 8,720 um2 (642,679 against 633,959 um2), of
which the record builder takes 472 of the 685 added synthesized cells. At
60% the east strip widens from 258.72 to 263.04 um, so the die is 4.32 um
wider (doc/plan.rst section 7).

The partition's full sign-off run ended ``SIGNOFF OPEN antenna_channel (not
signed off): 29 passed; open: goals``, on its die area goal alone. Its
record check compared its 17 figures with those of release 1.6 in
runs/signoff.csv and found them equal.

The chip was signed off with ``--record``, which wrote its figures to
runs/signoff.csv. The run ended ``SIGNOFF OPEN bsr_top (not signed off): 28
passed; open: levels, goals``, as in release 1.7::

    PASS  slack        42 of 42 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 1028 s
    PASS  lvs          24 of 24 items passed, 2574 s
    PASS  drc          3 of 3 items passed, 3532 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail antenna_channel: build/signoff/antenna_channel/report.json says OPEN
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.8074e+06 (at most 7e+06) [open: ...]

The DRC and LVS times are long because the release run of section 6 ran
beside them.

.. table:: Chip sign-off figures

   ==================================  ====================  ====================
   figure                              release 1.7           release 1.8
   ==================================  ====================  ====================
   die                                 2,350.08 x 4,165.56   2,354.40 x 4,165.56
                                       um (9.79 mm2)         um (9.81 mm2)
   synthesized cells                   32,599                33,284
   placed cells                        40,119                40,940
   setup, func slow                    +0.452 ns             +0.776 ns
   setup, shift slow                   +3.729 ns             +2.473 ns
   hold, func fast                     +0.136 ns             +0.040 ns
   hold, shift fast                    +0.096 ns             +0.124 ns
   power, workload                     134.4 mW              134.3 mW
   IR drop, VDD (VSS)                  0.90% (0.93%)         0.85% (0.84%)
   signal wire                         3,580,153 um          3,668,690 um
   mutants (all, control)              90%, 95%              90%, 95%
   coverage (lines, branches)          99.9%, 99.6%          99.9%, 99.6%
   ==================================  ====================  ====================

The worst hold path is now scan_in[1] to the scan input of ``u_channel_0``
in functional mode at the fast corner, and the worst setup path scan_in[4]
to the scan input of ``u_channel_2`` at the slow corner. The chip's
mutants are drawn as before and survive as before (numbers 1, 7, 16 and
108); none of the 50 falls in the new logic.

.. image:: bsr_top_record_length.png
   :width: 200

6. Release run
==============

``make signoff`` from a clean checkout of ad6cc56, the code and flow of
release 1.8 (the later commits change only this record, the documents and
runs/signoff.csv), ended with exit 2 after 11,051 s, beside a continuous
integration run of 5048548. The partition ended ``SIGNOFF OPEN
antenna_channel (not signed off): 28 passed; open: goals`` (DRC 1,473 s,
LVS 753 s). The chip ended ``SIGNOFF FAIL bsr_top (not signed off): 27
passed; failed: record; open: levels, goals`` (DRC 4,024 s, LVS 3,227 s).
The record check compared the chip's figures with those that
runs/signoff.csv held at ad6cc56, which were release 1.7's::

    FAIL  record       15 of 18 items passed, 0 s
            fail setup_slack_ns: 0.77611, recorded as 0.4524 (within 0.156)
            fail synth_cells: 33284, recorded as 32599 (within 652)
            fail wire_length_um: 3.6687e+06, recorded as 3.5802e+06 (within 7.16e+04)

Every figure of the run equals the one that the working tree's run of
section 5 wrote with ``--record`` (setup 0.77611 ns, hold 0.039793 ns,
33,284 cells, 3.6687e+06 um of wire), and that commit, 5048548, carries
them. The chip's full sign-off run was then repeated on the same build from a
clean checkout of 5048548 and ended ``SIGNOFF OPEN bsr_top (not signed
off): 28 passed; open: levels, goals``, with ``PASS record 18 of 18 items
passed`` (DRC 3,647 s, LVS 3,258 s). In a checkout the lock check has nothing to compare and is
not applicable, so each run counts one check fewer than in the working
tree. No project check failed:

- check-length: 21 and 36 records exact; check-slots: 35 and 60;
- check-wide-space-bsr_top: 0 markers; its planted fault failed with 1;
- flat timing: setup +0.627 ns (func, slow), hold +0.046 ns (func, fast);
- clock tree: top insertion 3.418 ns slow, 2.205 typical, 1.513 fast;
  partition registers 3.559 ns slow; partition pins within 0.052 ns slow,
  0.042 typical, 0.053 fast; partition trees 1.40 to 1.68 ns slow; skew
  0.380 ns in adc_clk, 0.231 ns in clk_div2 (capture earlier), 0.240 ns at
  the crossings;
- the channels (47.04 um) and utilization (65.9% routed), reset assertion,
  signal layers, scan shift of both levels, the four-state runs, the replay
  bench at every SLOTS, the buffer trace, the clock generator and tracking
  runs, the loop sweep, and the equivalence of both levels (the chip 700 of
  700 compare points).

7. Not checked, and misses
==========================

- Sign-off's chip bench takes twelve runs at most and has twelve, so
  ``length_change`` runs only in ``make check-length``. Sign-off's
  coverage and mutants do not use it, and a mutant that read REPLY_BITS
  after the decision again would survive sign-off's bench; the planted fault
  of ``make test-check-length`` stands in for that case.
- The run covers writes after the last bit and before the records leave.
  A write while a reply is still open is free to change that reply's end
  and bits and is not checked exactly (doc/plan.rst section 5.3).
- The first build of this release, made incrementally in the working
  tree's earlier build folder, ran the partition's ECO again, and the flow's
  finish stage then laid the partition out anew from its floorplan, since
  it took the earlier stages as out of date. That partition missed hold in
  shift mode at the fast corner by 0.032 ns in its sign-off run, which was
  stopped. The figures above come from a build in an empty folder, as
  continuous integration and ``make signoff`` build. This is the hazard of
  runs/chip_tracker_detector.rst section 5, which stays unmended.
