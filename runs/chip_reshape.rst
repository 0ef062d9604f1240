.. ---------------------------------------------------------------------------
.. chip_reshape.rst : die area attempt with a wide partition outline
.. ---------------------------------------------------------------------------

=====================================================
Chip: die area attempt with a wide partition outline
=====================================================

1. Result
=========

The partition kept its utilization and took an outline 1.48 times as wide
as it is tall, so that the column of four partitions and three channels
matches the west pad row. Both levels were built from synthesis to
detailed routing on that outline, with no router violation, and the
sign-off groups listed in section 4 pass at both levels. The die shrinks
from 10.49 to 10.18 mm2, against the goal of 7 mm2. The attempt is not
taken into the design: it gains 3% of die area, and the project's flat
timing misses on it (section 3).

.. image:: bsr_top_reshape_route.png
   :width: 160

The changes are kept as runs/chip_reshape.patch (written by ``git diff``
from the attempt's working tree on commit ``4925107``). Applied to that
commit, ``make routed-antenna_channel routed-bsr_top`` rebuilds the
layouts of this record.

2. Floorplan
============

The table compares the attempt with the routed chip of
runs/chip_third_route.rst.

.. table:: Outlines

   ====================================  ====================  ====================
   figure                                third chip            wide partition
   ====================================  ====================  ====================
   partition outline                     1017 x 1017 um        1236.48 x 835.38 um
   partition area                        1,035,323 um2         1,032,931 um2
   partition utilization (routed)        65.6%                 65.5%
   die                                   2091.84 x 5012.28 um  2381.28 x 4275.18 um
   die area                              10.49 mm2             10.18 mm2
   core                                  -                     1680.48 x 3572.10 um
   east strip (top logic)                315 um                380.16 um
   pads (west, east, south, north)       43, 28, 10, 14        43, 28, 10, 14
   ====================================  ====================  ====================

The die height is now set by the west pad row (43 pads of 80 um), which
needs 4.18 mm of die, not by the partition column. The four partitions and
the top's logic at 40% density still take about 6.0 mm2 of core, and the
pad ring of 350 um on every side adds the rest. For this pad count and ring,
about 10.1 mm2 is the floor whatever the partition's aspect.

A second build placed the top's logic at 50% density (die 2301.60 x
4275.18 um, 9.84 mm2). It routed with no violation but failed the
electrical check: the select of the ADC FIFO's reset bypass muxes reached
3.30 ns of slew against 2.507 ns.

3. Timing
=========

Worst slack of the routed chip in sign-off's slack group (ns):

.. table:: Chip slack, wide partition

   ======  =========  ===========  ============  ==========
   mode    corner     setup        hold          third chip setup
   ======  =========  ===========  ============  ==========
   func    slow       +0.344       +0.321        +0.227
   func    typical    +1.974       +0.187        -
   func    fast       +2.553       +0.110        -
   shift   slow       +2.510       +0.275        +1.640
   shift   fast       +3.336       +0.108        -
   ======  =========  ===========  ============  ==========

The partition on its own: functional setup +0.983 ns (slow) and hold
+0.075 ns (fast), shift hold +0.060 ns (fast).

Flat timing across both levels missed on this layout: functional setup at
the slow corner by 0.275 ns on scan_in[0] into u_channel_0 and scan_in[9]
into the combiner, whose paths carry about 6 ns of hold delay cells, and
hold at the fast corner by 0.006 ns on eight clk_div4 to clk_core handoffs
inside the partitions. The flat run read the flow's own parasitics, which
carried the pad cells' pin metal (1.85 pF on each pad net). The project's
clock tree check missed as on the third chip (top registers 4.28 to 4.52 ns
slow, adc_clk skew -1.22 ns, twelve pins 0.136 ns), on the same parasitics.

On this floorplan the placer put the ADC clock mux beside the ref_clk pad,
and sign-off's clocks check failed in shift mode (ADC port registers 1.42
ns ahead of the mean against 1.2 ns). Delay cells ahead of the mux's
ref_clk input, which act in shift mode only, brought that to 0.43 ns. That
step was taken into the design's clock tree script.

4. Checks run and not run
=========================

Run: ``signoff run`` with ``--only routing,antenna,slack,electrical,clocks``
on the partition and ``--only routing,slack,electrical,clocks`` on the
chip (all passed), the floorplan, channel, placement and signal layer
checks (passed), flat timing and the clock tree check (missed, above).

Not run: the full sign-off at either level, DRC, LVS, equivalence, scan
simulation, metal fill and the GDS.
