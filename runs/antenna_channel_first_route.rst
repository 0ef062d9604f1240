.. ---------------------------------------------------------------------------
.. antenna_channel_first_route.rst : first clock tree, routing and GDS of the partition
.. ---------------------------------------------------------------------------

=================================================
Antenna channel: first clock tree, route and GDS
=================================================

1. Result
=========

The partition was carried from placement through scan stitching, the clock
tree, global and detailed routing and the final stage to a GDS, with its LEF,
netlist, SPEF and one Liberty view for each corner. Global routing ended with
no overflow, the router with no violation, and sign-off's slack, electrical
and clocks checks passed at all three corners in both modes. The routed
layout is shown below.

.. image:: antenna_channel_route.png
   :width: 440

The main figures of the routed partition are listed below.

========================================== ================================
figure                                     value
========================================== ================================
cells, fill and SRAMs aside                24,882
standard cell area, fill aside             414,823 um2
utilization, SRAMs included                66%
scan chains                                1,646 and 1,645 flops
lockup latches                             2
global routing overflow                    0
router violations                          0
antenna diodes                             1
signal wire                                1,050,442 um on Metal2 to Metal5
vias                                       190,310
========================================== ================================

2. Scan chains
==============

The chains are stitched by ``scan_stitch.tcl`` after global placement. Each
scan flop is given the clock pin that feeds it, traced back through the clock
gates. The flops of each clock are ordered in bands 30 um high, alternating
in direction, and the three clocks follow one another (clk_core, clk_div2,
clk_div4). The list is then cut in two, so chain 0 passes from clk_core to
clk_div2 and chain 1 from clk_div2 to clk_div4. A lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high) on the launching clock stands at
each change. The synchronizer stages are not scan flops, so no chain reaches
them. The tie cells of the RTL on ``scan_out`` are replaced by the chain ends,
and every scan pin has a buffer. ``scan_en`` reaches the 3,291 scan flops
through the buffer tree that placement repair builds.

3. Clock trees
==============

Each clock enters at the east edge and gets its own tree, with clusters of 8
sinks at most, 200 um between buffers and a skew limit of 0.08 ns. The
clk_div2 tree sets the insertion, because 982 of its 1,603 registers lie
behind 26 clock gates. After the tree, buffers at the roots of clk_core
(two) and clk_div4 (five) bring the three trees to the same insertion.

The arrival at the register clock pins is given below, as the mean of early
and late arrival that the port budgets count from, from sign-off's own timing
runs (extracted parasitics, max RC at the slow corner, min RC at the fast).

========== ========= ========= =========
clock      slow ns   typ ns    fast ns
========== ========= ========= =========
clk_core   1.201     0.782     0.551
clk_div2   1.196     0.753     0.509
clk_div4   1.193     0.767     0.537
========== ========= ========= =========

The spread of arrivals within each tree, without derates and with nominal
extracted wires, is given below (``build/antenna_channel/final/clocks.rpt``).

========== ======= ============== ==============
clock      sinks   slow spread ns fast spread ns
========== ======= ============== ==============
clk_core   1,542   0.062          0.026
clk_div2   1,603   0.116          0.055
clk_div4   149     0.018          0.007
========== ======= ============== ==============

The three trees are equal within 8 ps at the slow corner and 42 ps at the
fast corner, against 0.1 ns in the plan. Sign-off reads a largest skew of
0.115 ns, a port skew of 0.070 ns and a largest clock slew of 52 ps. The
insertion of 1.20 ns misses the plan's 1.0 ns for the partition's own tree
(see section 6).

4. Timing
=========

Setup and hold slack from sign-off, with extracted parasitics and 5% derates,
are given below for each mode and corner. TNS is zero everywhere.

====== ================= ============ ===========
mode   corner            setup ns     hold ns
====== ================= ============ ===========
func   slow_1p08V_125C   +1.028       +0.305
func   typ_1p20V_25C     +2.203       +0.166
func   fast_1p32V_m40C   +2.488       +0.081
shift  slow_1p08V_125C   +14.568      +0.310
shift  typ_1p20V_25C     +15.063      +0.167
shift  fast_1p32V_m40C   +15.340      +0.075
====== ================= ============ ===========

The worst path of each clock is listed below.

========== ======================================== ============================================ ========= ========
clock      start                                    end                                          check     slack ns
========== ======================================== ============================================ ========= ========
clk_core   ``g_lane[0].u_mix_lane.ring[0][55]``     ``g_lane[0].u_mix_lane.stage2_sine[10]``     setup     +1.028
clk_div2   ``scan_lockup_0_0``                      ``slot_i[13]``                               setup     +2.527
clk_div4   ``u_config.iq_gain[1]``                  ``u_sample_cond.out_q[2]``                   setup     +5.733
clk_div4   ``smp_q[8]``                             ``sample_q[8]``                              hold      +0.081
clk_div2   ``u_cal_memory.pending_data[30]``        ``u_cal_memory.u_sram.u_macro``              hold      +0.099
scan_clk   ``smp_q[8]``                             ``sample_q[8]``                              hold      +0.075
========== ======================================== ============================================ ========= ========

The flow's own figures follow the same trend. Setup slack was +0.902 ns at
placement with ideal clocks, +1.188 ns after the tree and its repair, and
+1.28 ns at global routing. Hold repair added 152 buffers after the tree
and 23 more at global routing.

5. Routing
==========

Global routing ran on Metal2 to Metal5 with tracks on the cells' grid (0.48 um
across, 0.42 um along) and capacity adjustments of 0.65 on Metal2, 0.50 on
Metal3 and 0.15 above. Its overflow fell from 1,384 tracks after the first
routes to none after five extra rounds, with usage of 40% on Metal2, 34% on
Metal3, 25% on Metal4 and 16% on Metal5. The router's violations fell from
206 after its first pass to none after the fifth. Antenna repair after
routing found 10 nets, added one diode and rerouted, and ``check_antennas``
then found none. Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap
cells) were placed after routing. All stages from the clock tree to the GDS
took under a minute each.

6. Faults found and fixed
=========================

The first tree, built with the stock flags alone, spent skew on data paths.
clk_div2 arrived 0.58 ns earlier at its free registers than behind its clock
gates, and clk_core took 13 levels::

    [INFO CTS-0901]  Latency 1201.3 - 1256.2 ps, skew 54.9 ps, largest slew at a register 83.6 ps
    [INFO CTS-0901]  Latency 855.9 - 1438.4 ps, skew 582.5 ps, largest slew at a register 97.2 ps
    [INFO CTS-0901]  Latency 651.3 - 660.4 ps, skew 9.1 ps, largest slew at a register 61.6 ps

A skew limit of 0.08 ns on the tree builder, clusters up to 150 um across and
200 um between buffers gave the figures below, and the roots of the two faster
trees were then delayed to match clk_div2.

========== ========================= ========================= ======================
clock      first tree ns (skew)      limited tree ns (skew)    balanced, mean ns
========== ========================= ========================= ======================
clk_core   1.201 to 1.256 (0.055)    0.914 to 0.959 (0.045)    1.186
clk_div2   0.856 to 1.438 (0.582)    1.136 to 1.228 (0.093)    1.193
clk_div4   0.651 to 0.660 (0.009)    0.636 to 0.641 (0.005)    1.169
========== ========================= ========================= ======================

The insertion stays above the plan's 1.0 ns. The gated branches of clk_div2
need about 0.6 ns from the pin to the far clock gates, 0.2 ns through a gate
and two levels behind it. Twelve settings of buffer distance (120 and 200 um),
cluster span (100 to 250 um) and skew limit (0.08 and 0.15 ns) all left the
gated branches at 1.13 to 1.25 ns. The chip's budget of 5.9 ns from the
ref_clk pad is met by a wide margin, but the top's trunks must allow 0.2 ns
more than the plan's 3.3 ns.

Sign-off's electrical check then failed on the first routed layout::

    FAIL  electrical   18 of 19 items passed, 84 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Timing repair after the tree had removed the buffer that stitching put at
``scan_in[0]``. The four scan pin buffers are now marked do-not-touch, and the
check passed on the next layout::

    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        42 of 42 items passed, 61 s
    PASS  clocks       16 of 16 items passed, 117 s
    figures: period_ns=7.8125 setup_slack_ns=1.0279 hold_slack_ns=0.075122

7. Checks
=========

The floorplan check follows both chains from ``scan_in`` to ``scan_out``
through the lockup latches and passes, as do the placement check and the early
sign-off run. Sign-off's slack, electrical and clocks checks pass.

A full sign-off run on the routed layout passed 25 checks, among them
routing, antenna, grid, ir, drc (20 minutes), lvs, equiv, gatesim and rtl,
and failed four::

    FAIL  structure    4 of 6 items passed, 21 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_1_1
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[42], ...
    FAIL  crossings    1 of 2 items passed, 75 s
            fail unlisted/func: 8711 crossings with no [[crossing]] entry: ...
    FAIL  mutants      0 of 2 items passed, 312 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=4.1482e+05 wire_length_um=1.0504e+06 power_mw=23.416 ...

The lockup latches are now listed under ``[[allow]]``, and the structure check
passes that item. The unread ``cfg_wdata`` bits, the crossings among the three
related clocks (no ``related_clocks`` entry), the surviving mutants of the
partition's RTL and the missing sign-off record row are not matters of the
layout and stay open.

Each Liberty view was written in a session with its own corner alone. The
clock-to-output of ``slot_valid`` at the smallest load reads 1.62 ns in the
slow view, 1.02 ns in the typical and 0.69 ns in the fast one. The routed
netlist, lockup latches included, is proved equal to the RTL with
``scan_en`` held low.

Not yet checked: no scan shift simulation has been run through the chains,
and the Liberty views have not been compared with flat timing at the top.

8. Reproduction
===============

The run is rebuilt from the project's root by the commands below.

.. code-block:: sh

   make THREADS=6 place-antenna_channel check-floorplan-antenna_channel check-placed-antenna_channel
   make THREADS=6 cts-antenna_channel grt-antenna_channel route-antenna_channel final-antenna_channel
   signoff run signoff/antenna_channel.toml --only slack,electrical,clocks --out build/signoff_ch_timing
