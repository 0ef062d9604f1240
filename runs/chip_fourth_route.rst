.. ---------------------------------------------------------------------------
.. chip_fourth_route.rst : release run, closing ECO, parasitics and fill
.. ---------------------------------------------------------------------------

=====================================================
Chip: fourth route and release run
=====================================================

1. Result
=========

Both levels were built by one ``make signoff`` from a clean checkout of
commit ``c0c0e1c``: sources to GDS through the closing ECO, the metal fill
of both levels, the hand-off views, the full sign-off run of each level and
every project check. The run took 80 minutes. The partition signs off
(SIGNOFF PASS, 29 checks). The chip's run ends SIGNOFF FAIL with 28 checks
passed, the goals open on the die area and the record check failed:
runs/signoff.csv still held the third chip's figures (setup +0.227 ns,
3.50 m of wire). The record was then written from this layout
(``signoff run --only bench,size,slack,routing,exceptions,record
--record``) and committed. The release run of both levels
(``signoff run --release``) is reported in section 6. Two project checks
failed and stand in signoff/pending: the clock tree check and the chip
netlist's four-state run.

.. image:: bsr_top_fourth_route.png
   :width: 200

.. table:: Routed chip

   ========================================== ==================================
   figure                                     value
   ========================================== ==================================
   die                                        2091.84 x 5012.28 um (10.49 mm2)
   global routing overflow                    1,895 tracks on 1,861 gcell edges,
                                              no edge short of tracks
   router violations                          0
   signal wire                                3,402,213 um on Metal2 to Metal5
   vias                                       345,917
   cells in the final netlist                 39,557 (fill, pads and macros
                                              aside), 693,360 um2
   ========================================== ==================================

2. Parasitics of the project's checks
=====================================

The third chip's clock tree check read the flow's own SPEF. Two faults of
that file were found and both are gone from the project's timing:

- Every pad net carried 1.5 pF at the pad cell's ``pad`` pin, the pad
  cell's own pin metal, which the layout tool extracts when the pad
  Liberty is loaded. With the SDC's sg13g2_buf_8 driving it, the ref_clk
  port took 1.07 ns and the adc_clk port 1.46 ns of input transition, which
  set both the top registers' insertion and the adc_clk skew of the third
  record. Sign-off's own extraction has no entry for the pad nets.
- The flow's database holds the platform's via resistances (2 ohm for Via1
  to Via4, 0.4 and 0.22 ohm for the top vias) against 20, 4 and 2.2 ohm in
  the technology LEF, which sign-off puts back before it extracts.

One extraction (``scripts/extract_spef.tcl``) with the LEF's cut
resistances, without the pad Liberty loaded, scaled by 1.12 and 0.88 for
the slow and fast corners, now feeds the partition's timing views, the
clock tree check, flat timing, the closing ECO and the hand-off views. On
this layout the closing ECO reads functional setup at the slow corner as
+0.401 ns, and sign-off reads +0.401 ns. The kit's own extraction rules,
which carry 2.5 to 3 times the wire capacitance because their coupling
column is about four times the flow's, are no longer used.

3. Closing ECO
==============

The ECO (``make eco-bsr_top``, record in ``build/bsr_top/eco/eco.rpt``)
measured every mode and corner and found only the twelve partition clock
pins violated, 0.217 ns apart at the slow corner. Its first round added a
buffer ahead of six early pins and routed 12 nets again with no violation.
A second round at the fast corner was dropped, since it left the worst
excess at 0.110 ns against 0.017 ns.

.. code-block:: text

   spread (limit 0.1 at slow and typ and fast)   slow 0.217 -> 0.093   typ 0.145 -> 0.076   fast 0.124 -> 0.117
   1  added  eco_pin_delay_12786  sg13g2_buf_8  ahead of u_channel_0/clk_div4, 2.564 to 2.684 ns
   1  added  eco_pin_delay_12790  sg13g2_buf_2  ahead of u_channel_2/clk_div4, 2.658 to 2.745 ns

The fast corner stays 0.017 ns over. clk_core reaches the pins 0.05 ns after
clk_div2 at the slow corner and 0.08 ns before it at the fast corner, so a
delay on any one pin closes one corner only. An earlier version of the
stage, with delay cells among its candidates and no check on the worst
excess, ran six rounds between the corners, added 31 cells and took hold at
the fast corner to -0.049 ns. It was replaced by the version above before
this run. The partition's ECO found nothing violated and passed its
database through unchanged.

4. Metal fill
=============

``scripts/metal_fill.py`` fills Metal1 to Metal5 with tiles of 5, 3, 2 and
1 um at the fill rules' widths and spaces, pass after pass, keeping 0.42 um
from drawn metal. The partition fills its own outline with its SRAMs kept
free, and the chip fills inside the seal ring with the partitions and the
pad ring kept free, before the Activ and GatPoly fill. The chip's fill took
11 minutes and the partition's 3.

.. code-block:: text

   antenna_channel  Metal2  metal outside blocks  6.2%  fill 22.7%
   antenna_channel  Metal5  metal outside blocks  9.7%  fill 31.4%
   bsr_top          Metal2  metal outside blocks  1.9%  fill 14.2%  (share of the seal ring area)
   bsr_top          Metal5  metal outside blocks  1.0%  fill 14.9%

Sign-off's drc check, which runs the kit's full deck with its density
rules on the chip's GDS, passed with no violation and no waiver: the
Metal2 density of the die (M2.j) and every 800 um window of Metal2 to
Metal5 (MxFil.h) now pass, where the third chip missed them. The deck
prints no density figure. At the partition the same check passed on its
filled GDS.

5. Clock tree
=============

``make clock-tree-bsr_top`` on the routed chip, without derates (ns):

.. table:: Clock tree check

   ===============================  ============  ============  ============  =====
   figure                           slow          typical       fast          limit
   ===============================  ============  ============  ============  =====
   top registers, clk_core family   3.58 to 3.92  2.29 to 2.49  1.57 to 1.72  3.5
   partition registers              3.84 to 4.03  2.48 to 2.59  1.69 to 1.81  5.9
   worst domain skew                0.342         0.240         0.190         0.6
   worst crossing skew              -0.294        -0.159        -0.112        0.6
   adc_clk, fall to rise            -0.670        -0.435        -0.279        0.6
   twelve partition pins            0.093         0.076         0.117         0.1
   ===============================  ============  ============  ============  =====

On the sign-off extraction the insertion and adc_clk rows miss only at the
slow corner. The third chip's figures (4.11 ns and -1.25 ns) were inflated
by the pad nets' 1.5 pF. Flat timing of both levels meets setup by +0.409 ns
and hold by +0.010 ns (functional, fast) and +0.004 ns (shift, fast).

6. Sign-off
===========

The make signoff run's summary lines:

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2311 s          (chip)
   PASS  lvs          24 of 24 items passed, 2650 s        (chip)
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 1.0485e+07 (at most 7e+06)
   FAIL  record       16 of 18 items passed
           fail setup_slack_ns: 0.40094, recorded as 0.22747 (within 0.156)
           fail wire_length_um: 3.4022e+06, recorded as 3.5003e+06 (within 7e+04)
   SIGNOFF FAIL bsr_top (not signed off): 28 passed; failed: record; open: goals
   FAILED: xprop-bsr_top-netlist
   FAILED: clock-tree-bsr_top

The project's other checks passed: channels, reset assertion, signal
layers, scan shift of the partition's 2 chains (3,291 flops) and the chip's 10
chains (19,291 flops), four-state runs of the chip RTL and the partition netlist,
the replay bench, flat timing in both modes at every corner, and the
equivalence proofs of both levels (795 and 694 compare points).

.. table:: Chip sign-off figures

   ==============================  ==========================
   figure                          value
   ==============================  ==========================
   setup, func slow / shift slow   +0.401 / +2.652 ns
   hold, fast (both modes)         +0.069 ns
   power, workload                 122.3 mW (partitions' SRAMs 92.1)
   static IR drop                  0.37% (4.4 mV)
   coverage, lines / branches      100% / 99.9%
   mutants, all / control          86.7% / 90.0%
   ==============================  ==========================

The release run (``signoff run --release``) followed on the same layouts,
with the record written again:

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       (chip, against the record written from this layout)
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 1.0485e+07 (at most 7e+06)
   SIGNOFF FAIL bsr_top (not signed off): 29 passed; failed: goals

The release bars allow nothing open, so the die area goal, open in the
ordinary run, fails the chip's release. The kit's extra DRC rules are left
out of a release run of over 10,000 cells, by the command's own rule.

7. Before and after
===================

.. table:: Third and fourth chip

   ==========================================  ====================  ====================
   figure                                      third chip            fourth chip
   ==========================================  ====================  ====================
   sign-off setup, func slow                   +0.227 ns             +0.401 ns
   sign-off hold, fast                         +0.107 ns             +0.069 ns
   Metal2 density, die                         32.1% (miss)          at least 35% (met)
   800 um windows under 25%, Metal2 to Metal5  63                    0
   top register insertion, slow                4.11 ns (flow SPEF)   3.92 ns
   adc_clk skew, slow                          -1.25 ns (flow SPEF)  -0.670 ns
   twelve pins, slow / fast                    0.133 / 0.089 ns      0.093 / 0.117 ns
   ==========================================  ====================  ====================

8. Not run and open
===================

Open, each in signoff/pending: the die area (10.49 mm2 against 7 mm2; the
attempts are runs/chip_reshape.rst at 10.18 mm2 and runs/chip_ring_inset.rst
at 10.21 mm2), the clock tree check (section 5; the hand-built trunks of
runs/chip_clock_trunks.rst failed sign-off) and the chip netlist's
four-state run (scan_out[8] unknown in shift mode from the 128th cycle,
the chain now starting at the host link's unreset record entries).

Not run: a simultaneous switching analysis of the output pads, the
package's bond rules, dynamic IR drop, and a capture-mode constraint set.
The partition's shift-mode constraints carry no allowance for the skew
among its clock pins (0.1 ns of spread would leave -0.011 ns of hold on
the ``smp_q`` inputs at the fast corner).
