.. ---------------------------------------------------------------------------
.. chip_reset_staging.rst : release 1.4, core reset staging and replay end
.. ---------------------------------------------------------------------------

=========================================================================
Release 1.4: core reset staged at the clock generator, replay end mended
=========================================================================

1. Result
=========

Release 1.4 mends three faults of the RTL and lays both levels out again.
A slot whose last bit is decided on its preamble replay's last sample no
longer restarts in the next cycle and overwrites its record's stamp and
correlation (DR-22 of doc/design_review.rst). A core reset lets the
divider finish its period, so tx_clk and clk_div4 end on whole phases
(DR-23), and asserts the three domain resets one clk_core period after the
last divided edge, while the divided clocks stand still, so that no SRAM
takes an edge while the reset clears its controls (DR-24). A review of
the new sequence found that the two new scan flops reset other scan
flops in test mode (DR-25), which reset muxes mend, and three minor points
that the documents now state (DR-26 to DR-28).

The rebuilt chip also showed a fault of the closing ECO's measurement: one
repair chain's net extracted whole in the layout tool but split in two on
OpenROAD from the DEF, which is how sign-off extracts, and sign-off's
parasitics group failed on it. The ECO now extracts as sign-off does and
routes such a net again (section 5).

.. image:: bsr_top_reset_staging.png
   :width: 200

The picture is the routed chip of this record.

2. Change
=========

- rtl/slot_control.sv: a slot's own finish, registered for the record
  builder, holds the slot in IDLE in the cycle before the record builder
  flags it pending, so a live sample one clk_div2 cycle after pre_last
  starts no detection.
- rtl/clock_gen.sv: the synchronized core reset is sampled once more on
  clk_core (``u_stop_sync``), and ``run_core`` falls at the next edge. The
  divider counter (at the clock root) and the phase register finish their
  period and hold at 0. Five clk_core edges after ``run_core`` falls,
  ``hold_n`` asserts the three domain resets. ``run_core`` rises again only
  once ``hold_n`` is asserted, ``hold_n`` releases after four edges of
  running, and the domains leave reset at the 17th edge after it. The
  release is stopped once the reset has reached ``run_core``. In test mode
  reset muxes give the registers that ``hold_n`` and ``run_core`` reset the
  pad.
- Tests: testbench run ``replay_end`` (three replays queued ahead of
  slot 2's, whose last bit falls on pre_last, the record compared whole);
  the clock generator bench ``make check-clock-gen`` with its planted faults
  (``make test-check-clock-gen``); the reset assertion check extended to
  core_rst_n at every SRAM of the partitions, read flat, with a planted
  fault; the readback run writes and reads every frequency word at both
  levels of every bit; the modes run opens two replies under different
  weight shifts; the core reset run reads TIME after the release. The last
  three answer mutants that survived the bench (section 4).
- scripts/eco.tcl, eco_measure.tcl, extract_spef.tcl: the closing ECO
  extracts the level's DEF on OpenROAD, as sign-off does, and routes again
  a net whose extraction is open (section 5).

3. Tests of the RTL
===================

The checks below failed on the RTL of release 1.3 and pass on this one.

.. table:: Checks of the three faults, release 1.3 RTL and release 1.4 RTL

   ==========================================  ============================  ============================
   check                                       release 1.3 RTL               release 1.4 RTL
   ==========================================  ============================  ============================
   testbench run replay_end                    fail: slot 2's record with    pass, record whole
                                               stamp latency 201 clk_div4
                                               cycles and magnitudes 28 44
                                               44 72 against 228 356 301
                                               378
   make check-clock-gen, short phases          20 (tx_clk and clk_div4 low   0; shortest phases 7.8125 ns
                                               phases of 7.8125 ns)          (clk_div2), 15.625 ns
   make check-clock-gen, reset falls within a  125                           0; one period at the
   ref_clk period of a divided edge                                          generator's outputs
   make check-reset-assertion, SRAM pins that  1,128 (RESET ASSERTION        0 (RESET ASSERTION PASS)
   core_rst_n reaches through clears           FAIL)
   ==========================================  ============================  ============================

The reset assertion check read the release 1.3 netlists (the chip's and the
partition's synthesized netlists, linked flat) and reported
``FAIL core_rst_n reaches 1128 SRAM pins through asynchronous clears``,
starting with the calibration memory's ``A_DIN`` and ``A_BM`` pins; on this
release's netlists it reports that core_rst_n reaches only the two stages
of ``u_reset_core`` and the host receiver's synchronizer asynchronously,
and no SRAM pin. The clock generator bench measures, for a core reset at
each ref_clk cycle of a clk_div4 period and four offsets in the cycle, at
two lengths, at random times, during a release and across both mode
changes: the domain resets assert 7 to 8 clk_core cycles after the pad and
are released 26.10 to 26.94 cycles after it, with 8 clk_div2 and 4
clk_div4 edges in reset, the release edge included. Its planted faults (the
counter cleared at once, the clk_div2 reset asserted with ``run_core``, the
generator's reset bypass tied off) each fail it.

The review of the staging (DR-25) found that ``hold_n`` and ``run_core``
are scan flops that reset other scan flops in test mode; no check of the
RTL could see it, since the RTL has no scan. The reset muxes came before
any chip was routed with the staging, and ``make scan-bsr_top`` passes on
the routed chip.

4. Mutants
==========

With the new RTL the draw of the chip's mutants changed, and a frequency
word's bit 10 stuck at 1 survived, since every slot's frequency has that
bit set: 25 of 30 caught over all modules against the bar of 26. The
readback run now writes every frequency word of every partition and reads
it back with each bit at 0 and at 1. Two control mutants that survived
since release 1.2 got tests now that the bench may change: the slot
control's state update condition stuck at 1 (the weight shift of one slot
taking another's) is caught by the modes run, which decides two open
replies under weight shifts 3 and 12, and the release count compare of the
clock generator stuck at 1 (the domains released 12 clk_core cycles early)
by the core reset run, which reads TIME 1,035 ns after a core reset's
release and expects 36 to 38 (37 on every clock phase tried; the mutant
gives 40). The TIME value is a measured one, since the specification
gives no READ latency.

.. table:: Mutants caught by the testbench (sign-off's mutants group)

   ==========  =====================  =====================  ======
   level       release 1.3            release 1.4            bar
   ==========  =====================  =====================  ======
   chip        26 of 30, 18 of 20     26 of 30, 20 of 20     26, 14
   partition   27 of 30, 17 of 20     27 of 30, 17 of 20     26, 14
   ==========  =====================  =====================  ======

Four chip mutants still survive: the saturation compare of a mixer lane's
update stuck at 0 (rtl/bsr_pkg.sv line 25), which the leakage state cannot
reach with a 10-bit ADC and its DC removal (a sweep of the model's loop at
full scale peaked at 22,520 against the limit of 65,536); the clock of a
slot tracker's seed gate inverted (rtl/clock_gate.sv line 12); the
calibration memory's access stuck at 1 in its read term, which reads while
idle (rtl/cal_memory.sv line 166); and the combiner's replay order entries
never reset (rtl/slot_queue.sv line 34). The partition's six survivors are
those listed in runs/chip_flat_partition.rst section 9; no test was
written for them in this release.

5. Closing ECO: extraction opens
================================

The first chip routed with the new RTL failed sign-off's parasitics group
at every corner on one net, ``1 of 40151 loaded nets have no or partial
parasitics (unrouted or open?): net3979``, while the routing group passed.
The net joins an inverter of a repair chain (``rebuffer3979``) to seven
loads over 52 um, and its route was whole. Sign-off reads the chip's DEF
on OpenROAD, and OpenROAD's extraction of that DEF split the net in two
(the driver with three loads, and the other four loads apart). The closing
ECO had extracted the layout tool's own database, which joined the net
whole, and the layout tool's newer DEF reader did the same, so the ECO saw
no fault. Routed again alone, the net extracted whole on OpenROAD.

The ECO now writes the level's DEF and extracts it on OpenROAD, as
sign-off does, and counts as an extraction open every driver that the
annotation report finds partly annotated. A round routes such nets again,
and a round that leaves fewer of them is kept. On that chip's routed
database the ECO's measurement reported ``1 extraction opens`` at
rebuffer3979/Y. The chip of this record, rebuilt after the partition
below, has no extraction open, so the round did not run on it.

Extracting as sign-off does also moved the partition's figures: its ECO
now found a shift-mode hold miss of -0.005 ns at the fast corner, which
its one round mended with 170 buffers and delay cells and 48 resized
cells, routing 373 nets again with no router violation. Sign-off reads
the partition's worst hold, in shift mode at the fast corner, at
+0.054 ns on the result (+0.094 ns in release 1.3), where the ECO read
+0.095 ns. The ECO's and sign-off's hold figures of the partition's shift
mode differ by up to 0.1 ns, and the cause of that difference was not
found.

6. Layout and sign-off
======================

The layouts of this record were built in the working tree of commit
``1a33d54`` (the partition through its closing ECO, the chip from
synthesis). The partition's full sign-off run with ``--record`` ended
``SIGNOFF PASS antenna_channel: 29 passed``. The chip's full sign-off run
with ``--record`` ended ``SIGNOFF OPEN bsr_top (not signed off): 29
passed; open: goals``, DRC (2,094 s) and LVS (2,289 s) included, open on
the die area goal alone.

.. table:: Slack in sign-off's slack group (ns), worst setup and hold

   ======  =========  ==================  ==================
   mode    corner     partition setup /   chip setup /
                      hold                hold
   ======  =========  ==================  ==================
   func    slow       +0.787 / +0.323     +0.524 / +0.428
   func    typical    +2.204 / +0.193     +2.032 / +0.253
   func    fast       +2.428 / +0.094     +2.920 / +0.140
   shift   slow       +14.580 / +0.323    +1.861 / +0.190
   shift   typical    +14.982 / +0.162    +2.651 / +0.158
   shift   fast       +15.202 / +0.054    +3.063 / +0.070
   ======  =========  ==================  ==================

The chip's worst functional setup path is, as before, ``scan_in[7]`` into
``u_channel_3/scan_in[1]`` at its nominal budget; its worst hold is in
shift mode at the fast corner, into the ADC FIFO's read register.

.. table:: Chip clock tree check (make clock-tree-bsr_top), this layout

   ==========================================  ==========  ==========  ==========  ======
   figure                                      slow        typical     fast        limit
   ==========================================  ==========  ==========  ==========  ======
   partition trees, from the pins              1.235 to    0.797 to    0.552 to    none
                                               1.480       0.959       0.671
   top registers (latest, clk_div2)            3.460       2.233       1.541       3.5
   partition registers (latest)                3.421       2.260       1.607       5.9
   partition SRAMs (latest)                    3.372       2.221       1.575       5.9
   skew within a domain, worst                 0.290       0.189       0.207       0.6
   skew at a crossing pair, worst              0.267       0.213       0.172       0.6
   twelve partition pins                       0.064       0.040       0.055       0.1
   ==========================================  ==========  ==========  ==========  ======

The generator's new registers sit on the clk_core tree beside
``release_q``; the worst clk_core pair is ``release_q`` to ``rst_core_q``
(0.146 ns at the slow corner). The reset pins that ``hold_n`` drives at
the clock root are reset pairs, listed for information, and sign-off's
recovery check of ``count`` from ``hold_n`` has +5.66 ns at the fast
corner. Flat timing of both levels (make flat-timing-bsr_top) met setup by
+0.596 ns (functional, slow) and hold by +0.073 ns (functional, fast).

.. table:: Release 1.3 and this layout

   ==========================================  ====================  ====================
   figure                                      release 1.3           release 1.4
   ==========================================  ====================  ====================
   die                                         2249.28 x 4165.56 um  2250.24 x 4165.56 um
   die area                                    9.37 mm2              9.37 mm2
   top cells, synthesis                        32,687                32,726
   chip cells placed (fill, taps, pads and     40,442                40,682
   partitions aside)
   global routing overflow, final report       1                     4
   partition trees, slow                       1.23 to 1.47 ns       1.24 to 1.48 ns
   top registers, slow                         up to 3.41 ns         up to 3.46 ns
   partition registers, slow                   up to 3.32 ns         up to 3.42 ns
   twelve pins, slow / fast                    0.072 / 0.042 ns      0.064 / 0.055 ns
   worst domain skew, slow                     0.32 ns               0.29 ns
   flat timing, setup / hold                   +0.342 / +0.097 ns    +0.596 / +0.073 ns
   sign-off setup, chip, func slow             +0.268 ns             +0.524 ns
   sign-off hold, chip                         +0.165 ns             +0.070 ns
   sign-off setup, partition, func slow        +0.787 ns             +0.787 ns
   sign-off hold, partition                    +0.094 ns             +0.054 ns
   chip power, workload                        125.6 mW              125.4 mW
   partition power, workload                   23.86 mW              23.83 mW
   static IR drop, chip, VDD / VSS             0.75% / 0.63%         1.04% / 1.03%
   static IR drop, partition, VDD / VSS        0.04% / 0.03%         0.04% / 0.03%
   signal wire, chip                           3.36 m                3.48 m
   ==========================================  ====================  ====================

The chip's worst drop lies at a leaf buffer of the ref_clk bypass root
(12.5 mV), near the clock generator's block. Every project check of
``make signoff`` passed on this layout in the working tree: channels
(``check_channels: 0 of 14 failed``), the reset assertion check, signal
layers, scan shift (``Scan shift: PASS, 2 chains, 3291 flops`` and
``Scan shift: PASS, 10 chains, 19296 flops``), the four-state runs of the
chip's RTL, the partition and the chip's netlist, the replay bench
(``replay: 14346 passed, 0 failed``), the clock generator bench, the clock
tree check, flat timing and both equivalence proofs (``EQUIVALENT``).

7. Release run
==============

``make signoff`` from a clean checkout of commit ``3a06ce3``, which holds
this record's design and recorded figures, ran in 4,582 s and exited with
0. It rebuilt both levels to GDS with the layouts of this record (both
record groups passed against the recorded figures, and the chip's routed
picture came out byte for byte the same as runs/bsr_top_reset_staging.png).
Sign-off's summary lines (the goal's reason, cut here, is the pending row
of signoff/pending):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 323 s          (partition)
   PASS  drc          3 of 3 items passed, 689 s            (partition)
   PASS  record       17 of 17 items passed, 0 s            (partition)
   SIGNOFF PASS antenna_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lvs          24 of 24 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2089 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 9.3735e+06 (at most 7e+06) [open: 9.37 mm2 (2250.24 x 4165.56 um, ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bsr_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

Every project check of the same run passed: ``check_channels: 0 of 14
failed``, ``RESET ASSERTION PASS``, the signal layers, ``Scan shift: PASS``
for the partition's 2 chains (3,291 flops) and the chip's 10 chains
(19,296 flops), ``Four-state: PASS`` for the chip's RTL, the partition and
the chip's netlist with the planted fault's run failing, ``replay: 14346
passed, 0 failed``, the clock generator bench, the clock tree check
(``0 missed`` at each corner), flat timing with the figures of section 6,
and ``EQUIVALENT`` for both levels. The lock group is not applicable in a
clean checkout outside the working folder; run in the working tree,
``signoff run --only lock`` passed at both levels. The continuous
integration command (``.ci/run`` with an empty HOME) passed on a clean
clone of ``1a33d54``, which holds the same design, in 1,746 s.

8. Not checked and weaknesses
=============================

- A core reset that falls in the two clk_core cycles before a release is
  seen after it: the domains leave reset, and the sequence then stops the
  clocks and asserts the resets again (plan section 3.2). The clock
  generator bench does not place a reset in that window.
- At power-up the domain resets and the ports are undefined for the first
  9 ref_clk cycles (DR-27).
- The assertion of ``run``'s reset pin by ``run_core`` must reach the
  counter within the clk_core cycle. Static timing does not time a clear's
  assertion; the reviewed margin is about 3 ns at the slow corner.
- The replay_end run relies on the replay and write timing of the present
  RTL to put the catch-up on the reply's last sample; a change of that
  pipeline can move the case off the event without failing it. Its stamp
  is checked by the latency window of 1 to 12 clk_div4 cycles, not
  exactly.
- The core reset run's TIME of 36 to 38 is the measured READ latency, not a
  figure of the specification.
- The reference model's loop range (plan section 10.5) shows that at the
  reset shifts the carrier tracker pulls in no offset, not even 0, and its
  correction walks by up to 1.36 kHz in 2 ms, because the canceller's
  step rounds toward minus infinity. The documents state this; the RTL was
  not changed.
- No simultaneous switching analysis of the output pads, no dynamic IR
  drop and no capture-mode constraints, as in release 1.3.
