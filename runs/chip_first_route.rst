.. ---------------------------------------------------------------------------
.. chip_first_route.rst : first clock trees, route and GDS of the chip
.. ---------------------------------------------------------------------------

==========================================
Chip: first clock trees, route and GDS
==========================================

1. Result
=========

The chip was carried from the new top RTL (commit ``acfd423``) through
synthesis, scan insertion, placement, clock trees, global and detailed routing
and the final stage to a GDS with the routed partitions, seal ring and metal
fill merged. The partitions are read from views written from the routed
partition. Functional timing passes at all three corners, and the router
ends with no violation. Hold is met in both modes. Sign-off's routing, slack
and clocks checks still fail, on three items of the pad ring and the shift
mode, listed in section 6. The routed chip is shown below.

.. image:: bsr_top_route.png
   :width: 200

The main figures of the routed chip are listed below.

========================================== ==================================
figure                                     value
========================================== ==================================
die                                        2092.32 x 5012.28 um (10.49 mm2)
core                                       1391.52 x 4309.20 um
east strip, west strip                     315.36 um, 60.00 um
synthesized cells (partitions as cells)    32,599
top registers, scan flops                  6,183, 6,127
top scan chains                            3,064 and 3,063 flops
lockup latches                             4
antenna diodes at the partition edges      960
global routing overflow                    106 tracks, no gcell edge short
router violations                          0 (1,077 after the first pass)
signal wire                                3,374,788 um on Metal2 to Metal5
vias                                       363,534
========================================== ==================================

2. Scan
=======

The top's flops are replaced by scan flops after the floorplan. The 48
synchronizer stages stay plain, and so do the generator's six flops on the
raw ref_clk, whose outputs are the divided clocks ahead of the clock muxes.
After global placement the flops are ordered by clock and by location in
bands 30 um high, and cut into two chains: scan_in[8] starts at the
falling-edge ADC capture flops and runs through adc_clk, clk_div4 and
clk_core into clk_div2, and scan_in[9] runs from clk_div2 into host_clk. A
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) stands at each of
the four clock changes. The ADC and host flops neighbour only the divided
clock with which they share a crossing. The partition chains, which enter on
scan_in[7:0] in the RTL, now drive scan_out[7:0], and every scan pin has a
buffer beside its pad. ``scan_en`` reaches the scan flops through the buffer
tree of placement repair.

In the functional SDC scan_in[8] counts its nominal budget from adc_clk, and
every scan_out pin is bounded to one period of the clock that ends its
chain, since sign-off asks for an output delay on every output.

3. Clock trees
==============

Every clock root gets a tree of its own: the three clock pads' nets and the
outputs of the six clock muxes. Given the ref_clk pad alone, the tree builder
took all 6,169 registers behind the muxes as sinks of one tree, 63 levels
deep, with 2.9 to 6.9 ns of latency. The leaves hold at most 8 sinks within
150 um, and a buffer every 600 um gave 1.3 ns less insertion than one every
150 um. After the tree, the mux outputs of clk_core and clk_div2 are delayed
until the three clocks reach the partition pins together, and each of the
twelve partition clock pins gets its own buffer and, where early, delay
cells. The trunks are the tree builder's own, not the plan's three matched
trunks.

Sign-off's mean arrival at the top's port registers, from the ref_clk,
adc_clk and host_clk pads, with extracted parasitics, is given below.

========== ========= ========= =========
clock      slow ns   typ ns    fast ns
========== ========= ========= =========
clk_core   2.775     1.771     1.201
clk_div2   3.825     2.446     1.662
clk_div4   3.685     2.379     1.648
adc_clk    2.072     1.338     0.917
host_clk   1.022     0.655     0.441
========== ========= ========= =========

The flow's own figures after the tree (slow corner, placement parasitics,
``build/bsr_top/cts/clocks_slow.rpt``) are given below.

================================== ========== ==========
figure                             value ns   target ns
================================== ========== ==========
clk_div2 registers, mean           3.804      3.5
clk_div2 registers, spread         0.112      0.6
clk_div4 registers, mean           3.788      3.5
clk_div4 registers, spread         0.040      0.6
clk_core registers, mean           3.872      3.5
partition clock pins               2.72-2.80  equal within 0.1
partition registers (pins + 1.2)   3.9-4.0    5.9
================================== ========== ==========

The top's insertion misses the 3.5 ns limit by about 0.3 ns. About 1.25 ns
of it is spent from the ref_clk pad on the south edge to the generator at
mid-height, 2.3 mm away. The partition registers meet their 5.9 ns limit with
1.9 ns to spare. Sign-off's largest clock slew is 57 ps.

4. Routing
==========

Global routing ran on Metal2 to Metal5 with tracks on the cells' grid and
capacity adjustments of 0.30 on Metal2, 0.20 on Metal3 and 0.10 above. The
partition's 0.65 and 0.50 left the strips too few tracks. It ended with 110
tracks of overflow and no gcell edge short of tracks (usage 22% Metal2, 11%
Metal3, 25% Metal4, 8% Metal5), setup slack +1.05 ns and 456 hold buffers.
Diodes (``sg13g2_antennanp``) stand beside all 960 partition pins that carry
inputs or feed top gates, and ``check_antennas`` then found none. The router's
violations fell from 1,077 to none in five passes. Fill cells without decap
cells, the seal ring and Metal1 to TopMetal2 fill (``filler.py`` without Activ
and poly fill) are in the GDS. The stages took 22 s (tree), 21 s (global
route), 13 s (detailed route), 93 s (final stage) and 14 minutes (metal fill).

5. Faults found and fixed
=========================

**Unit regions.** The first global routes overflowed by about 300,000 tracks,
79% of it in gcells over the partitions. The units' placement regions covered
the east strip from the south edge to above the combiner, and the placer kept
every cell of no unit out of them, although they were declared inclusive::

    u_combiner INCLUSIVE members 23604 inside 23604 foreign 0

So the partitions' interface registers, the configuration bus's repair
buffers and the tree's leaf buffers stood in the channels, and their nets ran
from channel to channel across the partitions. Placement blockages over the
channels did not help, since the global placer ignores them and the tree
builder then spread its cells over a millimetre. The regions are now dropped,
and the channel rows are taken out for placement and restored for the tree.

The table compares two builds of the same floorplan, with and without the
regions, at the same routing settings.

========================================== ============== ==============
figure                                     with regions   without
========================================== ============== ==============
global routing overflow, first routes      160,543        11,865
die above 100% of routing capacity         16.5%          0.6%
global routing overflow, final             not converged  106
clk_div2 register spread after the tree    1.69 ns        0.11 ns
partition pin spread after the tree        0.91 ns        0.08 ns
setup slack after the tree (slow)          +0.12 ns       +1.07 ns
========================================== ============== ==============

**Shift-mode hold.** The first routed layout missed hold by 2.00 ns at the
slow corner in the shift mode, at 81 endpoints such as the inbound FIFO's
Gray write pointer into its first synchronizer stages. In shift mode every
clock is scan_clk, and the host tree arrives about 2.7 ns before the
clk_div2 tree, while the flow repaired hold in the functional mode alone,
where these crossings carry no hold check. After the functional repair the
tree hook now loads the shift SDC as a second mode with both corners and
repairs hold there as well, which added 266 hold buffers::

    before  fail hold/shift/slow_1p08V_125C: -2.0035 ns ... 81 of 12648 endpoints miss
    after   hold_slack_shift_slow_1p08V_125C_ns 0.327, fast 0.108

**East strip.** The outline spread the top's area over the strips and
channels, which left the east strip 153.6 um wide and 90% full. It is now
sized from the east cells' own area at the planned utilization, now 0.40.

6. Sign-off
===========

``signoff run signoff/bsr_top.toml --only routing,antenna,slack,electrical,clocks``
gave::

    PASS  antenna      1 of 1 items passed
    FAIL  routing      5 of 6 items passed
            fail top_layer: 75 nets above Metal5: adc_clk on TopMetal2 at 105.000 2508.000 um, ...
    FAIL  slack        41 of 42 items passed
            fail output_setup/shift/slow_1p08V_125C: -2.2278 ns (at least 0), ref_clk to tx_clk
    PASS  electrical   19 of 19 items passed
    FAIL  clocks       17 of 19 items passed
            fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.0229 ns (at most 1.2), 6 of 81 port registers over
            fail port_skew/shift/typ_1p20V_25C/scan_clk: 1.2902 ns (at most 1.2)
    figures: wire_length_um=3.3748e+06 period_ns=7.8125 setup_slack_ns=-2.2278 hold_slack_ns=0.10784

The slack of each mode and corner is listed below.

====== ================= ============ ===========
mode   corner            setup ns     hold ns
====== ================= ============ ===========
func   slow_1p08V_125C   +0.530       +0.327
func   typ_1p20V_25C     +1.955       +0.190
func   fast_1p32V_m40C   +2.780       +0.108
shift  slow_1p08V_125C   -2.228       +0.327
shift  typ_1p20V_25C     +0.244       +0.190
shift  fast_1p32V_m40C   +1.434       +0.108
====== ================= ============ ===========

Three items stay open. In shift mode the forwarded tx_clk, timed from the
ref_clk pad through the tx_clk mux and its pad into 10 pF, misses the 16 ns
output budget by 2.23 ns at the slow corner. The host receive registers,
whose tree arrives about 2 ns before the mean of the port registers in shift
mode, miss the port skew limit. The routing item counts the pad nets, which
reach the bond pads on TopMetal2, against the specification's top signal
layer of Metal5.

Sign-off could not read the layout at first, since the configuration named
no view of the pad cells. The run above listed their LEF and GDS under
``[[macro]]`` by wildcard names, which the early check then failed on, since
it made a stub library of those names. The entries now also name the pad
cells' timing views, and the kit's placeholder view for the corner and
filler cells. With them the same layout gave the result below: the slack
check passes in both modes at every corner, and the electrical check now
holds the output pads' core inputs to their 0.2 ns slew limit, which four
drivers miss. The routing and clocks checks were not run again.

::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst g_pad_host_tx_data[3].u_pad.u_cell/c2p 0.3204 ns (at most 0.2)
    figures: period_ns=7.8125 setup_slack_ns=0.65532 hold_slack_ns=0.10784

The slack of each mode and corner in that run is listed below.

====== ================= ============ ===========
mode   corner            setup ns     hold ns
====== ================= ============ ===========
func   slow_1p08V_125C   +1.058       +0.327
func   typ_1p20V_25C     +2.271       +0.190
func   fast_1p32V_m40C   +2.933       +0.108
shift  slow_1p08V_125C   +0.655       +0.327
shift  typ_1p20V_25C     +0.993       +0.190
shift  fast_1p32V_m40C   +1.204       +0.108
====== ================= ============ ===========

Why the pad cells' views as macros move the slow setup slack by 0.5 ns and
clear the tx_clk miss has not been found. The flow does not know the 0.2 ns
limit on the pads' c2p pins and must be given it before the next route.

7. Not checked
==============

The drc and lvs checks, the full sign-off and flat timing across both levels
were not run. The seal ring of the GDS above was drawn with the die's sides
swapped; the final stage now swaps them back and its GDS was rebuilt. The SPEF files of each corner come from the kit's minimum,
nominal and maximum extraction rules; the maximum rules give a worst slow
setup slack of -18.1 ns where sign-off's own extraction gives +0.43 ns, so
those files are not yet to be trusted. Activ and poly fill are missing, so
the density rules are expected to fail. No scan shift simulation has been run
through the top's chains, and no equivalence proof covers the routed netlist.

8. Reproduction
===============

The run is rebuilt from the project's root by the commands below.

.. code-block:: sh

   make THREADS=8 place-bsr_top check-placed-bsr_top early-bsr_top
   make THREADS=8 cts-bsr_top grt-bsr_top route-bsr_top final-bsr_top
   signoff run signoff/bsr_top.toml --only routing,antenna,slack,electrical,clocks --out build/signoff_top_routed
