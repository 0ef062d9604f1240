.. ---------------------------------------------------------------------------
.. partition_gate_taps.rst : the partition's clock gates hung on their taps
.. ---------------------------------------------------------------------------

==============================================================
Partition clock gates on their taps (attempt, taken in 1.3)
==============================================================

This record was written when the attempt was not taken. Release 1.3 takes
its partition change, with repairs that keep a margin below the top's
electrical limits, and bounds the closing ECO's electrical repair to the
flagged nets (runs/chip_gate_taps.rst sections 2 and 8); the sections
below keep the attempt's own figures.

1. Result
=========

Release 1.2's partition trees take 1.52 to 1.71 ns at the slow corner in
the chip's clock tree check, against the plan's 1.2 ns
(runs/chip_flat_partition.rst section 2). This attempt hangs the
partition's 26 clock gates on the quadrant taps themselves, moves each gate
to the middle of its registers, and balances the gated and free branches
under each tap. In the routed chip the partition trees then take 1.24 to
1.47 ns, the latest top register 3.36 ns (3.46 ns in release 1.2), every
figure of the clock tree check is met at every corner with more margin, and
flat timing meets setup by +0.645 ns (+0.281 ns in release 1.2). The trees
still miss 1.2 ns.

The attempt was not taken then. The partition's timing view changes with its
trees, the chip's top netlist changes with it in synthesis (32,687 cells
against 32,889), and on the rebuilt top the chip's electrical group fails:
12 pins over the slow corner's slew limit (worst slot_q[56]'s scan enable,
2.634 ns against 2.507 ns) and up to 3 pins over the capacitance limit
(worst u_channel_0/cfg_rdata[6], the head of the readback chain, 407.1 fF
against 300 fF), which the closing ECO did not mend: its round left the
same excess and was dropped (section 8 gives why). There was no time left in the session for the
ECO, a new record of sign-off figures and a clean-checkout run, so the
design stayed release 1.2's. The changes were kept as a patch of flow/
against commit ``2646be5``, and the builds of this record were made from
that patch in a working tree of its own. Release 1.3 holds the same
changes in flow/antenna_channel/ and flow/bsr_top/cts_repair.tcl, so the
patch is no longer kept.

.. image:: antenna_channel_gate_taps.png
   :width: 300

The picture is the routed partition of this attempt.

2. Cause
========

A query of release 1.2's routed partition, timed with the slow corner's
extraction, gave for each clock gate the arrival at its clock pin and at
its registers:

- the gates hang on leaves of the clk_div2 tap trees of the two eastern
  quadrants, whose taps are reached 0.375 ns after the pin; the gates'
  clock pins follow 0.48 to 0.75 ns later (0.86 to 1.13 ns from the pin);
- each gate adds about 0.2 ns, and its own tree of 5 to 20 buffers over 14
  to 52 registers 0.35 to 0.6 ns;
- the slot trackers' seed gates sit at the east end of their registers'
  span, up to 360 um from the far ones, and have the slowest trees;
- the free clk_div2 registers under the same taps take 1.19 to 1.30 ns
  below them, and every other tap of the three clocks is delayed to match
  the gated branches.

3. Change
=========

In flow/antenna_channel/cts_trunks.tcl of the patch, ahead of the tree
builder:

- each clock gate moves to the middle of its registers; legalisation
  follows the tree;
- under each tap that holds clock gates, the gates hang on gate drivers
  (sg13g2_buf_8, at most eight gates each, at the middle of their gates)
  on the tap's own net, and the tap's other loads on a local root
  (sg13g2_buf_16 beside the tap), whose net the tree builder gets in
  place of the tap's.

In flow/antenna_channel/cts_repair.tcl, ahead of the tap balance, the gate
drivers and the local root under each such tap are balanced by the tap
balance's own rule: a delay cell at the input of each branch whose
registers are reached more than 0.07 ns before the slowest branch's.

4. Builds
=========

The partition was rebuilt from its placed database, then the chip from the
new partition views with release 1.2's scripts.

.. table:: Partition trees in the partition's own clocks report (final stage, slow corner, ns from the pin)

   ====================================  =====================  =====================  =====================
   build                                 clk_core mean / max    clk_div2 mean / max,   clk_div4 mean / max
                                                                spread
   ====================================  =====================  =====================  =====================
   release 1.2                           1.543 / 1.578          1.468 / 1.528, 0.122   1.542 / 1.561
   gates on gate drivers only            1.295 / 1.329          1.195 / 1.448, 0.388   1.245 / 1.267
   and gates moved, branches balanced    1.224 / 1.253          1.241 / 1.352, 0.207   1.235 / 1.257
   ====================================  =====================  =====================  =====================

In the first build the gated registers came 0.1 to 0.4 ns after the free
ones under the same tap (the seed gates' trees still took up to 0.57 ns).
With the gates moved, their trees took 0.33 to 0.42 ns; the branch balance
then delayed the local roots, one of them by two cells, which overshot by
0.055 ns. The partition's closing ECO of the second build mended every
violation in one round (shift hold at the fast corner -0.004 ns before it);
after it, setup is +0.695 ns (functional, slow) and hold +0.097 ns
(functional, fast).

5. Chip clocks
==============

.. table:: Chip clock tree check (make clock-tree-bsr_top), this attempt

   ==========================================  ==========  ==========  ==========  ======
   figure                                      slow        typical     fast        limit
   ==========================================  ==========  ==========  ==========  ======
   partition trees, from the pins              1.239 to    0.799 to    0.553 to    none
                                               1.473       0.953       0.667
   top registers, clk_div2 (latest)            3.348       2.173       1.495       3.5
   top registers, clk_div4 (latest)            3.356       2.120       1.428       3.5
   top registers, clk_core (latest)            3.289       2.103       1.434       3.5
   partition registers (latest)                3.318       2.190       1.546       5.9
   skew within a domain, worst                 0.338       0.177       0.132       0.6
   skew at a crossing pair, worst              0.200       0.151       0.116       0.6
   adc_clk skew                                0.338       0.177       0.132       0.6
   twelve partition pins                       0.070       0.037       0.037       0.1
   ==========================================  ==========  ==========  ==========  ======

The same table for release 1.2 is in runs/chip_flat_partition.rst section
5: there the latest top register is 3.462 ns and the partition registers
3.592 ns at the slow corner, and the worst domain skew 0.401 ns. The top's
lead over the partition pins was left at 1.15 ns; with the shorter trees
the top and partition registers end together (3.06 to 3.36 ns against
3.07 to 3.32 ns at the slow corner).

.. table:: Flat timing of both levels (make flat-timing-bsr_top), worst slack in ns

   ======  =======  ======  ======
   mode    corner   setup   hold
   ======  =======  ======  ======
   func    slow     0.645   0.327
   func    typ      2.160   0.194
   func    fast     2.780   0.097
   shift   slow     3.419   0.327
   shift   typ      3.627   0.194
   shift   fast     3.695   0.097
   ======  =======  ======  ======

6. Sign-off groups run
======================

On the chip, ``signoff run --only`` with the bench, size, placement,
structure, constrained, slack, routing, exceptions, clocks, electrical,
sdc, crossings, corners and parasitics groups passed all but electrical
(section 1); slack gave setup +0.695 ns and hold +0.125 ns. DRC, LVS,
power, IR drop, equivalence, mutants and the gate-level simulation were
not run on the chip. The partition's full sign-off run of the second build
passed (section 7).

7. Partition sign-off
=====================

The partition's full sign-off run on the second build (without
``--record``, in the attempt's working tree) ended
``SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`` in 878 s, with these figures against release
1.2's recorded ones:

.. table:: Partition sign-off figures

   ==============================  ================  ================
   figure                          release 1.2       this attempt
   ==============================  ================  ================
   setup slack, ns                 +0.717            +0.787
   hold slack, ns                  +0.038            +0.094
   cell area, um2                  421,884           421,720
   wire length, um                 1,115,900         1,116,700
   power, workload, mW             24.06             23.86
   ==============================  ================  ================

An earlier sign-off run in the same working tree, on a GDS streamed with
the stream setup copied from another folder, failed LVS (the cells were
placed as dummies, so 69,654 cells differed); the GDS was streamed again
with fresh setup files before this run.

8. Not run and open
===================

The closing ECO (scripts/eco.tcl) drops a round that leaves the worst
excess no lower, and counts in that excess only negative slack and the
partition pins' spread. A round that mends only pins over an electrical
limit therefore always leaves it at 0.000 ns and is dropped, so the ECO
cannot close electrical misses alone. Release 1.2's layouts had none, so
its builds do not depend on this. With the rule changed in the attempt's
working tree to keep such a round when it leaves fewer pins over a limit,
the chip's round was kept and left no electrical miss (setup +0.891 ns,
hold +0.062 ns at the fast corner in the ECO's own figures), but its
repair resized 10,514 cells, and the clock tree check then missed the top
registers' limit at the slow corner (latest clk_div4 register 3.501 ns
against 3.5 ns). The changed rule is not in the repository: it would alter
the flow after release 1.2's clean-checkout run, and its repair needs
bounds (clock nets and cells kept, and the repair confined to the nets
that break a limit) before it can serve.

Not done: a bounded electrical repair in the closing ECO, a record of
sign-off figures, the chip's full sign-off and a clean-checkout run. The trees still miss the plan's 1.2 ns: the trunk takes about 0.5 ns
to the eastern taps and the gated branches about 0.8 ns below them.
