.. ---------------------------------------------------------------------------
.. chip_flat_partition.rst : the partition laid flat, with its own clock trunks
.. ---------------------------------------------------------------------------

=====================================================
Chip: flat partition with clock trunks, 330 um ring
=====================================================

1. Result
=========

The partition was laid out again flat under the west pad row, with matched
clock trunks of its own from its pins to four quadrant taps, and the chip
was built on it with the pad ring at the kit's recommended inset of 330 um,
the top's logic at 60% in the east strip, the readback chained down the
column and four-cut via stacks under the TopMetal1 straps. The die is
2250.24 x 4165.56 um, 9.37 mm2, against 10.49 mm2 for release 1.1 and
9.63 mm2 for the best earlier attempt (runs/chip_dataflow.rst). The core
is 3,500.28 um tall, as the west pad row needs. The 7 mm2 goal stays open.

The first ``make signoff`` from a clean checkout (section 8) failed the
chip's DRC on one rule, the kit's minimum global GatPoly density GFil.g.
The GatPoly bars of the chip's Activ and GatPoly fill were then drawn over
their tiles' full height (commit ``53c2e6b``), and the second clean-checkout
run, of that commit, signed off the partition (SIGNOFF PASS) and left the
chip open on the die area goal alone, with every project check passing.
This is release 1.2.

.. image:: bsr_top_flat_route.png
   :width: 200

The layouts of this record were built in the working tree of commit
``de6a5d4`` with the partition's shift constraints of section 3 (commit
``ccef756``); the release runs of section 8 rebuilt them from a clean
checkout.

.. table:: Routed levels

   ==========================================  ==================================
   figure                                      value
   ==========================================  ==================================
   partition outline                           1269.60 x 816.48 um (214 rows of
                                               core), 1,036,603 um2 against the
                                               area goal of 1,037,347 um2
   partition utilization, routed               65.8% (cells 421,884 um2 and
                                               SRAMs 249,079 um2 over the core)
   partition utilization, placed               64.0%
   die                                         2250.24 x 4165.56 um (9.37 mm2)
   core                                        1589.76 x 3500.28 um
   east strip (top logic)                      about 260 um at 60%
   column                                      four partitions, three 47.04 um
                                               channels; 46.20 um above and
                                               47.04 um below
   global routing overflow                     722 tracks on 500 gcell edges in
                                               the final report, none short of
                                               tracks
   router violations                           0 at both levels
   signal wire, chip                           3,608,017 um
   ==========================================  ==================================

2. Partition clock structure
============================

The clock pins stay at mid-height on the east edge, where the top's trunks
reach them. Each of clk_core, clk_div2 and clk_div4 gets, by
flow/antenna_channel/cts_trunks.tcl ahead of the tree builder, a receiver
(sg13g2_buf_16) at its pin, a run west along the band between the memories
to the core's centre, an sg13g2_inv_16 there and one at the middle of each
vertical bar of an H, and an sg13g2_buf_16 tap at the centre of each
quadrant that holds loads of the clock. The three trunks use the same cells
in lanes 6 um apart. Every clock load of a quadrant hangs on that quadrant's
tap, so the registers of a 4:1 handoff that lie in one quadrant hang on taps
of that quadrant for both clocks. clk_div4 has loads in the two northern
quadrants only, clk_div2 one load in the north-west.

The tree builder then builds a local tree under each tap. Given its nets by
name, it leaves the nets behind the 26 clock gates unbuffered; their trees
are therefore built first, in a run of their own, and kept from later
repair, and the tap trees count them as insertion delay. Built in the same
run, the gates were balanced as registers and their registers came 0.6 ns
late; left unkept, repair after global routing took the leaves of two of
them away (fanout 24 against 8, seen in sign-off's electrical group). The
taps of a clock are balanced at their inputs, and the three clocks at their
pins, by flow/antenna_channel/cts_repair.tcl.

Measured on the routed partition with the slow corner's extraction (the
hand-off view's parasitics):

.. table:: Partition clock structure, slow corner (ns from the pin)

   ====================================  ==============  ==================================
   figure                                plan            built
   ====================================  ==============  ==================================
   trunk, pin to tap                     about 0.45      0.37 (clk_div2, whose taps take
                                                         no balancing cell)
   taps of one clock, register means     within 0.05     clk_core 0.035, clk_div2 0.058,
                                                         clk_div4 0.007
   local tree under a tap                about 0.7       1.0 to 1.3 under the clk_div2
                                                         taps that hold the clock gates
   partition tree, pin to registers      at most 1.2     1.52 to 1.71 (missed)
   three clocks                          within 0.1      means within 0.08
   ====================================  ==============  ==================================

The partition tree misses the plan's 1.2 ns. The trunk is faster than
planned, but the clk_div2 registers behind the clock gates take 1.0 to
1.3 ns below their taps (the tap's tree to the gate, the gate, then a tree
of its own, as the query below gives), and the other two clocks are delayed
at their pins to match. The chip's limits are met with it (section 5), with the top
registers' lead over the pins raised to suit.

A query of the routed partition's 26 clock gates (their sinks and the
buffers below each) shows where the time goes. The gates hang on leaves of
the clk_div2 tap trees of the two eastern quadrants, so each comes after the
full depth of its tap's tree, and its own tree of 5 to 20 buffers over 14 to
52 registers adds two more levels. The registers of one gate lie within
about 360 x 300 um, but the slot trackers' seed gates sit at the east end of
their registers' span, up to 360 um from the far ones. The next step is to
hang the gates on the taps themselves, ahead of the local trees, and to
place each at the middle of its registers, so that a gated register has the
depth of an ungated one. That attempt (runs/partition_gate_taps.rst) took
the trees to 1.24 to 1.47 ns in the chip, and is not taken, since the chip
rebuilt on it failed sign-off's electrical group.

The chip's clock tree check gives the partition trees at every corner:

.. table:: Partition trees in the chip (ns, tree from pin to registers)

   =========  ======================  ======================  ======================
   corner     clk_core                clk_div2                clk_div4
   =========  ======================  ======================  ======================
   slow       1.645 to 1.711          1.516 to 1.646          1.652 to 1.684
   typical    1.047 to 1.095          0.967 to 1.064          1.056 to 1.074
   fast       0.707 to 0.770          0.660 to 0.740          0.730 to 0.749
   =========  ======================  ======================  ======================

3. Partition outline and shift constraints
==========================================

The chip core must be 3,500.28 um tall (926 rows) for the west pad row. The
column of four partitions, three 50 um channels and two 40 um edge margins
fits in it with partitions of at most 817.57 um, so the partition core takes
214 rows (808.92 um) and its width follows from 64% (PARTITION_ROWS in
flow/antenna_channel/config.mk). The first build at a growth allowance of
1.045 routed at 66.04% against the project check's 66% at most; with 1.051
the routed partition fills 65.8%, within its area goal.

The partition's shift constraints carry the top's pin skew of 0.1 ns as a
source latency range on scan_clk (0 early, 0.1 ns late). A path launched
and captured from one pin shares the pin's latency, which the removal of
common clock path pessimism takes back, so only paths between two pins
carry it. The first form of the allowance, 0.1 ns of added hold
uncertainty, bound every path, and the closing ECO put 3,259 hold cells
into the shift paths (66.4% routed utilization). A source latency set on
the pins themselves gave the same timing, but sign-off's constraint check
asks for it on the clock. The closing ECO of the partition keeps 0.04 ns of
hold margin (ECO_HOLD_SLACK_MARGIN): at the flow's 0.1 ns it put 576 hold
cells in for one miss of 0.002 ns; at 0.04 ns it put in 177.

4. Chip floorplan
=================

The ring, the east strip and the via stacks are those of
runs/chip_ring_inset.rst and runs/chip_dataflow.rst. Two more changes:

- The clock generator's 50 cells are found by name after global placement
  and set in a block at the south end of the east strip, above the ref_clk
  pad (flow/bsr_top/clock_gen_place.tcl), where the detailed placer
  legalizes them. The placement region of the earlier attempt overflowed
  by 6,165 tracks at 60% because the placer keeps every other cell out of a
  region's box: the cells that it pushed out crowded the channel below
  u_channel_0 (runs/chip_dataflow.rst section 8). Without a region, the
  placer had put the generator in the west strip, 1.3 mm from the pad.
- The column's channels are measured on the 3.36 um grid before the column
  is centred. Rounding each partition upwards had left the channels at
  47.04 um and put the difference into the margin below the column,
  53.76 um against the channel check's 50 um.

5. Chip clocks
==============

The top registers now end 1.15 ns after the partition pins in the tree
builder's estimate (0.95 ns before), and the top registers that launch
into the partitions are delayed leaf by leaf where they lie before the top
tree's mean plus 0.05 ns (1, 29 and 25 leaves of clk_core, clk_div2 and
clk_div4). The trim of the three trunks counts the clk_div2 pins 0.04 ns
later than the estimate puts them. The builds that led there:

.. table:: Chip clock builds on the flat partition (slow corner)

   ============================  =========================================================
   build                         result of make clock-tree-bsr_top
   ============================  =========================================================
   lead 0.95 ns                  partition trees 1.65 to 1.96 ns (gate trees unkept); domain
                                 skew clk_core 0.70, clk_div2 0.78 ns (missed)
   lead 1.25 ns                  skew met (0.38 / 0.48 / 0.35); latest top register 3.509 ns
                                 (missed by 0.009); twelve pins 0.106 ns (missed)
   lead 1.2 ns, pin bias         latest top register 3.537 ns, clk_core skew 0.63, clk_div4
                                 0.603, twelve pins 0.116 ns (missed)
   lead 1.15 ns, launch delays   met at every corner
   same, gate trees kept         met at every corner but twelve pins 0.105 / 0.139 / 0.111
                                 ns (missed); the closing ECO found no single pin cell small
                                 enough
   same, partition at 1.051      met at every corner (the layout of this record)
   ============================  =========================================================

The closing ECO may now also put one cell ahead of a clock's trunk root
when all four of its pins lie early, since a strong buffer on the trunk
adds less than a cell ahead of a single pin. The layout of this record
needed no ECO edit, so that path has not run.

.. table:: Chip clock tree check (make clock-tree-bsr_top)

   ==========================================  ==========  ==========  ==========  ======
   figure                                      slow        typical     fast        limit
   ==========================================  ==========  ==========  ==========  ======
   top registers, clk_div2 (latest)            3.358       2.214       1.547       3.5
   top registers, clk_div4 (latest)            3.462       2.226       1.525       3.5
   top registers, clk_core (latest)            3.258       2.065       1.394       3.5
   partition registers (latest)                3.592       2.353       1.670       5.9
   skew within a domain, worst                 0.401       0.265       0.261       0.6
   skew at a crossing pair, worst              0.293       0.214       0.195       0.6
   adc_clk skew                                0.401       0.224       0.175       0.6
   twelve partition pins                       0.070       0.058       0.051       0.1
   ==========================================  ==========  ==========  ==========  ======

6. Checks run on this layout
============================

The partition's full sign-off run, with ``--record``, ended
``SIGNOFF PASS antenna_channel: 29 passed`` (DRC, LVS, equivalence, mutants
and gate-level simulation among them). On the chip, sign-off's bench, size,
slack, power, exceptions, routing and IR drop groups passed, and with the
placement, structure and constrained groups they wrote the chip's figures
to runs/signoff.csv. The project's clock tree and channel checks passed,
and flat timing of both levels (make flat-timing-bsr_top) met setup by
+0.281 ns (functional, slow) and hold by +0.100 ns (both modes, fast); the
full chip runs are the release runs of section 8.

.. table:: Slack in sign-off's slack group (ns)

   ======  =========  ==================  ==================  =============================================
   mode    corner     partition setup /   chip setup /        chip worst paths (setup; hold)
                      hold                hold
   ======  =========  ==================  ==================  =============================================
   func    slow       +0.717 / +0.343     +0.241 / +0.299     scan_in[6] to u_channel_3/scan_in[0];
                                                              u_host_link record entry to u_tx.first_shift
   func    typical    +2.279 / +0.193     +1.782 / +0.195     as at the slow corner
   func    fast       +2.457 / +0.096     +2.725 / +0.143     scan_in[6] to u_channel_3/scan_in[0];
                                                              record entry to record entry (SCD)
   shift   slow       +14.681 / +0.343    +2.237 / +0.117     adc_data[1] to u_adc_lane_0.fall_byte[1];
                                                              inbound read_gray[3] to its synchronizer
   shift   typical    +15.033 / +0.152    +2.845 / +0.172     as at the slow corner
   shift   fast       +15.215 / +0.038    +3.163 / +0.143     adc_data[1] to u_adc_lane_0.fall_byte[1];
                                                              record entry to record entry (SCD)
   ======  =========  ==================  ==================  =============================================

.. table:: Power and static IR drop

   ======================================  ===================  ======
   figure                                  value                limit
   ======================================  ===================  ======
   chip power, workload                    126.3 mW             none
   partition power, workload               24.1 mW              none
   static IR drop, chip, VDD / VSS         1.11% / 1.08%        2.0%
   static IR drop, partition, VDD / VSS    0.04% / 0.03%        1.0%
   ======================================  ===================  ======

The chip's IR drop rose from 0.42% in release 1.1 with the four-cut via
stacks and stays within the top's share.

7. Before and after
===================

.. table:: Release 1.1 and this layout

   ==========================================  ====================  ====================
   figure                                      release 1.1           flat partition
   ==========================================  ====================  ====================
   die                                         2091.84 x 5012.28 um  2250.24 x 4165.56 um
   die area                                    10.49 mm2             9.37 mm2
   partition outline                           1016.16 x 1018.86 um  1269.60 x 816.48 um
   pad ring inset                              350 um                330 um
   top utilization                             40%                   60%
   partition tree, slow                        1.17 to 1.33 ns       1.52 to 1.71 ns
   top registers, slow                         2.90 to 3.04 ns       up to 3.46 ns
   twelve pins, slow / fast                    0.056 / 0.042 ns      0.070 / 0.051 ns
   worst domain skew, slow                     0.40 ns               0.40 ns
   readback of channel 0                       1 cycle               4 cycles
   flat timing, setup / hold                   +0.491 / +0.033 ns    +0.281 / +0.100 ns
   sign-off setup, chip, func slow             +0.509 ns             +0.241 ns
   sign-off hold, chip, fast                   +0.105 ns             +0.143 ns
   sign-off setup, partition, func slow        +1.028 ns             +0.717 ns
   partition utilization, routed               65.6%                 65.8%
   chip power, workload                        121.8 mW              126.3 mW
   static IR drop, chip, VDD                   0.42%                 1.11%
   signal wire, chip                           3.39 m                3.61 m
   ==========================================  ====================  ====================

8. Release runs
===============

``make signoff`` from a clean checkout of commit ``58d9e12``, the first
commit with this record's design and sign-off figures, ran in 4,851 s and
exited with 2. It rebuilt both levels to GDS with the layouts of this
record (the record group compared both levels' figures with the recorded
ones within its limits), signed off the partition and passed every project
check, but the chip's DRC failed one rule:

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 2216 s          (chip)
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1125.12, 2082.78) in bsr_top
   SIGNOFF FAIL bsr_top (not signed off): 28 passed; failed: drc; open: goals; not applicable: lock, frozen, rebuilt, faults

The density deck's report gave 1,392,491 um2 of GatPoly over the die of
9,373,510 um2, 14.856% against 15%. The chip's Activ and GatPoly fill
(flow/bsr_top/activ_fill.py) fills only the area outside every cell and
outside the partitions, whose GDS holds no Activ or GatPoly fill. With the
top's logic at 60% and the 330 um ring it found 0.747 mm2 free and drew
0.141 mm2 of GatPoly in bars of 2.4 x 3.4 um, against 1.090 mm2 and
0.217 mm2 in release 1.1. Commit ``53c2e6b`` draws each tile's bar over
the tile's full height, so that the bars of a column of tiles join into
stripes 2.4 um wide (under GFil.a's largest width of 5 um, 3.6 um apart
against GFil.c's 0.8 um), and keeps the fill the cells' margin of 1.5 um
inside the seal ring. On the same layout it draws 0.208 mm2 of GatPoly,
which puts the die at about 15.57% by the figures above (the deck reports
no figure for a rule that passes). Sign-off's DRC group alone on that GDS
(``signoff run --only drc``) passed: ``PASS  drc  3 of 3 items passed,
2151 s``.

``make signoff`` from a clean checkout of commit ``53c2e6b`` then ran in
5,133 s and exited with 0. Its builds gave the same figures as the first
run's in every level's record group, and the same clock tree reports.
Sign-off's summary lines (the goal's reason, cut here, is the pending row
of signoff/pending):

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lvs          24 of 24 items passed, 1979 s
   PASS  drc          3 of 3 items passed, 2415 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.3735e+06 (at most 7e+06) [open: 9.37 mm2 (2250.24 x 4165.56 um, ...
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
  within 0.070, 0.058 and 0.051 ns;
- flat timing: met in both modes at every corner, setup +0.281 ns
  (functional, slow), hold +0.100 ns (fast);
- equivalence: ``EQUIVALENT`` for the partition (795 of 795 compare points)
  and the chip (694 of 694).

The lock group is not applicable in a clean checkout outside the working
folder, since the locked copy is not there; run in the working tree,
``signoff run --only lock`` passed at both levels. A clean-checkout run of
the continuous integration command on commit ``53c2e6b`` passed in
1,901 s, beside the DRC run above.

9. Not run and open
===================

The die area stays open against 7 mm2 (signoff/pending). The partition
tree misses the plan's 1.2 ns (section 2), which the chip's limits allow;
its cause and the next step are given there.
The ECO's trunk delay (section 5) has not run on a layout. Not run: a
simultaneous switching analysis of the output pads, dynamic IR drop, and
a capture-mode constraint set.

Sign-off's mutants group passed at both levels in the release run, with
these mutants surviving the testbench. The bench is locked for this
release, so they stay as listed weaknesses of it until a job that may
edit the bench gives them tests:

- partition: a preamble bank's SRAM enable stuck at 1
  (rtl/sram_256x32.sv line 19); the replay's slot-busy term inverted
  (rtl/preamble_buffer.sv line 134); the calibration seed request stuck at
  0 in the configuration's ready term (rtl/channel_config.sv line 110);
  test_mode stuck at 0 in a preamble bank's enable (rtl/sram_256x32.sv line
  19); read_last never reset (rtl/preamble_buffer.sv line 217);
  ready_last inverted (rtl/channel_config.sv line 70);
- chip: the saturation compare in the mixer's update stuck at 0
  (rtl/bsr_pkg.sv line 25); the clock of a slot tracker's seed gate
  inverted (rtl/clock_gate.sv line 12); the calibration memory's access
  stuck at 1 in its read term (rtl/cal_memory.sv line 166); the combiner's
  replay order entry never reset (rtl/slot_queue.sv line 34); the clock
  generator's release count compare stuck at 1 (rtl/clock_gen.sv line
  152); the slot control's shift condition stuck at 1
  (rtl/slot_control.sv line 261).
