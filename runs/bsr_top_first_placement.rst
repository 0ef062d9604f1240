.. ---------------------------------------------------------------------------
.. bsr_top_first_placement.rst : first floorplan and placement of the chip
.. ---------------------------------------------------------------------------

=========================================
Chip: first floorplan and placement
=========================================

1. Result
=========

The chip was synthesized from the full RTL with the four partitions linked as
hardened cells, whose abstract and timing views were written from the first placed
partition (runs/antenna_channel_first_placement.rst), one corner a session. The pad
ring, the partition column, the strip regions and the grid were built by the
chip's own floorplan scripts, and the design was placed through detailed
placement and timed at the slow corner with ideal clocks. The layout is shown
below (u_channel_0 at the north, ADC pads on the west edge, host pads in the
south of the east edge).

.. image:: bsr_top_place.png
   :width: 300

The outline follows from the partition abstract, the top's cell area and the
pads. The column of four partitions sets the core height, and the strips
hold the top's cells at 55% before repair.

.. table:: Outline

   ====================================  ==================================
   figure                                value
   ====================================  ==================================
   partition                             1002.24 x 1003.74 um
   core height                           4 x 1003.74 + 3 x 50 + 2 x 40 um,
                                         4248.72 um on the row grid
   core width                            60.00 (west strip) + 1002.24
                                         + 150.72 (east strip) = 1212.96 um
   core                                  5.154 mm2
   pad ring inset                        351.54 um (y), 350.40 um (x)
   die                                   1913.76 x 4951.80 um, 9.477 mm2
   aspect ratio                          2.59
   channels between partitions           47.9 to 48.0 um
   ====================================  ==================================

The die misses the specification's 7 mm2 by 2.48 mm2 (35%). The four
partitions alone take 4.03 mm2, so even with strips of zero width the die
with this ring would be 7.9 mm2. The figure stands as a pending miss.

The pads are placed by edge as follows. Every supply pad has a 10 um filler
on each side where it would otherwise abut another pad.

.. table:: Pads per edge

   =====  ======  =====  =====  =====  =====  ===========  ====================
   edge   signal  VDD    VSS    IOVDD  IOVSS  pads um      row length um
   =====  ======  =====  =====  =====  =====  ===========  ====================
   west   37      2      2      1      1      3540         4311
   east   22      2      2      1      1      2340         4311
   south  6       1      1      1      1      850          1273
   north  10      1      1      1      1      1160         1273
   =====  ======  =====  =====  =====  =====  ===========  ====================

2. Timing at placement
======================

The slow corner was timed on the placed database with placement parasitics
and ideal clocks. The worst path of each group is listed below.

.. table:: Worst setup slack by group, slow corner

   ==================  ==========  ==================================================
   group               slack ns    endpoint
   ==================  ==========  ==================================================
   path delay          -3.163      u_channel_0/rst_div4_n, from core_rst_n
   asynchronous        -2.307      recovery at u_combiner.u_slot_control, from
                                   core_rst_n
   clk_div2            -0.266      u_combiner.u_record_build.rec_mag[12]
   clk_core            +2.251      u_channel_3/rst_core_n
   tx_clk              +4.289      host_tx_valid (ideal tx_clk, pad delay not yet
                                   on the capture edge)
   adc_clk             +4.808      u_adc_lane_2.fall_byte[0]
   clk_div4            +6.206      u_host_link.u_tx.first_shift[54]
   host_clk            +20.265     u_host_link.u_rx.rx_valid
   ==================  ==========  ==================================================

Setup WNS is -3.163 ns and TNS -1243.5 ns, and hold is +0.228 ns before the
tree. Nearly all of the negative slack comes from one structure. Synthesis
builds each reset bypass (``test_mode ? pad : synchronized``) from gates with a
consensus term, the NAND of the pad and the synchronized reset. Holding
``test_mode`` low does not block that term, so the core_rst_n pad stays
connected to every reset pin in functional mode and its 7.8 ns bound runs
across the die:

::

   0.287  ^ u_pad_core_rst_n.u_cell/p2c (sg13g2_IOPadIn)
   2.719  v _1289_/Y (sg13g2_nand2b_1)      pad and u_clock_gen.rst_div4_q
   2.933  ^ _1291_/Y (sg13g2_nand3_1)
   8.358    u_channel_0/rst_div4_n           required 5.196, slack -3.163

The fix is in the RTL: the bypass should be a kit multiplexer behind a
wrapper, as the clock bypass is, so that the case analysis removes the pad
path. The SDC stays as it is. The clk_div2 miss in the record builder's
magnitude path is the only register-to-register miss.

3. Early sign-off
=================

``signoff run --early`` on the placed DEF passed lock, sdc and constrained,
and failed one item of exceptions::

   PASS  constrained  19 of 19 items passed
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 10 exceptions match no path in any mode:
         set_false_path at sdc/bsr_top_func.sdc:145
   PASS  sdc          24 of 24 items passed

The false path to ``scan_out`` matches a path only once the scan chains are
stitched, since the RTL ties the scan outputs low.

.. table:: Before and after, early sign-off

   ==============================================  ===========  ==========
   item                                            first run    last run
   ==============================================  ===========  ==========
   lock (port budgets moved by ``against``)        fail         pass
   sdc: period of the internal clk_tx              fail         pass
   sdc: shift-mode budgets of functional ports     fail         pass
   constrained: tx_clk in shift mode               fail         pass
   constrained: scan_in input delay in func        fail         pass
   exceptions: false path to scan_out              fail         fail
   ==============================================  ===========  ==========

4. Faults found and not checked
===============================

The RTL's ``pad_in`` has no keep on its cell, so synthesis removed the pads
of ``scan_in[9:8]``, which nothing reads before the top's chains are
stitched, and the pad ring stopped. This run used a copy of ``pad_in`` with
``(* keep *)`` on the cell, which the RTL needs too.

The macro placer bars the strips beside the outer partitions when it is
given a halo (``GPL-0303`` on the first ADC lane region), so it gets none and
the partitions' own halos are cut from the rows. Regions must not overlap,
so the ADC FIFO has no region and the combiner's region is split around the
clock generator.

Not run: clock tree, routing, the grid and IR drop analysis, scan stitching
at the top, the fast and typical corners, DRC of the pad ring and the seal
ring. The partition views come from a placed partition before its tree, so
their clock-to-output figures are estimates.
