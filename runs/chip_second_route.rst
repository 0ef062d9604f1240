.. ---------------------------------------------------------------------------
.. chip_second_route.rst : second routed chip and its full sign-off run
.. ---------------------------------------------------------------------------

==============================================
Chip: second route, fill and full sign-off run
==============================================

1. Result
=========

The chip was routed again from the frozen RTL (commit ``c04074b``) with the
layout changes of section 2, to a GDS with the routed partitions, seal ring,
the kit's metal fill and the project's Activ and GatPoly fill. The router
ends with no violation. A full sign-off run was made on this layout; its
result is in section 4. The routed chip is shown below.

.. image:: bsr_top_second_route.png
   :width: 200

========================================== ==================================
figure                                     value
========================================== ==================================
die                                        2092.32 x 5012.28 um (10.49 mm2)
top scan chains                            3,064 and 3,063 flops, ending on
                                           reset flops
lockup latches                             4
clock delay cells (roots, pins, host)      57
global routing overflow                    121 tracks, no gcell edge short
router violations                          0 (1,158 after the first pass)
signal wire                                3,366,802 um on Metal2 to Metal5
vias                                       362,588
Activ and GatPoly fill                     26,954 tiles, 0.275 mm2 Activ,
                                           0.220 mm2 GatPoly
========================================== ==================================

2. Changes
==========

.. table:: Layout changes of this pass and what they gained

   ================================  ==========================================  ==========================================
   change                            reason                                      result
   ================================  ==========================================  ==========================================
   chains end on a reset flop        scan_out[9] was unknown after reset: the    make xprop-bsr_top-netlist passes
                                     chain ended on a host FIFO entry
   a buffer beside each host         four output-pad inputs reached 0.32 ns      sign-off's electrical check passes
   output pad                        against the pads' 0.2 ns table range
   clock root target taken once      a 0.13 ns cell that overshot made the       no root delay cell needed; top
                                     other clocks late in turn: 16 rounds put    insertion 4.45-4.57 to 4.01-4.19 ns
                                     0.9 ns on every root                        (slow)
   partition pins trimmed by their   delay cells of 0.13 ns left the twelve      pins within 0.072 ns at the slow
   drivers' strength                 pins 0.112 ns apart                         corner, 0.048 typical, 0.055 fast
   host tree delayed at its mux      host receive registers 2.02 ns early in     within 0.15 ns after the tree;
                                     shift mode against 1.2 ns                   sign-off's port skew passes
   Activ and GatPoly fill            33.6% Activ and 13.4% GatPoly against the   fill outside every cell, inside the
                                     kit's 35% and 15% (drc probe, section 6)    seal ring
   ================================  ==========================================  ==========================================

The equivalence check of the chip now runs on the routed netlist and proves
it equal to the RTL: it holds scan_en low through the scan enable's pad, which
the check otherwise compared at its pins, and ties the scan output pads'
inputs low as the RTL does (``make equiv-bsr_top``: EQUIVALENT, 6,183
registers of the reference and 6,187 of the netlist, 112 s).

3. Project checks on this layout
================================

``make clock-tree-bsr_top``, slow corner::

    clk_core  top        registers      17    1.693    4.186    3.5  MISSED
    clk_core  partition  registers    6168    4.221    4.312    5.9  met
    clk_div2  top        registers    4650    4.067    4.171    3.5  MISSED
    clk_div2  partition  registers    6400    4.219    4.346    5.9  met
    clk_div4  top        registers     441    4.013    4.166    3.5  MISSED
    clk_div4  partition  registers     596    4.205    4.295    5.9  met
    adc_clk                11848   -1.207    0.6  MISSED    fall_byte -> word
    clk_div2>clk_div4       2794   -0.120    0.6  met
    all 12 clock pins         0.072    0.1  met

At the typical corner the top registers take 2.57 to 2.70 ns and at the fast
corner 1.73 to 1.84 ns, both met; the adc_clk pair misses by 0.72 ns at the
typical corner and passes at the fast one.

``make flat-timing-bsr_top``::

    mode   corner     setup      hold  handoff setup  handoff hold  host setup  host hold  verdict
    func   slow       0.507     0.172          1.790         0.503       6.165      6.226  met
    func   typ        2.036     0.089          3.910         0.282       7.278      5.498  met
    func   fast       2.641     0.055          5.132         0.150       7.891      5.118  met
    shift  slow      -3.950    -0.083         13.233         0.503           -          -  negative
    shift  typ       -0.799    -0.071         17.104         0.282           -          -  negative
    shift  fast       0.714    -0.052         19.137         0.150           -          -  negative

The shift-mode setup miss is ref_clk to the tx_clk pad; sign-off times the
same path at +0.525 ns. The flat timer reads the kit's table for the output
pad at 11.6 pF (the 10 pF board load and the bond pad's metal on the pad
net): 4.26 ns, with 2.8 ns of slew, in line with the table's 4.0 ns at 10 pF.
Sign-off, which holds that board-facing pin (listed under
[[timing.macro_pin]]) to its tables' range, times the pad at 1.06 ns. The
difference is not explained here; by the kit's table the forwarded clock
misses the tester's 16 ns strobe budget in shift mode, which is a risk for
the test program, not for the functional host interface, where data and
tx_clk pass the same pad type. The shift
hold misses are 65 paths inside the partitions, from the conditioning
outputs on clk_div4 to the held samples on clk_core, 4:1 handoffs with no
logic between the flops. In test mode ref_clk reaches the core mux 2.19 ns
after the pad against 1.78 ns at the clk_div4 mux (slow corner, late and
early), a difference that the functional-mode balance does not see, and the
partition pins of clk_div4 come 0.4 ns ahead of clk_core's. In shift mode
the flops take their scan inputs, so these are the data paths of a
test-mode capture cycle; the partition alone passes hold in its own shift
mode, where one clock drives its three pins.

``make scan-bsr_top``: PASS, 10 chains, 19,291 flops. ``make
xprop-bsr_top-netlist``: PASS, 6,544 samples, no unknown control output.

4. Full sign-off run
====================

The run is ``signoff run signoff/bsr_top.toml`` on this layout (commit
``f0e580b`` of the configuration), with the partition's full run of
runs/antenna_channel_signoff.rst in build/signoff. It took 73 minutes and
ended::

    SIGNOFF FAIL bsr_top (not signed off): 28 passed; failed: drc, record;
    open: routing; not applicable: frozen, rebuilt, faults

.. table:: Checks of the full run

   ============  ========  ==================================================================
   check         result    figures and notes
   ============  ========  ==================================================================
   lock, design  PASS      2 of 2, 14 of 14
   size          PASS      32,575 synthesized cells against 54,000
   bench         PASS      16 of 16; sample and slot rates 100%, latency 9 clk_div4 cycles
   coverage      PASS      lines 100%, branches 99.9%
   mutants       PASS      main draw 26 of 30, control draw 18 of 20
   gatesim       PASS      22 of 22
   equiv         PASS      6 of 6, with scan_en low
   rtl           PASS      7 of 7 (1,665 s)
   structure     PASS      7 of 7; the 4 lockup latches listed
   crossings     PASS      8 of 8
   placement     PASS      3 of 3
   routing       OPEN      5 of 6; top_layer: the 75 pad nets end on bond pins on TopMetal2
                           (pending)
   antenna       PASS      1 of 1
   grid, ir      PASS      IR drop 0.33% (3.9 mV) against 2%
   power         PASS      119.8 mW, of which 92.1 mW in the four partitions
   corners       PASS      12 of 12
   parasitics    PASS      3 of 3
   slack         PASS      42 of 42: func setup +0.688 ns (slow), hold +0.010 ns (fast);
                           shift setup +0.525 ns (slow, at tx_clk), hold +0.108 ns (fast)
   clocks        PASS      19 of 19; port skew 0.44 ns, clock slew 56 ps
   electrical    PASS      19 of 19
   sdc,          PASS      24, 19 and 3 items
   constrained,
   exceptions
   macros        PASS      13 of 13
   lvs           PASS      24 of 24 (3,133 s)
   drc           FAIL      3 of 9 (4,391 s); see below
   levels        PASS      1 of 1
   goals         PASS      2 of 2
   record        FAIL      8 figures not yet in runs/signoff.csv
   ============  ========  ==================================================================

The drc check's failures::

    fail rule/GFil.d: 1 of 'Min. GatPoly:filler space to Activ, GatPoly, Cont,
         pSD, nSD:block, SalBlock is 1.1 um' at (2044.84, 45.30) in bsr_top
    fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 18 of 'Min. Metal2 and Metal2:filler coverage ratio for
         any 800.0 x 800.0 um2 chip area [%]: 25.00'
    fail rule/M3Fil.h: 17, M4Fil.h: 10, M5Fil.h: 18 windows alike

    Activ      Density % = 36.21%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 15.48%  [Min = 15.00%]
    Metal2     Density % = 32.09%  [Min = 35.00%,  Max = 60.00%]

The Activ and GatPoly fill brought both layers over the kit's minimum. One
GatPoly fill tile stood 1.0 um from the seal ring, whose corner steps lie
inside its EdgeSeal outline; the fill now keeps the seal ring's own device
shapes out as well (section 8). The Metal2 density and the metal windows
over the partitions stay as listed misses.

5. Die area
===========

The die is 10.49 mm2 against the specification's 7 mm2. Its height is set by
the column of four partitions (4 x 1018.86 um, three 50 um channels and two
40 um margins, 4309 um of core) and its width by the partition (1016.16 um)
with the west and east strips, inside a pad ring of 350 um a side. Two
layouts were tried in this pass and judged at global routing:

.. table:: Area attempts

   ===============================  ============  ==========================================
   attempt                          die           result
   ===============================  ============  ==========================================
   top logic at the plan's 65%      9.88 mm2      east strip 193.92 um; global routing had
   (TOP_UTILIZATION 0.65)                         52,090 tracks of overflow on 34,988 gcell
                                                  edges after 12 extra iterations, and was
                                                  stopped
   pad ring inset cut by 55 um      9.72 mm2      global routing as the chip (287 tracks of
   (seal ring offset 30 um, core                  overflow after the first rip-up against
   ring 15 um)                                    270); but the kit's seal ring lies 32.2
                                                  to 36.4 um from the die edge, so bond pads
                                                  at 30 um would cross it. With the smallest
                                                  offset that clears it (about 45 um) the
                                                  die would be about 9.92 mm2; not built
   ===============================  ============  ==========================================

The first attempt, an area-lean microarchitecture, was made at the RTL
(plan sections 4 and 8). With no strips at all and a ring of 250 um a side
(bond pad and I/O cell only), the column of partitions alone gives
(1016 + 500) x (4309 + 500) um = 7.29 mm2, and the 43 pads of the west edge
need 3540 um of it. The partition outline at 64% utilization, which the
specification sets, is what keeps the die above 7 mm2; the cell count was not
cut to fit. The die area stays in signoff/pending.

6. DRC before this pass
=======================

``signoff run --only drc`` on the previous layout (no Activ or GatPoly fill)
took 70 minutes and failed only on density::

    Activ      Density % = 33.59%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 13.39%  [Min = 15.00%]
    Metal1     Density % = 39.47%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 32.11%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.23%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 39.99%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 37.89%  [Min = 35.00%,  Max = 60.00%]
    fail rule/M2Fil.h: 18 of 'Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    fail rule/M3Fil.h: 16, M4Fil.h: 10, M5Fil.h: 18 windows alike

Every other rule passed, with the partitions read as black boxes that their
own run passed and 1,106 markers where a bond pad meets its I/O cell noted
and not counted. The metal windows that miss lie over the partitions, which
carry no fill of their own; the kit's metal fill adds 4.5% of Metal2 there
and leaves the windows under 25%.

7. Clock insertion
==================

The specification allows 3.5 ns from the ref_clk pad to the top registers.
At the slow corner the pad takes 1.05 ns, the generator's input tree 0.7 ns
and the divider and mux 0.45 ns, so the clocks leave the generator 2.0 to
2.2 ns after the pad. The tree builder then holds the top registers within about 0.3 ns of
the partition registers, which sit behind the partitions' own 1.2 ns trees,
so the top registers come at 4.0 to 4.2 ns. Two attempts were made: a buffer
every 600 um in place of every 150 um (previous pass, 1.3 ns less), and the
root balance of this pass (0.4 ns less). Meeting 3.5 ns needs either
partition trees of the plan's 1.0 ns with a faster generator input, or top
registers that lead the partition registers by up to the 0.6 ns that the
crossing skew allows; neither was tried. The miss stays in signoff/pending.

8. Decks on the final GDS
=========================

With the fill keeping the seal ring's device shapes out (26,619 tiles, 0.272
mm2 Activ and 0.217 mm2 GatPoly), the GDS was built again from the same
routed database and ``signoff run signoff/bsr_top.toml --only drc,lvs`` was
run on it::

    PASS  lvs          24 of 24 items passed, 2682 s
    OPEN  drc          3 of 8 items passed, 3888 s
          fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.' [open]
          fail rule/M2Fil.h: 18, M3Fil.h: 17, M4Fil.h: 10, M5Fil.h: 18 windows [open]

GFil.d no longer fails; Activ and GatPoly density pass. What drc still finds
is the Metal2 density and the metal windows over the partitions, both in
signoff/pending. The other checks of section 4 read the DEF, the netlist and
the database, which the fill does not change; they were not run again.
