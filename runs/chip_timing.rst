.. ---------------------------------------------------------------------------
.. chip_timing.rst : flat chip timing, clock insertion and skew
.. ---------------------------------------------------------------------------

===========================================
Chip: flat timing, clock insertion and skew
===========================================

1. Method
=========

The chip is timed flat: the top's final netlist is linked with the routed
partition netlist under all four ``u_channel_N`` instances, the top's SPEF is
read, and the partition's SPEF is read once for each instance with
``-path u_channel_N``. One corner is loaded per session. A session stops with
exit code 2 when an input is missing, when a cell other than a bond pad, pad
corner or pad filler has no timing view, or when a driven net has no
parasitics. Tie cells, outputs that drive nothing and the chip ports are the
only unannotated drivers accepted (66 in the final run). The partition's
antenna diodes are absent from its netlist, so the diode nodes of its SPEF
are dropped with warnings, about 1 fF each.

``scripts/report_clock_tree.tcl`` reads the arrival of the triggering edge at
every register and SRAM clock pin in functional mode without derates, and
subtracts that edge's time at the source, so every figure counts from the
clock's own pad. Skew is taken over register pairs joined by a data path,
found by tracing every register output through the enabled combinational
arcs. Scan pins are left out, and reset pins are listed for information. The
partition clock pins are read at the cells that each pin's net reaches
inside the partition, because the timer keeps no arrival at a hierarchical
pin. The figures agree with the timer's own ``report_clock_latency`` on the
same session.

``scripts/flat_timing.tcl`` keeps the SDC's 5% derates and uncertainty. It
reports each path group, the handoffs through each partition's pins, the
crossings among clk_core, clk_div2 and clk_div4, and the host outputs. The
same script with the partition's Liberty view in place of its netlist gives
the top's own timing, and ``scripts/timing_summary.py`` sets the two side by
side.

The runs below used these commands (2 threads each).

.. code-block:: sh

   make -f Makefile -f scripts/timing.mk clock-tree-bsr_top      # 43 s, three corners
   make -f Makefile -f scripts/timing.mk test-clock-tree-fails   # 36 s
   make -f Makefile -f scripts/timing.mk flat-timing-bsr_top     # 53 s, 12 sessions
   make -f Makefile -f scripts/timing.mk clock-tree-bsr_top TIMING_TOP_ODB=.../4_cts.odb \
        TIMING_OUT=build/chip_timing/cts2                         # placement parasitics

2. Databases and parasitics
===========================

The final run read the top's ``6_final.v`` and ``6_final.spef`` of 01:48
(commit ``b5597fa``) and the partition's ``6_final.v`` and ``6_final.spef`` of
00:53, with the partition views of 00:54 for the comparison. Their checksums
were the same before and after the runs. Each level's flow extracts one SPEF
with the platform's rules, and that file serves every corner, as each level
was signed off with the same rules.

The top's final stage also writes one SPEF per corner with the kit's own
rules (maximum, nominal, minimum). With ``TIMING_RC=kit`` the partition is
extracted here with the same rules. These files carry 2.4 to 2.8 times the
wire capacitance of the flow's extraction, as the sums below show, so they
were run only as a sensitivity case (section 6).

.. table:: Total net capacitance of each extraction

   =================  =================  ===================
   level              flow rules (pF)    kit rules, typ (pF)
   =================  =================  ===================
   antenna_channel    157.7              397.6
   bsr_top            705.9              1664.7
   =================  =================  ===================

Before routing, the scripts were run on the placed chip and on two clock
trees of the top with placement parasitics written from the database
(``TIMING_TOP_ODB``). On the first tree (00:18) the divided clocks left the
generator about 4 ns after clk_core, so the partition crossings missed
their skew limit by up to 4.2 ns and flat hold on ``mix_lane`` to ``tracker`` was -4.25 ns at
the slow corner, while the top's own timing with the views showed +0.29 ns.
The table gives the slow-corner figures of each stage.

.. table:: Clock figures at the slow corner by stage (ns)

   ==========================================  =========  =========  ========
   figure                                      tree 1     tree 2     final
   ==========================================  =========  =========  ========
   insertion, top registers, max               10.85      6.23       4.54
   insertion, partition registers, max         10.73      6.51       4.65
   worst crossing skew                         -4.81      -0.74      -0.30
   partition clock pins, spread of all 12      5.00       0.96       0.23
   ==========================================  =========  =========  ========

3. Clock insertion and skew
===========================

The insertion delay from the ref_clk pad is given below for each corner. The
limits are 3.5 ns for top registers and 5.9 ns for partition registers and
SRAMs.

.. table:: Largest insertion delay (ns)

   =========  ==========  ======  ======  ======  ========
   clock      sinks       slow    typ     fast    verdict
   =========  ==========  ======  ======  ======  ========
   clk_core   top         4.540   2.903   1.945   slow missed
   clk_core   partition   4.653   2.984   2.014   met
   clk_div2   top         4.509   2.894   1.940   slow missed
   clk_div2   partition   4.644   2.962   1.988   met
   clk_div2   SRAMs       4.581   2.915   1.950   met
   clk_div4   top         4.404   2.829   1.910   slow missed
   clk_div4   partition   4.511   2.906   1.973   met
   adc_clk    top         4.051   2.547   1.713   from its own pad
   host_clk   top         1.895   1.215   0.795   from its own pad
   tx_clk     pad pin     6.510   4.060   2.828   from the ref_clk pad
   =========  ==========  ======  ======  ======  ========

Apart from the generator's own flops (from 1.58 ns), every top register of
the clk_core family lies between 4.18 and 4.54 ns at the slow corner, so the
top misses the 3.5 ns limit by up to 1.04 ns.
The top's tree is balanced to the partition registers (4.4 to 4.7 ns), and
the plan's split of 3.2 ns for the top against 3.3 ns for the partitions is
not kept. The ADC FIFO read side is part of the same figure.

The worst skew over register pairs joined by a data path is given below,
with a limit of 0.6 ns.

.. table:: Worst skew, capture less launch latency (ns)

   =====================  ========  ======  ======  ======
   domain or crossing     pairs     slow    typ     fast
   =====================  ========  ======  ======  ======
   clk_core               64,595    0.074   0.057   0.054
   clk_div2               606,669   0.278   0.163   0.110
   clk_div4               12,842    0.298   0.199   0.141
   adc_clk                11,848    -1.203  -0.720  -0.494
   host_clk               1,549     0.004   -0.004  -0.005
   clk_core > clk_div2    685       -0.184  -0.117  -0.084
   clk_core > clk_div4    1         -0.304  -0.185  -0.113
   clk_div2 > clk_core    32,192    0.178   0.118   0.081
   clk_div2 > clk_div4    2,794     -0.238  -0.126  -0.062
   clk_div4 > clk_core    680       0.249   0.150   0.085
   clk_div4 > clk_div2    228       0.228   0.116   0.047
   =====================  ========  ======  ======  ======

The adc_clk figure misses at the slow and typical corners. Its worst pair is
the DDR falling-edge capture register ``u_adc_lane_2.fall_byte[0]`` into
``u_adc_lane_2.word[8]``: the falling edge leaves the ``adc_clk`` input pad
1.39 ns after the pin against 0.14 ns for the rising edge, so the pad's own
rise and fall delays set the figure, not the tree. That half-cycle path has
9.93 ns of setup slack. The partition clock pins are compared below at the
slow corner.

.. table:: Latency at the partition clock pins, slow corner (ns)

   ============  ========  ========  ========
   partition     clk_core  clk_div2  clk_div4
   ============  ========  ========  ========
   u_channel_0   3.449     3.385     3.304
   u_channel_1   3.480     3.382     3.358
   u_channel_2   3.482     3.460     3.260
   u_channel_3   3.451     3.363     3.253
   ============  ========  ========  ========

The spread over all twelve pins is 0.229, 0.126 and 0.068 ns at the slow,
typical and fast corners, against 0.1 ns, and clk_div4 alone spreads
0.106 ns at the slow corner. Each partition's own trees take 1.07 to 1.18 ns
at the slow corner. ``make clock-tree-bsr_top`` therefore fails with 6 misses
at the slow corner, 2 at the typical corner and none at the fast corner.

4. Flat timing
==============

Worst slack over both levels is given below for each mode and corner.

.. table:: Flat timing, worst slack (ns)

   ======  ======  =======  =======  ==============  =============  ==========  =========
   mode    corner  setup    hold     handoff setup   handoff hold   host setup  host hold
   ======  ======  =======  =======  ==============  =============  ==========  =========
   func    slow    0.469    -0.024   2.171           0.436          5.845       6.406
   func    typ     1.960    -0.032   4.266           0.232          7.044       5.640
   func    fast    2.552    -0.030   5.357           0.123          7.715       5.239
   shift   slow    -3.836   -1.824   13.078          0.436          -           -
   shift   typ     -0.723   -1.184   17.032          0.232          -           -
   shift   fast    0.769    -0.825   19.105          0.123          -           -
   ======  ======  =======  =======  ==============  =============  ==========  =========

The handoffs between the top and the partitions hold at the fast corner, as
the next table shows. The inputs include the resets, whose recovery slack is
the setup column.

.. table:: Handoffs at the fast corner, functional mode (ns)

   ============  ============  ===========  =============  ============
   partition     input setup   input hold   output setup   output hold
   ============  ============  ===========  =============  ============
   u_channel_0   5.357         0.146        13.970         0.239
   u_channel_1   5.473         0.123        14.058         0.216
   u_channel_2   5.737         0.165        14.140         0.259
   u_channel_3   5.940         0.161        13.875         0.246
   ============  ============  ===========  =============  ============

The host outputs against tx_clk at the pins leave 5.85 ns of setup at the
slow corner and 5.24 ns of hold at the fast corner. The plan expected about
9 ns and 4.8 ns, so hold is as planned and setup has 3 ns less margin.

The functional misses are hold paths inside the partitions from clk_div4 to
clk_core (``u_sample_cond.out_q`` to ``held_q``): -0.024 ns at the slow
corner on 7 endpoints, -0.032 ns at the typical corner on 21 and -0.030 ns at
the fast corner on 44. At ``u_channel_2`` clk_div4 reaches the pins 0.22 ns
before clk_core at the slow corner. The partition's own sign-off times the
three clocks as arriving together, so it cannot see this, and the pin
matching of section 3 is the fix. In shift mode, ``tx_clk`` is timed as a data
output against the 16 ns strobe, and its falling edge reaches the pin at
27.59 ns (-3.836 ns). The hold misses of shift mode start at the host FIFO's
Gray pointers into the first synchronizer stages, which are not scan flops.
Both follow from the shift mode's constraints on functional ports and
crossings rather than from the layout.

5. Flat against the top's own timing
====================================

The top timed with the partition's Liberty views agrees with the flat run on
every handoff within 3 ps, at every mode and corner. The differences, all
from paths inside the partitions that the views cannot show, are given below
for the slow and fast corners.

.. table:: Flat less the top's own timing (ns)

   ======  ======================  ========================  ==========
   corner  paths                   flat (view)               difference
   ======  ======================  ========================  ==========
   slow    clk_core hold           -0.024 (0.326)            -0.350
   slow    clk_div4 > clk_core     hold -0.024 (1.822)       -1.846
   slow    clk_div2 > clk_div4     setup 5.506 (9.304)       -3.798
   slow    asynchronous setup      2.171 (3.477)             -1.306
   fast    clk_core hold           -0.030 (0.108)            -0.138
   fast    clk_div4 > clk_core     hold -0.030 (0.748)       -0.778
   fast    asynchronous setup      5.357 (5.807)             -0.450
   ======  ======================  ========================  ==========

6. Sensitivity to the kit's extraction rules
============================================

With the kit's per-corner rules at both levels the slow corner fails far
more: flat setup -18.1 ns (``slot_id`` into ``u_combiner.align_error``),
recovery -3.83 ns into the partition's preamble buffer, and -3.13 ns inside
the partition's mixer lanes, a path that the partition's sign-off passes with
+1.03 ns. Top insertion reaches 5.0 ns. Which set of rules matches the
silicon was not settled here.

7. Failed or not checked
========================

- The clock check fails at the slow corner (top insertion, adc_clk skew,
  partition pin matching) and at the typical corner (adc_clk skew, pin
  matching), and flat timing fails in both modes, as listed above.
- The faulted SPEF (``tests/faults/slow_clock_pin.py``, 50 kohm in front of
  ``u_channel_2/clk_div2``) raised that pin from 3.460 to 3.911 ns, and the
  check failed on it as expected.
- Only functional mode is covered by the clock check, and crossing skew is
  read only among the three divided clocks.
- Skew pairs through reset pins and scan pins are not judged.
- The figures rest on the flow's own extraction at every corner. Sign-off's
  extraction of the top was not run.
