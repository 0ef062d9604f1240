.. ---------------------------------------------------------------------------
.. antenna_channel_first_placement.rst : first synthesis and placement of the partition
.. ---------------------------------------------------------------------------

==============================================
Antenna channel: first synthesis and placement
==============================================

1. Result
=========

The partition was synthesized from the full RTL at ``SLOTS = 8``, floorplanned
by its own scripts and placed through detailed placement at the slow corner.
Setup is met at placement with ideal clocks, and the placed layout passes the
floorplan check. The layout is shown below (calibration memory north, preamble
buffers south, configuration pins in the upper east edge and samples on the
west edge).

.. image:: antenna_channel_place.png
   :width: 440

The main figures of the run are listed below.

========================================== ================================
figure                                     value
========================================== ================================
cells after synthesis (SRAMs aside)        21,411
cell area after synthesis                  333,372 um2
cell area with scan flops, for the outline 380,966 um2
SRAM area                                  249,079 um2
core                                       992.64 x 994.14 um (0.987 mm2)
die                                        1002.24 x 1003.74 um
scan flops                                 3,272
cells after placement                      24,006
utilization after placement                65.9%
setup WNS, slow corner, placement          +0.947 ns
setup TNS                                  0.000 ns
hold, ideal clocks, before the tree        -0.453 ns
========================================== ================================

2. Cells per unit
=================

The synthesized netlist holds the cells below in each unit. The planned
figure for the partition is 22,000 cells.

========================= ======== ============ ======
unit                         cells     area_um2  SRAMs
========================= ======== ============ ======
``(partition top)``           2602      33433.1      0
``g_lane[0].u_decimator``     1685      30494.7      0
``g_lane[0].u_mix_lane``      4705      60237.6      0
``g_lane[1].u_decimator``     1718      30548.8      0
``g_lane[1].u_mix_lane``      4694      60389.1      0
``u_cal_memory``               351       6707.5      1
``u_config``                   309      12620.8      0
``u_preamble_buffer``         1000      16557.8      2
``u_sample_cond``             1629      21304.5      0
``u_tracker``                 2718      61078.1      0
total                        21411     333371.9      3
========================= ======== ============ ======

3. Worst paths
==============

The worst setup path of each clock at placement is given below (slow corner,
5% derates, ideal clocks, placement parasitics).

========== ================================== ============================================== =========
clock      start                              end                                            slack ns
========== ================================== ============================================== =========
clk_core   ``held_q[4]``                      ``g_lane[0].u_mix_lane.stage3_low_i[18]``      +0.947
clk_div2   ``u_tracker.z_slot[3]``            ``u_tracker.v_q[10]``                          +4.689
clk_div4   ``u_config.iq_phase[0]``           ``u_sample_cond.out_q[0]``                     +6.128
reset      ``rst_core_n``                     ``g_lane[1].u_mix_lane.out_index[1]``          +1.304
========== ================================== ============================================== =========

The clk_core path is the conditioning handoff into the mixer lane multiplier,
33 logic levels after three repair buffers on the ``held_q`` fanout. The worst
hold path runs from ``u_cal_memory.pending_data[20]`` into the calibration
memory at -0.453 ns. It is timed with ideal clocks and is left to the hold
repair after clock tree synthesis.

Synthesis alone estimated a worst slack of -1.164 ns on the tracker's
correction path (``u_tracker.v_q`` to ``slot_fcorr``), with ideal clocks and
wires by fan-out. After placement and repair that path closes with 4.7 ns to
spare.

4. Faults found and fixed
=========================

The first floorplan runs stopped in the grid step. ``pdngen`` reported rows
that no strap could reach::

    [WARNING PDN-0178] Remaining channel (4.8000, 351.3200) - (69.1200, 366.8800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run horizontally, so the rails were to be
joined to the TopMetal1 straps, and the via stacks from TopMetal1 to Metal1
were blocked wherever a Metal5 strap of the other net lay across them. The
Metal5 straps are now used over the SRAMs only, where they cross the Metal4
supply pins, and the rows in the macro halos are cut. The grid then built with
no warning.

The first placement of the full RTL reported no timed path at all::

    Warning: There are 3288 unclocked register/latch pins.
    worst slack max INF

The scan replacement script carried over only the pins of signal type
``SIGNAL`` and dropped every ``CLK`` pin, whose type is ``CLOCK``. It now
keeps all pins but the supplies, and the floorplan check counts the clocked
scan flops. The figures before and after the fix are given below (the run
before the fix read an earlier revision of the RTL with 3,288 flops).

=============================== ============ ============
figure                          before       after
=============================== ============ ============
clocked scan flops              0            3,272
setup WNS, placement            not timed    +0.947 ns
=============================== ============ ============

5. Checks
=========

The floorplan check passed all items on the placed DEF, and failed with 16
items on the generated bad layout in ``tests/cases/bad_floorplan``. The early
sign-off run on the placed DEF passed ``lock``, ``sdc``, ``constrained`` and
``exceptions`` in both modes, with 20,170 timed endpoints. The ``lock`` and
``design`` checks passed on the sources.

Not yet checked: the scan chains are not stitched, so the chain items of the
floorplan check and the scan paths in shift mode are open. No clock tree,
routing, IR drop, DRC or LVS has been run. The partition has no testbench of
its own and names the top's testbench, which was not run here. Hold repair in
the flow uses the functional SDC only.

6. Reproduction
===============

The run is rebuilt from the project's root by the commands below.

.. code-block:: sh

   make synth-antenna_channel place-antenna_channel picture-antenna_channel
   make check-floorplan-antenna_channel test-check-floorplan early-antenna_channel
