.. ---------------------------------------------------------------------------
.. antenna_channel_signoff.rst : recorded sign-off run of the routed partition
.. ---------------------------------------------------------------------------

=====================================
Antenna channel: recorded sign-off
=====================================

1. Result
=========

The routed partition passed a full sign-off run with its figures recorded.
The run was made on commit ``53291f8`` in a clean checkout, on the layout of
``make final-antenna_channel``, which was up to date. The last lines of the
report are given below::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS antenna_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 37 minutes on four cores. Its report is kept as
``build/signoff/antenna_channel``, where the chip's ``levels`` check reads it.

2. Checks
=========

Every check passed. The line of each check is given below, in the order of
the report, with the notes that say what a check left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 23 s
            note: latches that are listed: 2
            note: unread inputs that are listed: 22
    PASS  placement    3 of 3 items passed, 67 s
    PASS  crossings    2 of 2 items passed, 68 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 301 s
            note: compared only with scan_en = 0
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   19 of 19 items passed, 304 s
    PASS  corners      12 of 12 items passed, 304 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  clocks       16 of 16 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 390 s
    PASS  sdc          22 of 22 items passed, 390 s
    PASS  routing      6 of 6 items passed, 465 s
    PASS  bench        16 of 16 items passed, 584 s
    PASS  lvs          11 of 11 items passed, 808 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  macros       11 of 11 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1682 s
            note: density was not checked
    PASS  power        5 of 5 items passed, 1804 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1874 s
    PASS  rtl          7 of 7 items passed, 1893 s
            note: not a full proof: 310 of 10590 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 1978 s
    PASS  mutants      2 of 2 items passed, 2201 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run

The last full run before this one failed four checks. The table below
compares the two runs on the same layout.

============ ============================================== =================================
check        previous full run                              this run
============ ============================================== =================================
structure    FAIL, lockup latches and unread inputs          PASS, both listed with reasons
crossings    FAIL, 8,711 crossings among related clocks      PASS, three clocks declared related
mutants      FAIL, 73% of all and 65% of control mutants     PASS, 90% (27 of 30), 85% (17 of 20)
coverage     PASS, 97.7% of lines, 97.5% of branches         PASS, 100% of lines and branches
record       ERROR, no recorded run                          N/A, 15 figures written
============ ============================================== =================================

3. Timing
=========

Setup and hold slack with extracted parasitics and 5% derates are given
below for each mode and corner. No endpoint has negative slack, and 20,292
endpoints are timed.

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

The worst setup path runs from ``g_lane[0].u_mix_lane.ring[0][55]`` to
``g_lane[0].u_mix_lane.stage2_sine[10]`` on clk_core. The worst hold path in
every mode and corner is the input ``smp_q[8]`` into ``sample_q[8]``.

4. Clocks
=========

The mean clock arrival at the registers of each clock, from the partition's
clock pin, is given below. It is the insertion delay that the port budgets
count from.

========== ========= ========= =========
clock      slow ns   typ ns    fast ns
========== ========= ========= =========
clk_core   1.201     0.782     0.551
clk_div2   1.196     0.753     0.509
clk_div4   1.193     0.767     0.537
scan_clk   1.198     0.767     0.530
========== ========= ========= =========

The largest skew is 0.115 ns, the largest port register skew is 0.070 ns
(limit 0.5 ns), and the largest clock slew at a register is 52 ps (limit
150 ps). The three trees arrive within 8 ps of each other at the slow corner
and within 43 ps at the fast corner.

5. Power grid, layout and function
===================================

The remaining figures of the run are given below.

=========================== =================================================
figure                      value
=========================== =================================================
IR drop, VDD                0.040% (0.48 mV), limit 1.0%
IR drop, VSS                0.028% (0.34 mV), limit 1.0%
DRC                         0 violations of 862 rules
LVS                         0 opens, 0 shorts, 57,861 instances compared
router violations           0
power, typical corner       23.42 mW (clock 3.86 mW, SRAMs 0.47 mW)
leakage                     0.006 mW
line and branch coverage    100% (746 lines, 446 branches)
mutants, all                90%, 27 of 30 caught, limit 85%
mutants, control            85%, 17 of 20 caught, limit 70%
placed cells                24,882 (area 414,823 um2, fill aside)
utilization                 65.6%, SRAMs included
wire                        1,050,443 um, 190,310 vias
=========================== =================================================

Power is that of ``u_channel_0`` in the chip testbench's workload run, at the
signed-off periods. The IR drop is static, with ideal supplies at the 20 pin
shapes of each rail on TopMetal1, so the chip's grid down to those pins is
not counted here.

6. Floorplan targets
====================

``scripts/check_channels.py`` measures the partition's utilization and the
chip's channel widths from DEF. The routed partition reads 65.6% against the
specification's 64% (64.2% when placed), within the 2 point tolerance of the
floorplan check. On the placed chip the three channels between partitions
are 49.62 um wide, the gaps to the core edge are 39.96 um (north) and
44.94 um (south), and every partition stands 5.28 um from the strips beside
it. The check fails as intended on a copy with ``u_channel_1`` moved 20 um
south (a 69.62 um channel, and the partition over the channel's rows).

7. Open and unchecked items
===========================

Nothing failed. The following items were left out of the run or rest on
less than a proof:

- The final netlist matches the RTL by proof except for 310 of 10,590
  compare points at the preamble buffer's SRAM data inputs, which rest on
  random simulation.
- Equivalence and the RTL comparison hold ``scan_en`` low. The scan chains
  have not been simulated in shift mode.
- The SRAMs are the kit's black boxes in DRC and LVS, and DRC skipped the
  density rules.
- Six mutants survive (three of each draw), in the preamble buffer's bank
  enable and replay logic and in the configuration's ready logic.
- The ``levels``, ``goals`` and ``faults`` checks had nothing to judge at this
  level. The figures were written, not compared, so the next run is the
  first to compare with ``runs/signoff.csv``.
- The bench runs the whole chip, so the run's inputs include the top's RTL
  and testbench as of commit ``53291f8``. A later change there requires a
  new partition run before the chip's ``levels`` check can use it.

8. Reproduction
===============

The run is rebuilt from the project's root by the commands below.

.. code-block:: sh

   make THREADS=4 final-antenna_channel
   signoff run signoff/antenna_channel.toml -j 4 --record --out build/signoff_ch_record
   cp -a build/signoff_ch_record build/signoff/antenna_channel
