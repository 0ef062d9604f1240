.. ---------------------------------------------------------------------------
.. chip_second_placement.rst : both levels placed within the period
.. ---------------------------------------------------------------------------

======================================
Both levels: placement within 5%
======================================

1. Result
=========

Both levels were rebuilt from a clean checkout (``make check`` in a fresh
clone, commit ``4c149c5`` with the record build and CORDIC changes below)
through placement at the slow corner with ideal clocks, 5% derates and 0.25 ns
setup uncertainty. Every path group now has positive setup slack, against the
placement bar of -0.39 ns (5% of clk_core). The partition was placed with its
scan chains stitched. The chip after placement is shown below.

.. image:: bsr_top_second_place.png
   :width: 200

The table compares the worst setup slack of each path group with the first
placements (runs/antenna_channel_first_placement.rst and
runs/bsr_top_first_placement.rst).

.. table:: Worst setup slack at placement, slow corner (ns)

   ================  ============  ==========  ============
   level             path group    first       this run
   ================  ============  ==========  ============
   antenna_channel   clk_core      +0.947      +0.902
   antenna_channel   clk_div2      +4.689      +4.903
   antenna_channel   clk_div4      +6.128      +6.044
   antenna_channel   asynchronous  +1.304      +1.668
   bsr_top           clk_core      +2.25       +0.094
   bsr_top           clk_div2      -0.266      +0.452
   bsr_top           clk_div4      +6.21       +2.967
   bsr_top           path delay    -3.163      +2.445
   bsr_top           asynchronous  -2.307      +2.640
   bsr_top           tx_clk        +4.29       +4.372
   bsr_top           adc_clk       +4.81       +4.937
   bsr_top           host_clk      +20.3       +20.202
   ================  ============  ==========  ============

The partition's placed utilization is 64.2% (was 66.0%), and the early
sign-off run, the floorplan check and the placed-design check pass at both
levels.

2. Causes and fixes
===================

**Partition utilization.** The outline was sized at 64% of the synthesized
cell area, and placement then adds tie cells and repair buffers, which gave
66.0%, outside 64 +/- 2. The outline script now allows 4% of cell area for
them (``PLACEMENT_GROWTH``).

**Reset bypass.** The first chip placement missed by 3.16 ns from the
``core_rst_n`` pad to every reset pin. Synthesis had built the test-mode
bypass ``test_mode ? pad : synchronized`` from gates with a consensus term
that joins the pad and the synchronized reset, so holding ``test_mode`` low
did not remove the pad path. The bypass is now one kit multiplexer behind the
``reset_mux`` wrapper.

**Record path of the combiner.** The record build selected the finished
slot's 120 correlation bits, took their magnitudes and fed the CORDIC in one
clk_div2 cycle (-1.99 ns). The slot is now registered first and its
correlation one cycle later. In a clean build the load enable of those 120
flops was then buffered into a chain of weak cells (-2.54 ns), so the register
now loads on every cycle with no enable, which is safe because the selected
values hold still until the record is done. The antenna multiplexer, the
half-plane negation and two CORDIC iterations then shared one cycle
(-2.38 ns), so the CORDIC now takes its input into a register first. Records
leave four clk_div2 cycles later, which no requirement bounds.

**Combiner reset fan-out.** ``rst_div2_n`` reached about 2,700 combiner flops
through a chain of about 60 repair buffers (-0.11 ns recovery). The combiner
now takes the reset through one register of its own.

3. Worst paths
==============

The worst chip paths left are the scan inputs into the partitions, which the
partition's timing view times as setup arcs even in the functional mode, and
the core reset synchronizer into the clock generator's counters, each with
under 0.5 ns of slack. These lines are from the slow-corner report::

    Startpoint: u_reset_core.u_sync.u_stage1
    Endpoint: u_clock_gen.run$_DFF_PN0_
    Startpoint: scan_in[5] (input port clocked by clk_core)
    Endpoint: u_channel_2 (rising edge-triggered flip-flop clocked by clk_div2)

4. What was not checked
=======================

The slacks are placement estimates with ideal clocks. The chip's clock trees,
routing and hold at the fast corner are not built yet. Placement noise moved
the chip's clk_div2 slack from +1.44 to -2.54 ns between two builds of
nearly the same RTL, because repair at placement buffers long nets into
chains of small cells, so these figures can move by more than the margin. The
east strip is placed at 89.5% density, which is a routing risk.
