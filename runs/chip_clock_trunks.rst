.. ---------------------------------------------------------------------------
.. chip_clock_trunks.rst : clock insertion with hand-built trunks
.. ---------------------------------------------------------------------------

=====================================================
Chip: clock insertion with hand-built trunks
=====================================================

1. Result
=========

The chip's clocks were rebuilt with matched trunks of their own to the
twelve partition clock pins, the top registers' trees built apart from them
by the tree builder, a short buffered feed from the ref_clk pad to the
generator and a tree of its own for the 32 falling-edge ADC capture flops.
A first build met every row of the project's clock tree check but failed
sign-off's slack by 0.034 ns. The cause was the trunk nets' names (section
4). With the nets renamed, the second build meets the clock tree check at
every corner, flat timing in both modes, and sign-off's slack, clocks,
electrical, routing and parasitics groups. The trunks are taken into the
design (``flow/bsr_top/cts_trunks.tcl``, ``cts_roots.tcl`` and
``cts_repair.tcl``), and the pending row ``clock_tree_chip`` is removed.

2. Structure
============

- One H-tree of sg13g2_inv_16 for each of clk_core, clk_div2 and clk_div4,
  placed from the partition pins' locations in three lanes 8 um apart
  outside the partitions' halo, about 600 um between cells, with the same
  cells on all three trunks. The tree builder is given only the root nets,
  so the trunks are not buffered again. 33 cells are placed ahead of the
  tree builder.
- Each clock mux drives only its trunk root and a top root buffer, from
  which the tree builder builds the top registers' tree. The top trees are
  then delayed to one target 0.95 ns after the partition pins' mean.
- An inverter pair feeds the generator from the ref_clk pad, and the scan
  bypass of the ADC and host muxes gets a buffer of its own.
- The ADC falling-edge flops hang on a tree of their own at the ADC mux,
  and the rising tree is delayed to within 0.35 ns of them.

3. Figures
==========

The table compares the design before the trunks (fourth chip, commit
``c0c0e1c``) with the second build of the trunks. Both were measured by
``make clock-tree-bsr_top`` and ``make flat-timing-bsr_top`` on the
parasitics of ``scripts/extract_spef.tcl``, and by sign-off's slack group.

.. table:: Clocks and timing before and after the trunks (ns)

   =========================================  ==================  ==================
   figure (limit)                             fourth chip         trunks
   =========================================  ==================  ==================
   top registers, slow (3.5)                  3.58 to 3.92        2.90 to 3.04
   top registers, typical / fast (3.5)        2.29 to 2.49 /      1.88 to 1.97 /
                                              1.57 to 1.72        1.31 to 1.36
   partition registers, slow (5.9)            3.84 to 4.03        3.16 to 3.35
   partition trees, slow                      1.11 to 1.25        1.17 to 1.33
   worst domain skew, slow (0.6)              0.34                0.40
   adc_clk skew, slow / typical / fast (0.6)  -0.67 / -0.44       0.32 / 0.13
                                              / -0.28             / 0.06
   twelve pins, slow / typical / fast (0.1)   0.093 / 0.076       0.056 / 0.036
                                              / 0.117             / 0.042
   crossing skew, slow (0.6)                  -0.29               0.14
   sign-off setup, func slow                  +0.401              +0.509
   sign-off hold, fast                        +0.069              +0.105
   flat hold, fast, func / shift              +0.010 / +0.004     +0.033 / +0.033
   flat setup, func slow                      +0.409              +0.491
   =========================================  ==================  ==================

The clk_core top registers are the generator's own 17 registers. Their
divider and phase flops sit at the root and start at 0.49 ns (slow); the
rest follow the top trees.

The closing ECO found no violation in any mode or corner and wrote the
routed database unchanged (``build/bsr_top/eco/eco.rpt``):

.. code-block:: text

   mode   corner         setup WNS setup TNS  hold WNS  hold TNS
   func   slow   before      0.489     0.000     0.320     0.000
   func   fast   before      2.854     0.000     0.106     0.000
   shift  slow   before      1.875     0.000     0.102     0.000
   shift  fast   before      3.062     0.000     0.106     0.000
   spread (limit 0.1 at slow and typ and fast)       0.056       0.036       0.042

Sign-off on the second build (``signoff run --only
clocks,slack,electrical,routing,parasitics``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  slack        42 of 42 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 62 s
   PASS  clocks       19 of 19 items passed, 132 s
   PASS  routing      5 of 5 items passed, 142 s
   figures: wire_length_um=3.3891e+06 period_ns=7.8125 setup_slack_ns=0.50935 hold_slack_ns=0.10534

4. Cause of the first build's miss
==================================

The first build failed sign-off's slack at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.033872 ns (at least 0), scan_in[7] to
        u_channel_3/scan_in[1]; 1 of 12673 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.017973 ns (at least 0),
        u_host_link.u_inbound.read_gray[3]$_DFFE_PN0P_/Q to
        u_host_link.u_inbound.g_read_sync[3].u_sync.u_stage0/D; 3 of 12648 endpoints miss

Sign-off's timer put clk_div2 at the u_channel_3 pin 1.09 ns after the
ref_clk edge, through six sg13g2_inv_16 stages of 0.03 to 0.05 ns each,
while the layout tool's timer, on the same SPEF, put it about 0.85 ns
later. Sign-off's path report showed each trunk net with the load of one
inverter input (40.3 fF) and no wire, against 0.110 to 0.191 pF in the
SPEF. Its timing log held 1,000 and more warnings of the form

.. code-block:: text

   [WARNING STA-1652] .../parasitics/slow_1p08V_125C.spef line 274580, pin clk_core_trunk_1_0:22 not found.

Each trunk cell drove a net of its own name. In the SPEF a node of such a
net (``clk_core_trunk_1_0:22``) reads as pin 22 of the cell of that name,
so the timer dropped the nets' parasitics and timed the trunks with no wire.
The layout tool's timer reads the same nodes as the net's. Every target of
the first build had been set from the layout tool's figure, so in sign-off
the top registers ended too late against the partitions. The second build
names each net after its cell with ``_net`` added. No other net of either
level shares its driver's name, and the release run's timing logs hold no
such warning.

A first build before that one, tuned on the flow's older parasitics with a
lead of 0.62 ns, missed the domain skew at the slow corner (clk_core 0.76,
clk_div2 -0.77 ns) and flat hold at the fast corner (-0.066 ns). The early
derate on the partitions' outputs that the first build used during hold
repair answered the misread parasitics and is removed.

5. Skew across both levels
==========================

The clock tree check reads both levels' routed netlists flat, each with its
own SPEF, one corner at a time and without derates. Insertion is counted
from each clock's pad to every register clock pin and SRAM clock pin, at
the top and inside the four partitions. Skew is the capture less the launch
latency over every register pair that a data path joins, whichever level
each register lies in, so that a pair across a partition edge counts the
partition's own tree on one side only. Reset pairs are listed for
information. The twelve partition pins and each partition's three trees are
reported apart.

6. Checks run and not run
=========================

Run on the second build: the clock tree check and flat timing (all met),
the closing ECO (no change), and sign-off's clocks, slack, electrical,
routing and parasitics groups (all passed). The full sign-off run of the
chip with these trunks is recorded in runs/chip_fifth_route.rst.
