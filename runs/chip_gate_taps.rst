.. ---------------------------------------------------------------------------
.. chip_gate_taps.rst : release 1.3, the partition's clock gates on its taps
.. ---------------------------------------------------------------------------

=====================================================================
Release 1.3: the partition's clock gates on its taps, repair margins
=====================================================================

1. Result
=========

Release 1.3 takes the partition change of runs/partition_gate_taps.rst,
which was not taken in release 1.2 because the chip rebuilt on it failed
sign-off's electrical group. The top's repairs before routing now keep 30%
below every slew and load limit, and the rebuilt chip passes that group
with no edit by the closing ECO. In the chip's clock tree check the
partition trees take 1.23 to 1.47 ns at the slow corner (1.52 to 1.71 ns in
release 1.2), the latest top register 3.41 ns (3.46 ns) and the latest
partition register 3.32 ns (3.59 ns), and every figure is met at every
corner. The partition passes its full sign-off run (SIGNOFF PASS, 29
checks), and the chip passes every group but the die area goal, which
stays open at 9.37 mm2. The trees still miss the plan's 1.2 ns.

The layouts of this record were built in the working tree of commit
``eae7a85`` from release 1.2's partition and chip databases, each level
from the first stage whose inputs changed (the partition from its clock
tree, the chip from synthesis, since its netlist is synthesised against
the partition's timing views).

.. image:: bsr_top_gate_taps.png
   :width: 200

The picture is the routed chip of this record. The partition's picture is
runs/antenna_channel_gate_taps.png; its layout is the same as in the
attempt's record.

2. Change
=========

- flow/antenna_channel/cts_trunks.tcl, cts_roots.tcl and cts_repair.tcl:
  each of the partition's 26 clock gates moves to the middle of its
  registers; under each tap that holds clock gates the gates hang on gate
  drivers (sg13g2_buf_8, at most eight gates each) on the tap's own net,
  and the tap's other loads on a local root (sg13g2_buf_16) that the tree
  builder gets in place of the tap's net; gated and free branches under
  each tap are balanced by delay cells (runs/partition_gate_taps.rst
  sections 2 and 3 give the cause and the builds).
- flow/bsr_top/config.mk: ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30. The
  top's repair_design runs after placement and after global routing on
  estimated wires. In the attempt, built without a margin, sign-off's
  extraction read the head of the readback chain,
  ``u_channel_0/cfg_rdata[6]``, at 364 fF at the typical corner and
  407 fF at the slow one against its limit of 300 fF, a buffer of the
  repair at 394 fF, and 12 pins up to 2.634 ns against the slow corner's
  slew limit of 2.507 ns. The slow corner adds 12% to every capacitance
  over the extraction, and the routed wires came 20% or more over the
  estimate on those nets, so the repairs keep 30% below each limit.

With the margins, the repair after placement found 290 slew, 333
capacitance and 426 fan-out violations and inserted 979 buffers in 813
nets (release 1.2: 215, 225 and 3, 1,078 buffers), and the repair after
global routing inserted 304 buffers in 301 nets (346 in 337). The closing
ECO then found no electrical miss. Its only round mended one hold miss in
shift mode at the fast corner (-0.035 ns), adding 475 delay cells and
resizing 57, with no router violation; its electrical repair and its rule
for dropping a round, which section 8 changes, did not come into play.
Global routing ended with an overflow of 1 track in its final report (722
in release 1.2), and the chip's signal wire fell from 3.61 m to 3.36 m.

3. Chip clocks
==============

.. table:: Chip clock tree check (make clock-tree-bsr_top), this layout

   ==========================================  ==========  ==========  ==========  ======
   figure                                      slow        typical     fast        limit
   ==========================================  ==========  ==========  ==========  ======
   partition trees, from the pins              1.231 to    0.795 to    0.551 to    none
                                               1.465       0.949       0.665
   top registers, clk_div2 (latest)            3.408       2.205       1.513       3.5
   top registers, clk_div4 (latest)            3.284       2.170       1.540       3.5
   top registers, clk_core (latest)            3.288       2.106       1.431       3.5
   partition registers (latest)                3.318       2.190       1.559       5.9
   partition SRAMs (latest)                    3.269       2.151       1.527       5.9
   skew within a domain, worst                 0.323       0.161       0.145       0.6
   skew at a crossing pair, worst              0.230       0.138       0.112       0.6
   adc_clk skew                                0.323       0.161       0.121       0.6
   twelve partition pins                       0.072       0.033       0.042       0.1
   ==========================================  ==========  ==========  ==========  ======

The twelve partition pins take 1.82 to 1.89 ns at the slow corner. In the
partition's own clocks report (final stage, slow corner) the three trees'
means are 1.224, 1.241 and 1.235 ns for clk_core, clk_div2 and clk_div4,
within 0.02 ns, and their latest sinks 1.253, 1.352 and 1.257 ns; the
clk_div2 tree spreads 0.207 ns, since the gated registers under the
eastern taps still end after the free ones.

4. Checks run on this layout
============================

The partition's full sign-off run, with ``--record``, ended
``SIGNOFF PASS antenna_channel: 29 passed`` in about 15 minutes. On the
chip, a sign-off run with ``--record`` of every group but drc and lvs
passed 27 groups and left the die area goal open
(``SIGNOFF PARTIAL bsr_top (not signed off): 27 passed; open: goals``), and
wrote the chip's figures to runs/signoff.csv. DRC and LVS of the chip ran
in the release run (section 6). The project's clock tree check passed at
every corner, and flat timing of both levels (make flat-timing-bsr_top) met
setup by +0.342 ns (functional, slow) and hold by +0.097 ns (both modes,
fast).

.. table:: Slack in sign-off's slack group (ns)

   ======  =========  ==================  ==================  =============================================
   mode    corner     partition setup /   chip setup /        chip worst paths (setup; hold)
                      hold                hold
   ======  =========  ==================  ==================  =============================================
   func    slow       +0.787 / +0.323     +0.268 / +0.459     scan_in[7] to u_channel_3/scan_in[1];
                                                              time_base[20] to u_combiner.in_time[20]
   func    typical    +2.904 / +0.193     +1.858 / +0.273     scan_in[7] to u_channel_3/scan_in[1];
                                                              u_reset_core synchronizer stages
   func    fast       +3.143 / +0.094     +2.783 / +0.165     scan_in[7] to u_channel_3/scan_in[1];
                                                              u_clock_gen.count[1] to u_clock_gen.div4_q
   shift   slow       +18.414 / +0.323    +2.625 / +0.371     scan_in[8] to u_adc_lane_3.fall_byte[1];
                                                              ADC FIFO read_gray[3] to its synchronizer
   shift   typical    +18.876 / +0.193    +3.233 / +0.273     as at the slow corner; u_reset_core
                                                              synchronizer stages
   shift   fast       +19.136 / +0.094    +3.535 / +0.165     scan_in[8] to u_adc_lane_3.fall_byte[1];
                                                              u_clock_gen.count[1] to u_clock_gen.div4_q
   ======  =========  ==================  ==================  =============================================

The worst functional setup path at the chip is, as in release 1.2, a
scan input into a partition at its nominal budget.

.. table:: Power, static IR drop and the testbench's mutants

   ======================================  ===================  ======
   figure                                  value                limit
   ======================================  ===================  ======
   chip power, workload                    125.6 mW             none
   partition power, workload               23.86 mW             none
   static IR drop, chip, VDD / VSS         0.75% / 0.63%        2.0%
   static IR drop, partition, VDD / VSS    0.04% / 0.03%        1.0%
   mutants caught, chip, all / control     26 of 30, 18 of 20   85%, 70%
   mutants caught, partition               27 of 30, 17 of 20   85%, 70%
   ======================================  ===================  ======

The chip's worst VDD drop lies at a buffer of the top's clk_core root
(9.03 mV); in release 1.2 it was 1.11%.

5. Before and after
===================

.. table:: Release 1.2 and this layout

   ==========================================  ====================  ====================
   figure                                      release 1.2           release 1.3
   ==========================================  ====================  ====================
   die                                         2250.24 x 4165.56 um  2249.28 x 4165.56 um
   die area                                    9.37 mm2              9.37 mm2
   top cells, synthesis                        32,889                32,687
   chip cells placed (fill, taps, pads and     40,767                40,442
   partitions aside)
   partition tree, slow                        1.52 to 1.71 ns       1.23 to 1.47 ns
   top registers, slow                         up to 3.46 ns         up to 3.41 ns
   partition registers, slow                   up to 3.59 ns         up to 3.32 ns
   twelve pins, slow / fast                    0.070 / 0.051 ns      0.072 / 0.042 ns
   worst domain skew, slow                     0.40 ns               0.32 ns
   flat timing, setup / hold                   +0.281 / +0.100 ns    +0.342 / +0.097 ns
   sign-off setup, chip, func slow             +0.241 ns             +0.268 ns
   sign-off hold, chip, fast                   +0.143 ns             +0.165 ns
   sign-off setup, partition, func slow        +0.717 ns             +0.787 ns
   sign-off hold, partition, fast              +0.038 ns             +0.094 ns
   chip power, workload                        126.3 mW              125.6 mW
   static IR drop, chip, VDD                   1.11%                 0.75%
   signal wire, chip                           3.61 m                3.36 m
   ==========================================  ====================  ====================

6. Release run
==============

``make signoff`` from a clean checkout of commit ``5de1f95``, the first
commit with this record's design and sign-off figures, ran in 3,932 s and
exited with 0. It rebuilt both levels to GDS with the layouts of this
record (the record group compared both levels' figures with the recorded
ones within its limits, and the chip's routed picture came out byte for
byte the same as runs/bsr_top_gate_taps.png). Sign-off's summary lines
(the goal's reason, cut here, is the pending row of signoff/pending):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 341 s          (partition)
   PASS  drc          3 of 3 items passed, 663 s            (partition)
   PASS  record       17 of 17 items passed, 0 s            (partition)
   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lvs          24 of 24 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1788 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.3695e+06 (at most 7e+06) [open: 9.37 mm2 (2249.28 x 4165.56 um, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bsr_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The project checks of the same run, from its log:

- channels and utilization: ``check_channels: 0 of 14 failed`` (partition
  65.8% routed, channels 46.20 to 47.04 um);
- reset assertion: ``RESET ASSERTION PASS`` (adc_rst_n reaches 48
  asynchronous pins, all of adc_clk; host_rst_n 25, all of host_clk);
- signal layers: every routed signal shape of the chip on Cont, Metal1 to
  Metal5 and Via1 to Via4;
- scan shift: ``Scan shift: PASS, 2 chains, 3291 flops`` (partition) and
  ``Scan shift: PASS, 10 chains, 19291 flops`` (chip);
- four-state runs: ``Four-state: PASS`` for the chip's RTL, the partition
  and the chip's netlist, and the planted fault's run failed as it should;
- replay bench: ``replay: 14346 passed, 0 failed``;
- clock tree check: met at the slow, typical and fast corners, twelve pins
  within 0.072, 0.033 and 0.042 ns;
- flat timing: met in both modes at every corner, setup +0.342 ns
  (functional, slow), hold +0.097 ns (fast);
- equivalence: ``EQUIVALENT`` for the partition (795 of 795 compare points)
  and the chip (694 of 694).

The lock group is not applicable in a clean checkout outside the working
folder, since the locked copy is not there; run in the working tree,
``signoff run --only lock`` passed at both levels. A clean-checkout run of
the continuous integration command (``.ci/run`` with an empty HOME) on
commit ``5de1f95`` passed in 1,503 s, beside the release run.

Commit ``456a343`` then changed the closing ECO (section 8) and made the
top's synthesis libraries private to its netlist target in
flow/bsr_top/level.mk. ``make signoff`` from a clean checkout of
``456a343`` ran in 4,913 s (a run of the continuous integration command
ran beside it) and exited with 0, with the same summary lines as above
but for the run times (chip LVS 1,906 s, chip DRC 2,319 s), the same
project check lines, the same flat timing and clock tree figures, and
both levels' record groups passed against the recorded figures. The
continuous integration command passed on a clean clone of ``35af4e1``,
which holds the same design, in 1,725 s. This is the run that the README
quotes.

7. Limit of the partition trees
===============================

``make gate-branches-antenna_channel`` (scripts/report_gate_branches.tcl)
times the routed partition of this record with the slow corner's libraries
and extraction, without derates, and writes for each of the 26 clock gates
the arrival at its clock pin, at its gated output and at the registers
behind it, and each trunk tap's output (``build/antenna_channel/final/
gate_branches_slow.rpt``). From the partition's clock pin:

- the eastern clk_div2 taps, which hold the gates, are reached at 0.60 ns:
  0.32 ns through the receiver, the centre and the arm, 0.14 ns in a delay
  cell that matches the taps, and 0.11 ns in the tap buffer;
- the gates' clock pins at 0.74 to 0.87 ns, through the gate drivers and
  their wires;
- each gate adds 0.15 to 0.21 ns, and its own tree 0.24 to 0.40 ns;
- the registers behind the gates end at 1.20 to 1.37 ns.

The other branches are delayed to meet the gated ones (the clk_div2 tap of
the north-west quadrant drives only the calibration memory's clock pin and
is delayed to 1.31 ns for it). The chip's clock tree check reads the
partition trees 0.10 to 0.14 ns later than the partition's own timing, with
the slew that the top's trunk gives the pins. A tree of at most 1.2 ns in
the chip's check therefore needs the slowest gated register at about
1.08 ns here, 0.29 ns earlier: more than the taps' delay cell and the
gate drivers' wires together. The gates themselves (sg13g2_slgcp_1, the
kit's only size with a test enable) and trees over up to 52 registers
behind a single gate set the rest.

8. Closing ECO: bounded electrical repair
=========================================

scripts/eco.tcl dropped any round that left the worst excess no lower,
and that excess counts only negative slack and the partition pins'
spread, so a round that mended only pins over an electrical limit was
always dropped (runs/partition_gate_taps.rst section 8). Its electrical
repair was the whole level's repair_design, which in the attempt resized
10,514 cells and moved the latest top register to 3.501 ns. The ECO now:

- keeps a round that leaves the worst excess as it was and fewer pins over
  an electrical limit, over every mode and corner;
- repairs only the nets of the pins that sign-off's limits flag at the
  round's mode and corner: every other net, and every cell but those nets'
  drivers, is held for the repair, and a pin on a clock net is left as it
  is and stays in the report.

The change was tried on a chip built without the top's repair margins, in
a working tree of its own with the two margin lines of
flow/bsr_top/config.mk taken out and the partition of this record, which
reproduces the attempt's top. Its ECO found 3 slew and 3 load pins over
their limits at the slow corner (2 load pins at the typical and fast
ones), and its only round (electrical, functional mode, slow corner)
added 10 buffers and resized one, routed 14 nets again with no router
violation, and left no pin over a limit at any mode and corner, with
slack unchanged (setup +0.760 ns, hold +0.131 ns). The clock tree check
of that chip was met at every corner (latest top registers 3.289, 3.348
and 3.356 ns at the slow corner). The layouts of this record have no
electrical miss before the ECO, so the change leaves them as they were
(section 6 gives the release run on the commit that holds it).

9. Not run and open
===================

The die area stays open against 7 mm2 (signoff/pending); the die is the
floor of doc/plan.rst section 7. The partition trees miss the plan's
1.2 ns, which the chip's limits allow; section 7 gives what limits them.
Not run: a simultaneous switching analysis of the output pads, dynamic IR
drop, and a capture-mode constraint set. The closing ECO's setup and
hold repairs are not bounded to the failing paths' nets as its electrical repair
now is. The testbench is locked. The mutants that
survive it in the runs of this record are the same six at each level as
those listed in runs/chip_flat_partition.rst section 9, and stay listed
weaknesses of the bench.
