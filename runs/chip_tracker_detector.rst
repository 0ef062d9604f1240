.. ---------------------------------------------------------------------------
.. chip_tracker_detector.rst : release 1.5, carrier tracker's phase detector
.. ---------------------------------------------------------------------------

==========================================================================
Release 1.5: the carrier tracker locks to the carrier with both loops on
==========================================================================

1. Result
=========

With track_en and leak_en both set, the carrier tracker's phase detector
read the slot output after the lane had subtracted the canceller's
leakage estimate. The canceller drives that output to its residue, so the
tracker locked to the residue and pulled in no carrier, and each antenna's
record phase drifted between replies (DR-29 of doc/design_review.rst).
Release 1.5 gives the detector the carrier as it was before the
subtraction: each lane keeps the estimate that it subtracted from a slot's
dump sample, and the tracker adds it back to the decimator output. The
canceller still reads the output itself. Both levels were laid out again.

The new registers took the partition's cells from 403,071 to 415,815 um2,
so its outline at 64% now exceeds the partition's die area goal (DR-32,
signoff/pending). The rebuilt layouts also showed four faults of the flow,
mended in section 5.

.. image:: bsr_top_tracker_detector.png
   :width: 200

The picture is the routed chip of this record.

2. Change
=========

- rtl/mix_lane.sv: two registers per lane, one per position parity, take
  the estimate ``leak >>> 4`` (13 bits, I and Q) at stage 1 of each dump
  sample. A lane's consecutive dumps alternate in parity, so each register
  holds its estimate at least eight cycles, and the tracker captures the
  output seven or eight cycles after the dump sample leaves stage 1
  (DR-31).
- rtl/carrier_tracker.sv: the capture takes the register of the output's
  position parity with the output. The detector reads
  ``c = z + 16 lz``, ``d = sat16(cq)`` and ``e = d`` or ``-d`` by the sign
  of ``ci``. The slot gain no longer scales the detector, whose multiplier
  the loop does not need.
- Model, specification (sections 4.2 to 4.4 and 10.5) and
  model/pull_in.py, which sweeps offsets of both signs and with
  ``--check`` fails unless every range of the specification's table holds.
- Tests: the chip testbench run ``tracking`` (make check-tracking), its
  planted fault (make test-check-tracking), the sweep as a check (make
  check-pull-in) and its planted fault (make test-check-pull-in), and the
  round run's expected records from the new model (section 3).

A first version carried the estimate beside every sample through the
mixer's pipeline and the decimator. It took 355 flops and 25,700 um2 of
cells per partition (die 1,087,600 um2 by sign-off), so it was replaced by
the parity registers before any test was written on it.

3. Tests of the RTL
===================

The tracking run follows the case as it was reported: CTRL 0x8263 on all
four partitions before the stream, slot 1's exciter on its FREQ word at 256
LSB, slot 4's 500 units below at 128 LSB and slot 6's 250 units above at 64
LSB, on every antenna at a random phase with 1 LSB of noise, and four
replies per slot 1024 outputs apart from output 8192. Slots 4 and 6 reply
40 and 80 outputs after slot 1, since with all three at once the model
moved their phases by up to 17 steps. Each antenna's record phase must
hold within 12 steps of the slot's record before: the specification's
pull-in criterion allows 8 steps in 1024 outputs, and the model's spread
over the lane's correction delays and 16 noise draws is 4 steps. The run
takes 6.6 s of simulation (2.87 ms).

With the former detector (make test-check-tracking plants it, and the
whole release 1.4 RTL gives the same log) every record decodes, but 33 of
the 36 phase moves break the hold::

    ERROR at 2330.527 us [tracking] record 3 antenna 0: phase hold broken, phase 34 after 103 in record 0, moved -69 steps (tolerance 12)
    phase hold: record 4 slot 4 moved 118 -120 -120 118 steps from record 1 (tolerance 12)
    phase hold: record 11 slot 6 moved -74 -66 -69 -67 steps from record 8 (tolerance 12)
    12 records, 7 responses, 18 checks, 53 errors, 2868.336 us
    BENCH FAIL

With the mended RTL::

    phase hold: record 4 slot 4 moved 0 0 0 0 steps from record 1 (tolerance 12)
    phase hold: record 5 slot 6 moved -4 2 -1 1 steps from record 2 (tolerance 12)
    phase hold: record 9 slot 1 moved -1 0 -1 0 steps from record 6 (tolerance 12)
    12 records, 7 responses, 18 checks, 0 errors, 2868.336 us
    BENCH PASS

make check-pull-in holds the model to the table of specification section
10.5 (80 s on four processes). On a copy of the model with the former
detector, make test-check-pull-in reports 23 failures at 256 LSB, where no
offset is pulled in. The table before and after the mend:

.. table:: Offsets pulled in at the reset shifts (FREQ units)

   ===========  ==================  ==================
   level (LSB)  former detector     mended detector
   ===========  ==================  ==================
   64           none                -500 to +500
   128          none                -2000 to +1500
   256          none                -4000 to +4000
   448          none                -8000 to +8000
   ===========  ==================  ==================

The round run's image records of slots 3 and 6 no longer decode the same
bits in every loop timing variant, because the tracker now locks to that
run's exciter tone. The bits on which the variants disagree (one of each
record) are left unchecked; the strong reply's own record and every other
check of the run stand.

4. Mutants
==========

The new RTL moved the chip's draw, and one control mutant survived the
twelve runs: bit 10 of the lane's parity-1 estimate register on I loaded
at every dump of the lane instead of its own (rtl/mix_lane.sv line 164,
partition 1, lane 1). Slot 5 then reads slot 6's sign bit. Once the
canceller has converged the estimate and the carrier have the same sign,
so the detector's output is the same and the records move by a step or a
few LSB at most, inside the round run's bands and the tracking run's hold.
The round run now switches both loops on before the stream, where
specification section 4.4 fixes each correction's use four samples after
its output, so its tracked replies are exact records (32, against 16
before). The exciter and the leakage seeds sit at fixed angles, with
neighbouring positions in opposite quadrants in every partition, and each
slot's two tracked replies are mirrored in Q against the exciter. The
mutant then fails the round run on four records of slot 5 at antenna 1
(record 5: phase 94 against 95, magnitude 584 against 585). The exact
records also compare the estimate registers and the detector with the
model bit for bit, which no run did before. The round run no longer turns
the loops on while the stream runs.

.. table:: Mutants caught by the testbench (sign-off's mutants group)

   ==========  =====================  =====================  ======
   level       release 1.4            release 1.5            bar
   ==========  =====================  =====================  ======
   chip        26 of 30, 20 of 20     26 of 30, 20 of 20     26, 14
   partition   27 of 30, 17 of 20     27 of 30, 17 of 20     26, 14
   ==========  =====================  =====================  ======

The four chip survivors of release 1.4 still survive (rtl/bsr_pkg.sv line
25, rtl/clock_gate.sv line 12, rtl/cal_memory.sv line 166,
rtl/slot_queue.sv line 34, as runs/chip_reset_staging.rst section 4
describes them), and so do the partition's six of
runs/chip_flat_partition.rst section 9. No test was written for them in
this release.

5. Flow
=======

The rebuilt partition and chip showed four faults of the flow, each mended
before the layouts of this record were made.

- Scan chain ends (DR-30). The partition's two chains split its scan flops
  in half in clock order, clk_core first. The mended tracker has 1,854
  clk_core flops of 3,646, so the first chain ended on a clk_core flop,
  while the chip times scan_out[2k] from clk_div2. Sign-off's timing of
  the first chip put the four partition pins at -0.81 ns of setup in
  functional mode::

      scan_out[6] (output)   16.34   17.15   -0.81 (VIOLATED)
      scan_out[4] (output)   16.34   17.00   -0.66 (VIOLATED)

  flow/antenna_channel/scan_stitch.tcl now gives the first chain every
  clk_core flop and at least one clk_div2 flop. The chains hold 1,719
  flops each with the parity registers.
- Root fanout. The tree builder hung all 14 leaf buffers of clk_div4's
  north-west tap on the tap itself, over the fanout limit of 8 that no
  repair touches on a clock net, and the partition's ECO could not mend
  it. flow/antenna_channel/cts_repair.tcl now gives such a root a level
  of buffers (two here).
- The ECO's stop. With that root split, the partition's ECO mended a
  shift-mode hold miss of -0.012 ns at its input ports, but its edits moved
  the register nearest the mean clock arrival, from which the port budgets
  count, onto another clock pin, and the output ports lost their common
  clock path (-0.016 ns). The ECO dropped that round and stopped. It now
  goes on once from a round that gains nothing and keeps the best
  database it has seen. Round 2 mends the outputs, and the partition's
  shift hold ends at +0.040 ns by the ECO's measure.
- Partition clock pins. The tree step's trim counted clk_div2 0.04 ns late,
  a bias measured on an earlier layout, and left the routed pins 0.14 ns
  apart (limit 0.1). Release 1.4's chip and this one put that bias at
  +0.012 and -0.022 ns, so the trim now counts every clock as estimated.
  The routed pins still lay 0.119 ns apart, with clk_div2 of partitions 2
  and 3 0.06 ns behind those of 0 and 1, and the ECO's delay cells add
  0.1 ns and more each. The ECO now first swaps trunk cells one size, and
  two swaps (``clk_core_trunk_feed_2`` to inv_8, ``clk_core_trunk_root`` to
  buf_8) bring the pins to 0.062 ns slow, 0.050 typical and 0.041 fast.

A fifth fault was found in an incremental build and is not mended. The
ECO script changed, so both levels' ECOs ran again, and the partition's
views were written anew with the same content. The flow's own finish stage
at the chip then found them newer than its synthesis result, built the
chip again from synthesis and dropped the ECO. Sign-off of that layout
showed a slew miss that the ECO had mended (2.738 ns against 2.507 at
``_1964_/A2``). Holding the ECO's database old at the finish stage made the
flow merge the GDS before it wrote the final DEF, so that change was taken
back. A build from an empty build folder, as the release run and
continuous integration make, is not affected, and the chip of this record
was built again from an empty top folder.

6. Layout and sign-off
======================

Both levels were built from their sources through the closing ECO and the
final stage in the working tree (the chip again from an empty top folder,
section 5), and each was signed off in full with ``--record``, which wrote
the figures to runs/signoff.csv.

The partition's run ended ``SIGNOFF OPEN antenna_channel (not signed off):
28 passed; open: goals``, on its die area goal alone::

    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 1.0566e+06 (at most 1.0373e+06) [open: ...]
    PASS  drc          3 of 3 items passed, 807 s
    PASS  lvs          11 of 11 items passed, 456 s
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed

Run again without ``--out``, so that the chip's LVS finds it under
build/signoff, it ended the same with 29 checks passed, the record among
them.

The chip's run ended ``SIGNOFF OPEN bsr_top (not signed off): 28 passed;
open: levels, goals``. The levels check follows the partition's open goal,
and the goals check stays open on the die area::

    PASS  drc          3 of 3 items passed, 2052 s
    PASS  lvs          24 of 24 items passed, 2129 s
    PASS  slack        42 of 42 items passed
    OPEN  levels       0 of 1 items passed
            fail antenna_channel: build/signoff/antenna_channel/report.json says OPEN
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 9.4775e+06 (at most 7e+06) [open: ...]

An earlier full run of the same chip, made while other runs loaded the
machine, lost one DRC deck to the out-of-memory killer and found no
partition run under build/signoff; its figures were not kept. The chip's
setup slack is +0.114 ns in functional mode and +3.158 ns in shift mode at
the slow corner, and its hold slack +0.108 ns in shift mode and +0.142 ns
in functional mode at the fast corner. The workload takes 130.4 mW, the
static IR drop is 0.83%, and the chip has 40,558 placed cells (114,138 over
both levels) and 3.48 m of signal wire.

The project's checks were run on these layouts: make check-model,
check-function (testbench, mutants, replay, clock generator, tracking and
four-state benches with their planted faults), check-project (channels,
reset assertion, signal layers, scan shift of all ten chains, four-state
netlist runs with their faults), check-equiv, clock-tree-bsr_top and
flat-timing-bsr_top. Each passed. The clock tree met its limits at every
corner, and flat timing across both levels met setup by +0.172 ns and hold
by +0.101 ns.

.. table:: Release 1.4 and release 1.5

   ======================================  =====================  =====================
   figure                                  release 1.4            release 1.5
   ======================================  =====================  =====================
   partition synthesized cells             21,395                 21,853
   partition registers                     3,291                  3,438
   partition die                           1,269.60 x 816.48 um   1,294.08 x 816.48 um
   partition setup, slow                   +0.787 ns              +0.949 ns
   partition hold, fast                    +0.054 ns              +0.101 ns
   partition power, workload               23.83 mW               24.87 mW
   partition IR drop                       0.04%                  0.03%
   chip setup, slow (func, shift)          +0.524, +1.861 ns      +0.114, +3.158 ns
   chip hold, fast                         +0.070 ns              +0.108 ns
   chip power, workload                    125.4 mW               130.4 mW
   chip IR drop                            1.04%                  0.83%
   chip die                                2,250.24 x 4,165.56    2,275.20 x 4,165.56
                                           um                     um
   flat timing setup, hold                 +0.596, +0.073 ns      +0.172, +0.101 ns
   partition clock pins, slow              0.064 ns               0.059 ns
   latest top register, slow               3.460 ns               3.403 ns
   latest partition register, slow         3.421 ns               3.677 ns
   partition trees, slow                   1.235 to 1.480 ns      1.372 to 1.620 ns
   ======================================  =====================  =====================

The chip's functional setup slack is now limited by the nominal budget of
the scan inputs into the partitions, whose shift-mode hold cells add about
4 ns in functional mode (+0.164 ns at scan_in[6] into u_channel_3). The
partition registers lie 0.26 ns later than in release 1.4, within the
limit of 5.9 ns.

7. Release run
==============

``make signoff`` ran from a clean checkout of f9a0b3d (tag ``v1.5``), on
the machine alone, and ended with exit 0 in 4,529 s. It rebuilt both levels
from their sources through the closing ECO and the metal fill, wrote the
hand-off views, ran the full sign-off of both levels and every project
check. The partition ended ``SIGNOFF OPEN antenna_channel (not signed
off): 28 passed; open: goals`` and the chip ``SIGNOFF OPEN bsr_top (not
signed off): 28 passed; open: levels, goals``, as in section 6. The lock
comparison is not applicable outside the working tree::

    PASS  drc          3 of 3 items passed, 2078 s
    PASS  lvs          24 of 24 items passed, 1964 s
    PASS  slack        42 of 42 items passed, 117 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s

Every sign-off figure repeated that of section 6 to the last digit given:
setup +0.949 and +0.114 ns, hold +0.101 and +0.108 ns, 24.87 and 130.4 mW,
IR drop 0.03% and 0.83%, the dies, the cell counts and the wire length.
Flat timing (+0.172 / +0.101 ns), the clock tree check, scan shift of every
chain, the four-state runs, the replay, clock generator and tracking runs,
the loop sweep and both equivalence proofs passed. The loop sweep of this
checkout is the four-seed method that runs/model_loop_range.rst replaces.

8. Not checked and open
=======================

- The partition's die area goal (1,056,590 against 1,037,347 um2) and the
  chip's (9.48 against 7 mm2) stay open in signoff/pending.
- The partition trees take 1.37 to 1.62 ns at the slow corner, against the
  plan's own figure of 1.2 ns.
- The round run no longer switches the loops on while the stream runs, so
  no run of the twelve covers that change of CTRL during a stream; the
  tracking run writes CTRL before its stream as well.
- The tracking run's scenario differs from the reported one in one point:
  slots 4 and 6 reply 40 and 80 outputs after slot 1 (section 3).
- The tracker's acquisition sets fcorr errors of up to 1,345 units at
  offset 0 after output 256 at the reset shifts, and from 256 LSB the
  canceller does not cancel within 64 us even at offset 0 (specification
  section 10.5, measured over 256 carrier phases in
  runs/model_loop_range.rst). The reset shifts were not retuned.
- The canceller's step still rounds toward minus infinity, which leaves a
  residue of 0 to 2^lshift - 1 in z; the tracker no longer reads it.
- An incremental build that writes a level's views anew after the chip's
  route makes the flow's finish stage rebuild the chip and drop its ECO
  (section 5).
- The tap balance of the partition's tree names its delay cells by a
  prefix that the router extends, so those cells are not kept from later
  repairs; no repair removed one in this layout.
- The ECO's hold figures of the partition's shift mode and sign-off's
  differ (+0.040 and +0.101 ns here), as in release 1.4.
- Four chip and six partition mutants survive (section 4).
- The weaknesses of release 1.4 not named here stand as
  runs/chip_reset_staging.rst section 8 gives them.
