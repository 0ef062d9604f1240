.. ---------------------------------------------------------------------------
.. partition_replay.rst : release 1.6, interleaved preamble replays
.. ---------------------------------------------------------------------------

======================================================================
Release 1.6: preamble replays keep up at every SLOTS from 4 to 12
======================================================================

1. Result
=========

At 9 to 12 slots the partition replayed one slot at a time, reading one
sample in each cycle without a write, 16 MS/s against 4 MS/s of writes per
slot. With six or more slots detecting in one slot period the later replays'
starts were overwritten before they were read, and their records came out
with wrong bits (DR-12 of doc/design_review.rst). Release 1.6 runs the
replays of all held slots side by side, tags every replayed sample with its
slot on the new partition output ``pre_id``, and above 10 slots writes two
samples of a slot in one macro access where they share a row. No start is
older than 18 samples in the replay testbench at any SLOTS from 4 to 12, and
the chip decodes seven and all twelve slots detecting together exactly at
SLOTS = 12. Both levels were laid out again at SLOTS = 8.

2. Change
=========

- rtl/preamble_buffer.sv: a replay pointer per held slot in place of the
  queue of requests; fetches in turn over the held slots, each reading one
  row and taking up to three samples of the slot into a six-entry FIFO with
  the slot number; sends in cycles without a tracker write or with the
  write of a held slot; the pre_last rule of specification section 4.5; and
  above 10 slots a stage register per slot that pairs a sample with the
  next one of the same row.
- rtl/antenna_channel.sv: output ``pre_id[3:0]``, registered with the other
  replay outputs. sdc/antenna_channel_func.sdc and _shift.sdc time it with
  them, and the pin constraint ``pre_*`` places it among them.
- rtl/combiner.sv: the replayed sample's slot comes from ``pre_id`` and the
  queue of requests is gone; the antenna agreement check covers ``pre_id``;
  SAMPLES counts every live sample received. rtl/bsr_top.sv carries the
  four ``pre_id`` buses.
- Specification sections 2.1, 4.5, 5.3 and 10.3, interface section 2.2,
  integration note section 4.3, design review DR-12 and section 4 (DR-33 to
  DR-37), and the model's PreambleBuffer.

3. Tests of the RTL
===================

The partition's replay testbench (make check-replay) now runs at every SLOTS
from 4 to 12 and follows each replay by ``pre_id``. Case A requests all
slots within one slot period in several orders, case B does the same with
saturated samples, case C requests each slot alone at every phase of its
period, and case D lets every slot request again 5 cycles after its 16th
live sample following each ``pre_last``, the densest succession the combiner
can make, for ten rounds. Every replayed sample is compared with the live
sample of its index, every sample must leave before its slot has written 64
past it, and every replay must end with a correct handover. The maxima
below are from the run of this record; every run passed.

.. table:: Replay testbench maxima

   =======  ===========================  =================================
   SLOTS    start age A, B, C, D         first sample, lone request (ns)
   =======  ===========================  =================================
   4        17, 17, 17, 17               109.4 to 125.0
   8        18, 18, 17, 17               109.4 to 125.0
   10       18, 18, 17, 18               156.2
   11       18, 18, 17, 18               109.4 to 156.2
   12       18, 18, 17, 18               156.2 to 187.5
   =======  ===========================  =================================

The planted faults of make test-check-replay each fail the bench with their
own message: a start one sample late (278 checks failed), pre_last while a
sample of the slot still waits in the FIFO (1,114) and sends in the cycles
of slots that are not held (16,156). A copy whose fetches always start from
slot 0 starves the later slots, and the overrun check then reports
``sends index 1564 when 1766 samples have left live`` at 12 slots.

make check-slots runs the chip testbench at SLOTS = 12 on two cases that the
model generates (tests/cases/generate.py --slots 12): seven slots
(burst_seven, 35 records) and all twelve (burst_all, 60 records) detecting
in the same slot period, five rounds each, with REPLY_BITS 4, PREAMBLE
0x1D2B and CTRL 0x401. Every record's bits, phases and magnitudes are
compared. Both pass. On the RTL of 28ec08f the same runs fail (make
test-check-slots)::

    test-check-slots: run burst_seven fails on the replay of 28ec08f, 5 records with wrong bits,
      first: record 3 bits: expected 16'ha32c (unchecked 0), got slot 6 ... bits 16'hfe2c
    test-check-slots: run burst_all fails on the replay of 28ec08f, 30 records with wrong bits,
      first: record 8 bits: expected 16'h3563 (unchecked 0), got slot 8 ... bits 16'hff63

The sign-off testbench passes its twelve runs at SLOTS = 8 with the slot and
sample rates at 100%. The model's tests (make check-model) bound the start
age at 19 over 784 to 1,040 request plans per SLOTS and at 18 in
succession, and seven planted faults of the model each fail them.

4. A first form, not kept
=========================

The first form of the mend kept one replay at a time and fetched up to
three samples per row read into the same FIFO. At 8 slots it passed, but
the replay testbench sized to every SLOTS found overwritten starts at 11 and
12 slots: the last of twelve slots at once started 71 samples back, and in
case D at 12 slots the ages grew every round (59, 78, 105, 126, 137). In
case D every sample is replayed once, 12 in a slot period, which is also
the most that 4 free cycles of three samples can fetch. Its partition was
laid out once (die 1,083,622 um2, +0.77 ns) before the bench showed this,
and that layout was dropped (DR-33).

5. Stage registers as Yosys reads them
======================================

The partition's first sign-off run of the interleaved form failed its
mutation check before any mutant: with no mutant on, the workload run on the
RTL as Yosys reads it gave every record's first bit wrong. At 8 slots the
stage registers sat in a branch that the constant ``PAIR_WRITES`` disabled,
and that reading left them unknown, so every fetch length was unknown. The
registers now load under the write condition alone, which holds them at
zero when writes are not paired. A cycle-by-cycle comparison of the RTL with
Yosys's reading, over 20,000 cycles of random writes and requests, showed no
difference at 8 and 12 slots.

6. Layout and sign-off
======================

Both levels were built from their sources through the closing ECO and the
final stage in the working tree from empty level folders, and each was
signed off with ``--record``.

The partition's run ended ``SIGNOFF OPEN antenna_channel (not signed off):
28 passed; open: goals``, on its die area goal alone::

    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 1.1193e+06 (at most 1.0373e+06) [open: ...]
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  lvs          11 of 11 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 1340 s

The chip's run ended ``SIGNOFF OPEN bsr_top (not signed off): 28 passed;
open: levels, goals``. The levels check follows the partition's open goal,
and the goals check stays open on the die area::

    PASS  lvs          24 of 24 items passed, 1854 s
    PASS  drc          3 of 3 items passed, 2807 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail antenna_channel: build/signoff/antenna_channel/report.json says OPEN
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.7894e+06 (at most 7e+06) [open: ...]

The table compares the sign-off figures with release 1.5's
(runs/chip_tracker_detector.rst section 6).

.. table:: Sign-off figures

   ==================================  ====================  ====================
   figure                              release 1.5           release 1.6
   ==================================  ====================  ====================
   partition synthesized cells         21,853                23,566
   partition placed cells              26,101                28,213
   partition die                       1,294.08 x 816.48 um  1,370.88 x 816.48 um
   partition utilization, routed       66.0%                 65.9%
   partition setup, slow               +0.949 ns             +0.705 ns
   partition hold, fast                +0.101 ns             +0.088 ns
   partition power, workload           24.87 mW              26.17 mW
   chip die                            9.48 mm2              9.79 mm2
   chip setup, func slow               +0.114 ns             +0.427 ns
   chip setup, shift slow              +3.158 ns             +3.728 ns
   chip hold                           +0.108 ns             +0.103 ns
   chip placed cells                   40,558                40,119
   chip power, workload                130.4 mW              134.4 mW
   chip IR drop                        0.83%                 0.93%
   mutants, chip (all, control)        86.7%, 100%           90%, 95%
   mutants, partition                  90%, 85%              90%, 80%
   ==================================  ====================  ====================

The partition's surviving mutants in its own sign-off draw are 11, 21 and 22
of all modules and 91, 97, 98 and 105 of the control logic; the chip's are 1,
7 and 16, and 108 of the control logic. 21 only skips sends in a held slot's
write cycle, which no port shows, and make check-buffer fails on it. 108
keeps one partition's fetch position at its reset value, so fetches that
start at row positions 1 and 2 take the wrong samples on that antenna, while
the other three carry the chip's records. The changes of 108, 22 (a turn
always above 7) and 98 (a request of a held slot taken) each fail make
check-replay when planted by hand at 8 slots (4,253 failed checks for 108). 97
leaves read_last unknown until the first edge after reset, which the
sign-off benches do not judge. 11, 91, 105, 1, 7 and 16 are in code that
this release does not change.

Every project check of ``make signoff`` passed on this layout: the channels
and utilization (65.9% routed), reset assertion, the chip's signal layers,
scan shift of both levels, the four-state runs and their planted fault, the
replay bench at every SLOTS, the twelve-slot chip runs, the buffer trace,
the clock generator and tracking runs, the clock tree (top insertion
3.465 ns slow, partition pins within 0.078 ns) and flat timing (setup
+0.445 ns, hold +0.095 ns), and the equivalence of both levels. The loop
sweep (make check-pull-in) was not run again, since neither the model's
loops nor the lanes changed.

.. image:: bsr_top_partition_replay.png
   :width: 200

The picture is the routed chip of this record.

7. Release run
==============

``make signoff`` from a clean checkout of 066729f (tag ``v1.6``), with only
a continuous integration run finished before it on the machine, ended with
exit 0 after 5,573 s. The partition ended ``SIGNOFF OPEN antenna_channel
(not signed off): 28 passed; open: goals`` (DRC 754 s, LVS 414 s) and the
chip ``SIGNOFF OPEN bsr_top (not signed off): 28 passed; open: levels,
goals`` (DRC 1,968 s, LVS 1,485 s). Every sign-off figure of both levels
equals the working tree's (section 6), and no project check failed.


8. Not checked, and misses
==========================

- The partition's die area goal moves further off (DR-37): the FIFO, tags
  and pointers add 1,713 synthesized cells (23,566 against 21,853).
- The replays no longer follow the order of the requests. No requirement
  asks for that order, and records still leave in the order their last
  bits are decided.
- With all twelve slots detecting together, replays run up to 117 samples
  before they catch up, and a slot detects no new reply until its
  ``pre_last``.
- The SLOTS = 12 chip runs use eight carriers at the decimator's nulls;
  slots 8 to 11 hear the replies of slots 2, 3, 0 and 1 through carriers
  1 kHz away, since only eight null-spaced carriers fit in 32 MHz.
