.. ---------------------------------------------------------------------------
.. antenna_channel_signoff.rst : recorded sign-off run of the routed partition
.. ---------------------------------------------------------------------------

=====================================
Antenna channel: recorded sign-off
=====================================

1. Result
=========

The routed partition passes sign-off. The last full run was made on commit
``c04074b`` in a clean checkout, on the layout of
``make final-antenna_channel``, and compared its figures with
``runs/signoff.csv``. Its last lines are given below::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS antenna_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures in ``runs/signoff.csv`` were written by an earlier passing run
with ``--record`` on commit ``53291f8``, on the same DEF. Each run took
35 to 37 minutes on four cores. The report of the last run is kept as
``build/signoff/antenna_channel``, where the chip's ``levels`` check reads
it.

The three full runs on this layout are listed below.

========= ========================= ===========================================
commit    verdict                   cause
========= ========================= ===========================================
53291f8   PASS, figures recorded    first run with every check passing
d636174   FAIL, gatesim 20 of 22    chip port-rule assertion before any reset
c04074b   PASS, figures compared    assertion moved out of the chip RTL
========= ========================= ===========================================

2. Checks
=========

Every check of the last run passed. The line of each check is given below,
in the order of the report, with the notes that say what a check left
out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
            note: latches that are listed: 2
            note: unread inputs that are listed: 22
    PASS  equiv        6 of 6 items passed, 54 s
            note: compared only with scan_en = 0
    PASS  grid         7 of 7 items passed, 77 s
    PASS  crossings    2 of 2 items passed, 81 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  placement    3 of 3 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  bench        16 of 16 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  electrical   19 of 19 items passed, 360 s
    PASS  corners      12 of 12 items passed, 365 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 368 s
    PASS  macros       11 of 11 items passed, 445 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  lvs          11 of 11 items passed, 625 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 1087 s
            note: not a full proof: 310 of 10590 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed, 1096 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  exceptions   3 of 3 items passed, 1141 s
    PASS  constrained  19 of 19 items passed, 1141 s
    PASS  clocks       16 of 16 items passed, 1141 s
    PASS  sdc          22 of 22 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1660 s
            note: density was not checked
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  gatesim      22 of 22 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 2096 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

The last full run before these failed four checks. The table below compares
it with the last run, on the same DEF.

============ ============================================== =================================
check        earlier failing run                            last run
============ ============================================== =================================
structure    FAIL, lockup latches and unread inputs          PASS, both listed with reasons
crossings    FAIL, 8,711 crossings among related clocks      PASS, three clocks declared related
mutants      FAIL, 73% of all and 65% of control mutants     PASS, 90% (27 of 30), 85% (17 of 20)
coverage     PASS, 97.7% of lines, 97.5% of branches         PASS, 100% of lines and branches
record       ERROR, no recorded run                          PASS, 17 figures within 2%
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
IR drop, VDD                0.040% (0.47 mV), limit 1.0%
IR drop, VSS                0.028% (0.34 mV), limit 1.0%
DRC                         0 violations of 862 rules
LVS                         0 opens, 0 shorts, 57,861 instances compared
router violations           0
power, typical corner       23.04 mW (clock 3.86 mW, SRAMs 0.44 mW)
leakage                     0.006 mW
line and branch coverage    100% (746 lines, 446 branches)
mutants, all                90%, 27 of 30 caught, limit 85%
mutants, control            85%, 17 of 20 caught, limit 70%
placed cells                24,882 (area 414,823 um2, fill aside)
utilization                 65.6%, SRAMs included
wire                        1,050,443 um, 190,310 vias
=========================== =================================================

Power is that of ``u_channel_0`` in the chip testbench's workload run, at the
signed-off periods. It reads 1.6% below the recorded 23.42 mW, because the
workload run now covers a second hop of every slot. The IR drop is static, with ideal supplies at the 20 pin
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

7. Reruns
=========

The partition's layout was regenerated from the floorplan on between the
recorded run and the second run. The new DEF is identical to the recorded
one, but the GDS stream has a new file hash, so the recorded run no longer
covered the GDS that the chip reads. The second run, on commit ``d636174``,
failed two netlist runs from the all-ones start::

    FAIL  gatesim      20 of 22 items passed, 1845 s
            fail synth/test=min_resets,...: fails from ones: %Error: bsr_top.sv:429: Assertion failed in
              bsr_top_tb.dut.g_port_rules[0]: partition 0: slot_valid and pre_valid in one cycle
            fail final/test=min_resets,...: fails from ones: (the same assertion)
    PASS  record       17 of 17 items passed, 0 s

The minimum-reset run starts with every reset pad released, and the chip's
port-rule assertion was armed as long as ``rst_div2_n`` was high. From all
ones, partition 0 holds both valid outputs high before its first reset, and
the assertion stopped the run at 12 ns. The partition's RTL and netlists
were unchanged. The rule was then moved out of the chip RTL into the
partition's replay testbench (commit ``c04074b``), and the last run passed
all 22 netlist runs.

8. Open and unchecked items
===========================

Nothing failed in the last run, and the partition has no row in
``signoff/pending``. The following items were left out or rest on less than
a proof:

- The final netlist matches the RTL by proof except for 310 of 10,590
  compare points at the preamble buffer's SRAM data inputs, which rest on
  random simulation.
- Equivalence and the RTL comparison hold ``scan_en`` low. The chains are
  not simulated in shift mode by sign-off.
- The SRAMs are the kit's black boxes in DRC and LVS, and DRC skipped the
  density rules.
- Six mutants survive (three of each draw), in the preamble buffer's bank
  enable and replay logic and in the configuration's ready logic.
- The ``levels``, ``goals`` and ``faults`` checks had nothing to judge at this
  level. The chip's own ``levels`` check could not be run, because the chip
  has no final DEF yet.
- The bench runs the whole chip, so the run's inputs include the top's RTL
  and testbench as of commit ``c04074b``, and the GDS as of this layout. A
  later change to either requires a new partition run before the chip's
  ``levels`` check can use it.

9. Reproduction
===============

The run is rebuilt from the project's root by the commands below. The first
run added ``--record``.

.. code-block:: sh

   make THREADS=4 final-antenna_channel
   signoff run signoff/antenna_channel.toml -j 4 --out build/signoff_ch_final
   cp -a build/signoff_ch_final build/signoff/antenna_channel
