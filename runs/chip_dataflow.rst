.. ---------------------------------------------------------------------------
.. chip_dataflow.rst : die area attempt on the east strip's vertical wiring
.. ---------------------------------------------------------------------------

=====================================================
Chip: die area attempt on the east strip's wiring
=====================================================

1. Result
=========

The top's logic was placed at 60% utilization in an east strip of 254.88 um
on the wide partition outline of the record "Chip: die area attempt with a
wide partition outline", and the chip was routed with no router violation.
Global routing ended with no overflow in its final congestion report. The
die is 2252.16 x 4275.18 um, 9.63 mm2, against 10.49 mm2 for the design,
10.18 mm2 for the wide outline at 40% and the goal of 7 mm2. The sign-off
groups of section 7 pass at both levels. The attempt is not taken into the
design: with the design's hand-built clock trunks, the wide partition's own
clock trees (1.77 to 1.93 ns) leave the slow-corner skew across the
partition edge at 0.82 to 0.92 ns against 0.6 ns, and on the design's
outline the trunks missed the partition pin matching and fast hold (section
8). The die stays at 10.49 mm2, and 9.63 mm2 is the best routed figure.

.. image:: bsr_top_dataflow_route.png
   :width: 160

Three changes made the higher density routable. The partitions' readback
runs down the column as one gated word (section 2), the power grid's via
stacks under the TopMetal1 straps are four cuts wide (section 3), and hold
is repaired with 0.15 ns to spare (section 5). On the design's own outline
the first two route at 50% (10.18 mm2, section 4).

The changes are kept as runs/chip_dataflow.patch, written by ``git diff``
from the attempt's working tree on commit ``6ff0fb5``. It holds the changes
of runs/chip_reshape.patch as well. Applied to that commit,
``make routed-antenna_channel routed-bsr_top`` rebuilds the layouts of this
record.

2. Vertical demand and the readback chain
=========================================

The 65% layout of the record "Chip: second route, fill and full sign-off
run" (TOP_UTILIZATION 0.65, east strip 193.92 um) was built again to global
routing. The router stopped with 53,241 tracks of overflow. Of these, 18,771
were vertical in the east strip beside partitions 2 and 3, and 13,448
horizontal in the three channels, where the placer had put the cells that
the strip could not hold.

The nets that cross a horizontal line through the east strip were counted on
the placed layout. Each net was traced through its repair buffers to the
units that drive and receive it, and it counts at every line between its
pins. The table gives the two busiest lines.

.. table:: Nets across the east strip, 65% layout with the design's RTL

   ==================================  ====================  ==========
   nets                                beside partition 2    channel 1
   ==================================  ====================  ==========
   combiner, its own                   417                   134
   readback (cfg_rdata)                57                    86
   write data and address              76                    71
   host link, its own                  13                    70
   combiner to host link               4                     53
   others                              103                   109
   total                               670                   523
   ==================================  ====================  ==========

At these settings the router counts 0.7 of the Metal2 tracks and 0.9 of the
Metal4 tracks, 3.3 vertical tracks a micron of strip width, about 650 across
this strip. The crossing nets alone fill it. The largest share is the
combiner's own. It spreads over 2.6 mm of the strip, and most of its
crossing nets belong to the correlation registers of its slot control (eight
slots of 120 bits, read by the slot control and by the record builder). The
column sets the strip's height, so each unit spans the same share of it at
any utilization. The busiest line therefore carries 650 to 760 nets in every
layout of this record, while the strip's capacity grows with its width, and
the width limits the density.

Of the buses, the readback could be shortened in the top alone. Each
partition's 64-bit cfg_rdata was registered in the top, and all 256 bits ran
to the decoder's lane select. Now one 64-bit word runs down the column from
partition 0 to partition 3 (rtl/bsr_top.sv). Each stage registers the word
of the stage above ORed with its own partition's cfg_rdata, gated by that
partition's cfg_rvalid, and cfg_rvalid is chained alike. Every lane of the
decoder reads the last stage. Only the addressed partition raises
cfg_rvalid, for one cycle, and the decoder has one read in flight, so the OR
returns the addressed word. A read of partition 0 takes three clk_div2
cycles more and one of partition 3 none. cfg_ready keeps its single
register, because the decoder's handshake counts on that latency. The write
bus was already one bus shared by the four partitions and is unchanged, as
are the partition's ports.

With the chain the configuration buses take 74 to 91 nets at each line
instead of 121 to 142 (both at 50%, section 4). The combiner's own nets were
left as they are, since moving each antenna's correlation registers beside
its partition is a change of the combiner.

3. Via stacks under the straps
==============================

The vertical overflow of every layout peaked every 25.2 um across the strip,
at the TopMetal1 straps, which are 6 um wide with VDD and VSS alternating.
The power grid joined each strap to the Metal1 rails with a stack 14 cuts
wide on Via1 to Via4. Its pads on Metal2 to Metal5 close every vertical
track under the strap, about a quarter of the strip's vertical tracks, and
the router gave those gcells 2 tracks of capacity. The design's 1,895 tracks
of overflow at 40% lie in the same columns.

The stacks are now four cuts wide (``-max_columns 4`` in
flow/bsr_top/pdn.tcl), which frees about 4 um under each strap. At 50% with
the chain, the overflow fell from 2,360 to 1 track. Two cuts wide gave 3
tracks, so the grid keeps four. The IR drop was not run on this grid
(section 7).

4. Density
==========

The density was raised from the limits seen at global routing. The table
lists the layouts built to that stage, with the overflow of the final
congestion report.

.. table:: Layouts at global routing

   ========================================  ==========  =========  ========  ==========================
   layout                                    east strip  die        overflow  where
   ========================================  ==========  =========  ========  ==========================
   design outline, design RTL, 65%           193.92 um   9.88 mm2   53,241    east strip, channels
   design outline, chain, 50%, full stacks   253.44 um   10.18 mm2  2,360     strap columns
   design outline, design RTL, 50%           253.44 um   10.18 mm2  109       beside partition 2
   design outline, chain, 50%                253.44 um   10.18 mm2  1         -
   design outline, chain, 55%                230.40 um   10.06 mm2  196       beside partition 2
   design outline, chain, 60%                211.20 um   9.97 mm2   13,436    channels
   wide outline, chain, 55%                  277.92 um   9.73 mm2   3         -
   wide outline, chain, 60%                  254.88 um   9.63 mm2   0         -
   wide outline, chain, 65%                  235.20 um   9.54 mm2   250       channel 2
   ========================================  ==========  =========  ========  ==========================

Every row but the first two has the four-cut stacks. At 45%, 48% and, on the
wide outline, 58% the overflow was 3, 3 and 5 tracks, a level at which the
50% layout above routed with no violation. On the design's outline the line
beside partition 2 overflows from 55%. At 60% the repair buffers, about 7%
of the synthesized area, take the strip past the placement density of 0.60,
and the placer moves cells across the column, whose channels then overflow.
The wide outline makes the strip 737 um shorter for the same area, so at 60%
it is as wide as the design's strip at 50%, with about as many nets at each
line. At 65% its channels overflow as the design outline's did at 60%, so
60% was routed.

After global routing the flow's repair steps reroute in three passes and
leave single-track excesses, 23 tracks on 23 gcell edges on the routed
layout. The detailed router ends with no violation.

The design's outline at 50% was also routed and passed the same sign-off
groups (setup +0.307 ns, hold +0.057 ns, 3.46 m of wire). It is the layout
of this attempt that leaves the partition as it is.

5. Hold margin
==============

The first route at 60% on the wide outline missed hold at the fast corner by
0.082 ns, from scan_in[3] into u_channel_1/scan_in[1] in functional mode.
The partitions' twelve clock pins were 0.16 ns apart after routing, and the
closing ECO put buffers ahead of nine of them. With the buffer ahead of
u_channel_1/clk_div2 the worst functional hold at the fast corner went from
+0.098 ns to -0.080 ns, on that path. The ECO dropped its hold round, which
left a larger worst excess (0.100 ns against 0.080 ns).

HOLD_SLACK_MARGIN is now 0.15 ns (0.1 before), so the repair leaves the pad
inputs into the partitions room for those buffers. A margin of 0.2 ns left
setup at -0.100 ns before the ECO, whose first round was then dropped.

6. Floorplan and timing
=======================

The table compares the attempt with the design's routed chip of the record
"Chip: fourth route and release run" and with the wide outline at 40%.

.. table:: Outlines

   ====================================  ====================  ====================  ====================
   figure                                design                wide outline, 40%     this attempt
   ====================================  ====================  ====================  ====================
   partition outline                     1016.16 x 1018.86 um  1236.48 x 835.38 um   1236.48 x 835.38 um
   die                                   2091.84 x 5012.28 um  2381.28 x 4275.18 um  2252.16 x 4275.18 um
   die area                              10.49 mm2             10.18 mm2             9.63 mm2
   core                                  1391.04 x 4309.20 um  1680.48 x 3572.10 um  1551.36 x 3572.10 um
   east strip (top logic)                315 um                380.16 um             254.88 um
   top utilization                       40%                   40%                   60%
   global routing overflow               1,895 tracks          9 tracks              0
   router violations                     0                     0                     0
   signal wire                           3.40 m                -                     3.89 m
   ====================================  ====================  ====================  ====================

Worst slack of the routed chip in sign-off's slack group is given below
(ns).

.. table:: Chip slack

   ======  =========  ===========  ============
   mode    corner     setup        hold
   ======  =========  ===========  ============
   func    slow       +0.341       +0.398
   func    typical    +2.082       +0.230
   func    fast       +2.742       +0.072
   shift   slow       +4.336       +0.388
   shift   typical    +4.235       +0.230
   shift   fast       +4.168       +0.089
   ======  =========  ===========  ============

The design's chip has +0.401 ns of setup and +0.069 ns of hold. The worst
setup path runs from the generator's reset register to u_channel_0's
rst_core_n. The rebuilt partition passes its groups with +0.983 ns of setup
(slow) and +0.060 ns of hold (fast), as on the wide outline at 40%. The
adc_clk port registers are 0.676 ns apart at the slow corner, against
sign-off's 0.75 ns.

7. Checks run and not run
=========================

Run, all passed: sign-off's bench group (16 of 16), the four-state RTL run
on the changed RTL, and sign-off's routing, slack, electrical and clocks
groups on the chip, with the antenna group as well on the partition. The
bench failed in every test on a version of the chain that ORed the
readbacks without their cfg_rvalid, so it reads through the chain.

Not run: the full sign-off at either level, the IR drop on the narrower via
stacks, DRC, LVS, equivalence, scan simulation, flat timing, the floorplan,
channel and placement checks, metal fill and the GDS. The project's clock
tree check was not run. The closing ECO left the twelve partition clock pins
0.079, 0.105 and 0.126 ns apart at the slow, typical and fast corners,
against its limit of 0.1 ns. The longer reads were not entered in the host
link load of the design specification (section 10.4), where they add at most
three cycles to a read.

8. Merge with the clock trunks
==============================

The design's clocks were rebuilt meanwhile with matched trunks to the
partition pins (record "Chip: clock insertion with hand-built trunks"). The
attempt's changes were applied on top of them and built again. The table
lists the layouts, measured at global routing and, where routed, by the
closing ECO and the project's clock tree check. Sign-off's slack group was
run on the first layout alone and passed (+0.187 ns setup, +0.097 ns hold).
HOLD_SLACK_MARGIN was 0.1 ns in these builds.

.. table:: The attempt with the clock trunks

   ====================================  =========  ==========  ==========================================
   layout                                die        overflow    result
   ====================================  =========  ==========  ==========================================
   wide outline, 60%                     9.63 mm2   -           routed; generator placed in the west strip,
                                                                partition pins 2.50 ns (slow), top
                                                                registers 3.70 to 4.09 ns, domain skew
                                                                0.61 to 0.64 ns (miss)
   wide outline, 60%, with region        9.63 mm2   6,165       not routed; host link and readback nets
                                                                across the channel below u_channel_0
   wide outline, 55%, with region        9.73 mm2   1           routed; pins within 0.059 ns, top
                                                                registers 2.88 to 3.07 ns, partition
                                                                trees 1.77 to 1.93 ns, domain skew 0.82
                                                                to 0.92 ns (miss); 15 pins over their
                                                                capacitance limit after the ECO
   design outline, 50%, with region      10.18 mm2  2,644       not routed; channel mouths on the west
   design outline, 50%                   10.18 mm2  1           routed; clk_core pins 0.05 to 0.10 ns
                                                                after the other two, twelve pins 0.124 ns
                                                                apart (slow), functional hold -0.069 ns
                                                                (fast) after the ECO
   ====================================  =========  ==========  ==========================================

The region held the 44 cells of u_clock_gen in the east strip's
south end, beside the ref_clk pad (an inclusive placement region, not kept).
Without it, the placer put the generator in the west strip on the wide
outline at 60%, 1.3 mm from both the pad and the trunks.

The cause that decides the attempt is the wide partition's clock tree. Its
three clock pins sit at mid-height on the east edge, and its trees reach
registers 1,236 um to the west, so they take 1.77 to 1.93 ns at the slow
corner against 1.17 to 1.33 ns on the square outline. The partition pins
arrive at 1.97 ns, so the partition registers end at 3.73 to 3.90 ns. Top
registers within 0.6 ns of them would start at 3.30 ns, and the top's limit
of 3.5 ns leaves a window of 0.2 ns for trees that spread over 0.19 ns. A
shorter partition tree needs the partition's clock pins and trees laid out
again, which this attempt did not do.

On the design's outline at 50% the layout routed, but the clk_core trunk
came out 0.05 to 0.10 ns later than the other two after routing, which the
estimate before routing did not see, and the closing ECO mended neither the
pin spread nor the hold path. Neither merged layout was run through the full
sign-off.
