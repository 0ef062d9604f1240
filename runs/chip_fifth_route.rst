.. ---------------------------------------------------------------------------
.. chip_fifth_route.rst : release run with the clock trunks
.. ---------------------------------------------------------------------------

=====================================================
Chip: fifth route and release run
=====================================================

1. Result
=========

Both levels were built by one ``make signoff`` from a clean checkout of
commit ``0290413``: sources to GDS through the closing ECO, the metal fill
of both levels, the hand-off views, the full sign-off run of each level and
every project check. The run took 86 minutes. The partition signs off
(SIGNOFF PASS, 29 checks). The chip's run ends SIGNOFF OPEN with 29 checks
passed, DRC and LVS among them, and only the die area goal open. Every
project check passed, and make signoff exited with 0.

.. image:: bsr_top_fifth_route.png
   :width: 200

The chip differs from the fourth chip (runs/chip_fourth_route.rst) in its
clock trees, built with matched trunks to the partition pins
(runs/chip_clock_trunks.rst), and the four-state bench now compares
scan_out after a flush of the chains. The RTL, the floorplan and the
partition are unchanged.

.. table:: Routed chip

   ========================================== ==================================
   figure                                     value
   ========================================== ==================================
   die                                        2091.84 x 5012.28 um (10.49 mm2)
   global routing overflow                    1,447 tracks in the final report;
                                              after repair 1,296 tracks on 1,295
                                              gcell edges, none short of tracks
   router violations                          0
   signal wire                                3,389,140 um on Metal2 to Metal5
   cells in the final netlist                 38,650 standard cells (fill, pads and macros
                                              aside), 692,003 um2
   ========================================== ==================================

2. Closing ECO
==============

The ECO (``make eco-bsr_top``) measured every mode and corner and found no
violation, so the routed database passed unchanged. The twelve partition
clock pins were 0.056, 0.036 and 0.042 ns apart at the slow, typical and
fast corners.

3. Timing
=========

Worst slack in sign-off's slack group (ns), with the worst paths:

.. table:: Chip slack per mode and corner

   ======  =========  ========  ========  ==========================================================
   mode    corner     setup     hold      worst path (setup, then hold)
   ======  =========  ========  ========  ==========================================================
   func    slow       +0.509    +0.319    scan_in[6] to u_channel_3/scan_in[0]; u_clock_gen.count[1]
                                          to u_clock_gen.div4_q
   func    typical    +2.011    +0.185    as at the slow corner
   func    fast       +2.883    +0.105    scan_lockup_8_2 to slot_i[56]; u_clock_gen.count[1] to
                                          u_clock_gen.div4_q
   shift   slow       +1.875    +0.116    adc_data[0] to u_adc_lane_0.fall_byte[0];
                                          u_host_link.u_inbound.read_gray[3] to its synchronizer
   shift   typical    +2.649    +0.134    as at the slow corner
   shift   fast       +3.061    +0.105    adc_data[0] to u_adc_lane_0.fall_byte[0];
                                          u_clock_gen.count[1] to u_clock_gen.div4_q
   ======  =========  ========  ========  ==========================================================

Flat timing of both levels (``make flat-timing-bsr_top``) meets setup by
+0.491 ns and hold by +0.033 ns, in both modes at the fast corner. The
clock tree check is met at every corner (runs/chip_clock_trunks.rst
section 3).

4. Sign-off
===========

The make signoff run's summary lines:

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2096 s          (chip)
   PASS  lvs          24 of 24 items passed, 2437 s        (chip)
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0485e+07 (at most 7e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bsr_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The project's checks all passed: channels, reset assertion, signal layers,
scan shift of the partition's 2 chains (3,291 flops) and the chip's 10
chains (19,291 flops), four-state runs of the chip RTL, the partition
netlist and the chip netlist, with its fault run, the replay bench, the
clock tree check and flat timing at every corner, and the equivalence
proofs of both levels (795 and 694 compare points).

.. table:: Chip sign-off figures

   ==============================  ==========================
   figure                          value
   ==============================  ==========================
   setup, func slow / shift slow   +0.509 / +1.875 ns
   hold, fast (both modes)         +0.105 ns
   power, workload                 121.8 (each partition 23.0) mW
   static IR drop                  0.42% (5.0 mV, VDD), 0.37% (VSS)
   ==============================  ==========================

The release runs (``signoff run --release``) followed on the same
layouts of the clean checkout:

.. code-block:: text

   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1998 s          (chip)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2475 s        (chip)
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.0485e+07 (at most 7e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bsr_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The release bars allow nothing open, so the die area goal, open in the
ordinary run, fails the chip's release.

5. Before and after
===================

.. table:: Fourth and fifth chip

   ==========================================  ====================  ====================
   figure                                      fourth chip           fifth chip
   ==========================================  ====================  ====================
   sign-off setup, func slow                   +0.401 ns             +0.509 ns
   sign-off hold, fast                         +0.069 ns             +0.105 ns
   top register insertion, slow                3.92 ns               3.04 ns
   adc_clk skew, slow                          -0.670 ns             0.317 ns
   twelve pins, slow / fast                    0.093 / 0.117 ns      0.056 / 0.042 ns
   flat hold, fast, func / shift               +0.010 / +0.004 ns    +0.033 / +0.033 ns
   project checks failed                       2                     0
   ==========================================  ====================  ====================

6. Not run and open
===================

Open in signoff/pending: the die area (10.49 mm2 against 7 mm2), with three
routed attempts (runs/chip_reshape.rst, runs/chip_ring_inset.rst and
runs/chip_dataflow.rst, the best at 9.63 mm2, none taken).

Not run: a simultaneous switching analysis of the output pads, the
package's bond rules, dynamic IR drop, and a capture-mode constraint set.
The partition's shift-mode constraints carry no allowance for the skew
among its clock pins. Flat timing, which sees the pins as built (0.042 ns
apart at the fast corner), reads +0.033 ns of shift hold.
