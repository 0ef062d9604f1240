.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering checks
.. ---------------------------------------------------------------------------

============================
BSR receiver: design review
============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
the requirements and the plan. Each finding is listed with the case that
fails, its severity, the fix, and the test or run that covers it. Findings
DR-12 and DR-13 were found during the implementation, DR-14 to DR-16 in a
second reading of the plan and by the replay testbench, DR-17 to DR-19 in
the review of the plan revised from the measured chip, and DR-20 and DR-21
in the review of its flat partition outline, and DR-22 to DR-24 and DR-29 in
the RTL of the laid-out chip. A check that does not exist yet is marked as open.

.. table:: Review findings

   ======  =========  ============================================  ============================================  ============================================
   id      severity   failing case                                  fix                                           covering test or run                        
   ======  =========  ============================================  ============================================  ============================================
   DR-1    serious    A 7 mm2 die with a 350 um pad ring leaves     Partition outline from the measured cell      runs/bsr_top_first_placement.rst (9.48 mm2);
                      3.56 mm2 of core, while four partitions at    area at 64%; die area carried as a miss from  runs/chip_fifth_route.rst (10.49 mm2
                      64% need about 0.97 mm2 each.                 the first floorplan; cell count not cut to    routed); runs/chip_reshape.rst,
                                                                    fit.                                          runs/chip_ring_inset.rst and
                                                                                                                  runs/chip_dataflow.rst (routed attempts at
                                                                                                                  10.18, 10.21 and 9.63 mm2, not taken); floor
                                                                                                                  of about 9.3 mm2 in the design
                                                                                                                  specification, section 7; signoff/pending
                                                                                                                  key bsr_top:goals:die_area_um2.
   DR-2    serious    adc_rst_n alone clears the write pointer      Each crossing FIFO reset by either domain     Testbench runs host_reset, core_reset and
                      while the reader keeps its own: the reader    reset, synchronized into both clocks;         adc_reset (each reset alone in traffic, an
                      sees 14 entries of 8 and replays stale        nothing valid until both sides are out of     access in the first cycle after release).
                      samples.                                      reset; host decoder drops cut packets.
   DR-3    serious    An asynchronous core_rst_n on the divider     Divider counter reset synchronously on        Testbench runs min_resets and adc_reset
                      flops cuts a clk_div2 pulse to 0.25 ns, and   clk_core; domain resets released 16 clk_core  (minimum lengths alone and together, from
                      the divided domains stay unreset while the    cycles after the dividers; minimum lengths    the start state at time zero). Four-state
                      clocks are stopped.                           in plan section 3.2.                          runs make xprop-bsr_top (chip RTL, pass) and
                                                                                                                  xprop-bsr_top-netlist (routed chip, pass;
                                                                                                                  scan_out compared after a flush of the chains).
   DR-4    serious    A weight pass of 64 reads before the replay   Weights from the live correlation; one        Testbench run round (every slot detecting in
                      loses the oldest preamble samples, and the    replay per detection, oldest first, from the  one round, twice, exact records).
                      eighth slot finds none.                       preamble's first sample.
   DR-5    serious    With a common decimation phase, eight         Staggered decimation phase per slot (plan     Testbench runs round and workload (latency
                      outputs meet in one clk_div4 cycle and the    section 4.3); decimator output held across    of every slot, 9 of 12). make flat-timing-
                      last slot waits 15.5 cycles against 12.       its capture edge.                             bsr_top: handoff hold at the fast corner
                                                                                                                  +0.126 ns or more on the routed chip.
   DR-6    serious    At 9 to 12 slots the first memory formats     Three samples in two words and three entries  Testbench runs calibration (all 50 channels
                      hold 42 samples and 42 channels per slot.     in two words (plan section 2.2).              of every slot on every partition) and replay
                                                                                                                  (all 64 positions of every slot's region).
   DR-7    serious    Host data launched on the tx_clk edge misses  tx_clk from its own flop one clk_core period  make flat-timing-bsr_top on the routed chip:
                      3.0 ns of hold by about 3.2 ns.               ahead of clk_div4.                            host_tx_* setup +5.78 ns at the slow corner,
                                                                                                                  hold +5.28 ns at the fast corner; sign-off's
                                                                                                                  output timing passes.
   DR-8    serious    Crossing skew among the three clocks left no  Pin arrival and partition trees matched       make clock-tree-bsr_top: crossing skew 0.12
                      room for OCV under 0.6 ns.                    within 0.1 ns, trees at most 1.0 ns.          ns passes; pin arrival spread 0.072 ns
                                                                                                                  passes at every corner. Partition sign-off:
                                                                                                                  trees equal within 8 ps, but 1.2 ns long.
   DR-9    minor      ADC FIFO read side fed through the partition  Separate west branch through the middle       make clock-tree-bsr_top: the FIFO read side
                      taps reaches 3.6 ns insertion.                channel.                                      is among the clk_div4 top registers, at most
                                                                                                                  3.04 ns at the slow corner on the top tree
                                                                                                                  of clk_div4 (runs/chip_clock_trunks.rst). No
                                                                                                                  separate west branch is built.
   DR-10   minor      A one-cycle cfg_rvalid is lost before the     Decode, readback and record queue on          Testbench run readback, and an assertion of
                      next clk_div4 edge; a request held one        clk_div2; only the transmitter on clk_div4.   one response per request in every run.
                      clk_div4 cycle is taken twice.
   DR-11   minor      test_mode falling mid-cycle, shifted zeros    test_mode changes only under reset; resets    make scan-bsr_top and scan-antenna_channel
                      through reset synchronizers, SRAM writes      from the pads in test mode; SRAMs disabled    (every chain shifts); four-state run of the
                      during shift.                                 in test mode.                                 DR-11 sequence in make xprop-bsr_top (pass).
   DR-12   serious    At 9 to 12 slots replays run at 16 MS/s       The replays of all held slots run side by     make check-replay (cases A to D at SLOTS 4
                      against 4 MS/s of writes per slot. With six   side, each sample tagged with its slot on     to 12, start ages); make check-slots (chip
                      or more slots detecting together the sixth    pre_id, and above 10 slots two writes in      at SLOTS = 12, seven and all twelve slots in
                      replay's start is 67 samples old and is       three take the macros (plan sections 4.5 and  one slot period, records exact); make check-
                      overwritten before it is read.                10.3). No start is older than 19 samples at   buffer (RTL against the model, cycle by
                                                                    any SLOTS.                                    cycle); model tests of the buffer.
   DR-13   serious    Zero-delay simulation: the divided clocks     Registers feeding a slower clock change only  Testbench run workload (slot rate 100%).
                      rise after the clk_core registers of the      between its edges (plan section 3.1);
                      same edge have updated, so a clk_core         decimator output, seed acknowledge and reset
                      register changing at a shared edge is seen a  release reworked.
                      cycle early (lane position 3 lost all
                      outputs in the first chip run).
   DR-14   serious    adc_rst_n or host_rst_n alone, asserted near  Read sides take the ADC and host resets       make check-reset-assertion (static, on the
                      a clk_div4 or clk_div2 edge, cleared the      through a two-stage synchronizer and stop at  synthesized chip; fails on the former
                      FIFO read side between edges while that       an edge; write pointers clear only once the   netlist and on
                      domain ran on, so the four sample registers   read side is held (plan section 3.2).         tests/faults/reset_to_reader.py); testbench
                      after the ADC FIFO could take different                                                     runs adc_reset, host_reset and min_resets.
                      valid bits and one partition's decimation
                      phase slipped for good.
   DR-15   minor      A replay request taken in the three clk_div2  Rule stated in the interface (section 2.2)    Replay testbench (make check-replay): all 16
                      cycles before the slot's next slot_valid      and plan section 4.5; the combiner's request  request phases on every slot, 198 replays,
                      started one sample after the first            comes five cycles after the sixteenth         starts, scale, saturation and handover
                      correlated sample, because the buffer counts  sample, outside that window. No RTL change.   checked; planted faults in test-check-
                      a sample from its write.                                                                    replay.
   DR-16   minor      The plan set no bound on the inbound FIFO's   Host rule of one READ in flight (interface    Testbench run calibration (400 broadcast
                      fill, and a host that streams READs           section 4.1) with the fill derived in plan    WRITE packets back to back, then ten HOP
                      overflows it, since the link has no flow      section 10.4; an assertion that the inbound   loads back to back, one followed at once by
                      control.                                      FIFO is never full when pushed.               a WRITE of its entry) with the FIFO
                                                                                                                  assertion, seen to fire on a fault.
   DR-17   serious    Skew across levels. A top clk_div4 register   Partition trees budgeted at 1.2 ns;           make clock-tree-bsr_top at every corner, per
                      at the plan's earliest 3.0 ns drives          partition registers 3.55 to 3.85 ns; top      domain across both levels and per crossing
                      ``smp_*`` into a partition whose pin is at    registers of the three clocks 3.3 to 3.5 ns   pair, on the parasitics that sign-off
                      2.65 ns and whose tree is 1.05 ns: 3.7 - 3.0  (plan section 8). The closing ECO balances    extracts (runs/chip_clock_trunks.rst): top
                      = 0.7 ns against 0.6. The plan's 1.0 ns tree  the twelve partition pins on the routed       registers 2.90 to 3.04 ns and partition
                      was 0.2 ns below the measured 1.2 ns.         chip. The matched trunks are built by a       registers 3.16 to 3.35 ns at the slow
                                                                    script of their own ahead of the tree         corner, every domain and crossing within
                                                                    builder.                                      0.40 ns, the twelve pins within 0.056 ns.
   DR-18   serious    Generator flops at the root. The counter and  ``core_phase`` comes from the ``phase``       make clock-tree-bsr_top counts the
                      divider flops are clocked at about 1.55 ns,   register on clk_core behind its mux, not      generator's registers (clk_core top
                      the rest of clk_core at 3.0 to 3.5 ns;        from the counter. A core reset stops the      registers from 0.49 ns) and its pairs: phase
                      ``core_phase`` into a partition register is   divided clocks at the end of their period     to the partitions 0.32 ns, met; reset pairs
                      a 2.05 ns pair, the counter's reset from a    and asserts the domain resets one clk_core    listed for information; flat hold at the
                      main-tree synchronizer a 1.5 ns pair.         period after the last divided edge (plan      fast corner passes (make
                                                                    section 3.2). The divider's own reset is not  flat-timing-bsr_top). make check-clock-gen
                                                                    synchronized at the root.                     measures every clock phase and the order of
                                                                                                                  the stop and the resets' assertion; make
                                                                                                                  check-reset-assertion shows that core_rst_n
                                                                                                                  reaches no SRAM through asynchronous clears.
   DR-19   minor      Pad row and ring inset. The west row is       Partition height follows the built ring and   runs/chip_reshape.rst: the partition at
                      3,540 um with the 10 um I/O fillers, and a    pad row; the ring at the smallest inset that  1236 x 835 um under the west pad row routes
                      bond pad touching the seal ring is not        the kit's DRC passes.                         and passes the routed checks, die 10.18 mm2,
                      legal, so the inset is about 45 um. The                                                     not taken. The ring at the smallest inset is
                      plan's partition height was an estimate that                                                in runs/chip_ring_inset.rst. The die stays
                      should follow the built ring.                                                               open (signoff/pending key
                                                                                                                  bsr_top:goals:die_area_um2).
   DR-20   serious    Die and floor. The floor was quoted at 9.3    Floor restated at the built 330 um ring: the  runs/chip_flat_partition.rst: the routed
                      and at 9.1 mm2 for rings of 330 and 310 um;   pad row sets a core 3,500.28 um tall, and     chip on the 330 um ring, die 2250.24 x
                      310 um breaks the kit's recommended rule      the partition's height keeps the column       4165.56 um (9.37 mm2), core 3,500.28 um tall
                      Pad.dR at every pad, and a core taller than   within it.                                    as the pad row needs; the kit's DRC in the
                      the pad row needs wastes about 0.07 mm2.                                                    full sign-off run; floor in doc/plan.rst
                                                                                                                  section 7. The die stays open against 7 mm2
                                                                                                                  (signoff/pending key
                                                                                                                  bsr_top:goals:die_area_um2).
   DR-21   minor      Outline utilization. 1,236.48 x 835.38 um is  The partition takes 214 rows (808.92 um of    make check-floorplan-antenna_channel
                      1,032,931 um2, so the partition fills         core) from the column and the pad row, and    (placed, 64.0%) and make check-channels
                      64.27%, and the column is 48 um shorter than  its width from 64%.                           (routed partition and placed chip, channels
                      the pad row.                                                                                and margins within 50 um) on the layout of
                                                                                                                  runs/chip_flat_partition.rst.
   DR-22   serious    A reply whose last bit is decided on its      The slot's own finish holds it in the cycle   Testbench run replay_end (slots 0, 1 and 3
                      replay's last sample sends the slot to IDLE   before the record builder flags it (plan      queue their replays ahead of slot 2's, whose
                      at once, while the record builder flags the   section 5.3), so a finished slot starts no    last bit falls on pre_last; record compared
                      slot pending two cycles later. A live sample  detection until its record is handed over.    whole). It fails on the former RTL with the
                      one clk_div2 cycle after pre_last with its                                                  stamp and magnitudes above.
                      energy above DET_THRESHOLD restarts the
                      slot, and the record takes the new
                      acquisition's stamp and partial correlation
                      (magnitudes 28 44 44 72 against 228 356 301
                      378).
   DR-23   serious    A core reset asserted while the divider       The counter and the phase register finish     make check-clock-gen: core resets at every
                      counter is 1 or 2 clears it at the next       their period and hold at 0, so the divided    ref_clk cycle of a clk_div4 period and four
                      edge, so tx_clk or clk_div4 ends on a low     clocks end on whole phases and stop high      offsets in the cycle, every phase of
                      phase of one ref_clk period (7.8 ns for 15.6  (plan section 3.2).                           clk_div2, clk_div4 and tx_clk measured; it
                      ns), in a quarter of all core resets each.                                                  failed on 20 short phases with the former
                                                                                                                  RTL. make test-check-clock-gen plants the
                                                                                                                  counter cleared at once.
   DR-24   serious    A core reset during a calibration access:     The domain resets assert one clk_core period  make check-reset-assertion: core_rst_n
                      run fell at once but clk_div2 gave one more   after the last divided edge, while the        reaches no SRAM pin through asynchronous
                      edge 0 to 2 ref_clk periods later, while      divided clocks stand still (plan section      clears alone (1,128 pins of the twelve SRAMs
                      rst_div2_n was already clearing the memory's  3.2), so no SRAM takes an edge while its      with the former RTL); make
                      request and sequencer registers. During the   controls clear.                               test-check-reset-assertion plants the former
                      second access of a position-1 entry the mask                                                wiring. make check-clock-gen: no divided
                      can move to the 42 bits of position 0, and                                                  edge within a ref_clk period before or after
                      the neighbouring entry is overwritten.                                                      a domain reset falls (125 failures with the
                                                                                                                  former RTL).
   DR-29   serious    Both carrier loops on (CTRL 0x8263): the      The lanes keep the estimate subtracted from   make check-tracking: testbench run tracking
                      phase detector read the slot output after     each slot's dump sample, and the detector     (slots 1, 4 and 6 at offsets 0, -500 and
                      the leakage subtraction, which the canceller  reads the carrier ``z + 16 lz`` ahead of the  +250, replies 1024 outputs apart); each
                      drives to its residue, so the tracker pulled  subtraction (plan sections 4.2 to 4.4). The   antenna's record phase must hold within 12
                      in no carrier and the record phases drifted   canceller still reads ``z``.                  steps. With the former detector 33 of 36
                      by up to 132 degrees between replies 256 us                                                 moves broke it, by up to 127 steps; make
                      apart.                                                                                      test-check-tracking plants it. make
                                                                                                                  check-pull-in holds the model to the ranges
                                                                                                                  of plan section 10.5; the former detector
                                                                                                                  pulled in no offset at 128 and 256 LSB.
   ======  =========  ============================================  ============================================  ============================================


2. Review of the core reset staging
===================================

The core reset sequence of plan section 3.2, which stops the divided clocks
before the domain resets assert (DR-23 and DR-24), was reviewed in the same
way by working cases through the plan and the clock generator's RTL:
the pad falling at each clk_core cycle of a clk_div4 period and on either
side of the root's and the tree's edges, pulses shorter than the
synchronizers, a second reset during each stage of the release, power-up
from random state, both mode changes, and the paths between the clock root
and the clk_core tree. The findings are listed below.

.. table:: Review findings of the core reset staging

   ======  =========  ============================================  ============================================  ============================================
   id      severity   failing case                                  fix                                           covering test or run
   ======  =========  ============================================  ============================================  ============================================
   DR-25   serious    hold_n and run_core are scan flops without a  Reset muxes give those registers the core     make scan-bsr_top on the routed chip (every
                      reset, and in test mode they reset ten scan   reset pad in test mode, as every other reset  chain shifts); the generator bench in shift
                      flops of the generator. Shifted zeros clear   net has.                                      mode.
                      those flops: 44 of 80 bits of a model of the
                      segment came out wrong, and a chain can lock
                      at 0.
   DR-26   minor      test_mode changed 4 ref_clk cycles after the  test_mode changes only 10 ref_clk cycles or   make xprop-bsr_top and the chip testbench's
                      pads fell, inside the 7 to 8 cycles before    more after core_rst_n falls (plan section 6,  modes run with the 12-cycle wait; the
                      the domain resets assert: leaving shift mode  interface section 5); the benches wait 12.    generator bench across both mode changes.
                      released the domain resets for up to 43 ns,
                      and entering it switched the clock muxes
                      while the divided clocks finished their
                      period (a 3.9 ns clk_div2 phase).
   DR-27   minor      At power-up with every register random, the   None in the RTL. The minimum core reset       make xprop-bsr_top and xprop-bsr_top-netlist
                      domain resets are undefined until 8 clk_core  counts from the first ref_clk edge, and the   check the outputs from the end of the
                      edges after ref_clk starts with the pad low   ports are undefined for its first 9 cycles    power-up reset.
                      (1,811 of 4,000 random starts released a      (plan section 3.2).
                      domain reset for up to 66 ns).
   DR-28   minor      The interface stated host_tx_valid low for    Interface section 5 and plan section 3.2      make check-clock-gen prints the release and
                      the whole core reset, while 1 to 2 tx_clk     restated.                                     assertion latencies.
                      edges still come after the pad falls; the
                      plan gave 16 cycles from hold_n to the
                      release, which comes at the 17th edge.
   ======  =========  ============================================  ============================================  ============================================


3. Review of the mended phase detector
======================================

The detector of DR-29 was reviewed by working cases through plan sections
4.2 to 4.4, the lane, decimator and tracker RTL, the partition's scan
stitching and its floorplan: dumps of adjacent positions at both slot
ranges, a seed load on a dump sample, stops in the sample stream, the
carrier at full scale, and the partition's area and chains with the new
registers. The findings are listed below.

.. table:: Review findings of the mended phase detector

   ======  =========  ============================================  ============================================  ============================================
   id      severity   failing case                                  fix                                           covering test or run
   ======  =========  ============================================  ============================================  ============================================
   DR-30   serious    The first partition chain took the first      The first chain takes every clk_core flop     Sign-off slack check of the routed chip in
                      half of the scan flops in clock order, and    and at least one clk_div2 flop, even where    functional mode (section 5 of
                      the 1,854 clk_core flops are now more than    that makes it the longer one.                 runs/chip_tracker_detector.rst).
                      half of 3,646. It ended on a clk_core flop,
                      while the chip times scan_out[2k] from
                      clk_div2: -0.81 ns of setup at the chip.
   DR-31   minor      At up to 8 slots positions 0 and 2 of a lane  None. A stop only widens the window, and      make check-tracking: slots 4 and 6 are
                      dump two samples apart. The estimate is       the positions of a lane dump in alternating   positions 0 and 2 of lane 1, and a
                      loaded at the end of stage 1, the tracker     parity at both slot ranges.                   register overwritten before its capture
                      captures the output 7 or 8 cycles later, and                                                would give slot 4 the estimate of slot 6.
                      the same register is loaded again 9 cycles
                      later at the earliest: one cycle of margin.
   DR-32   minor      The estimate registers and the tracker's      None in the RTL. The die area goal of the     Sign-off goals check of the partition
                      detector add 147 flops and 12,744 um2 of      partition stays open in signoff/pending.      (1,056,590 um2 against 1,037,347). The
                      cells, so the outline at 64% exceeds the                                                    placer's kept buffers left out gave the same
                      partition's die area goal, which was set                                                    cell area and 67.1% utilization,
                      from the cell area at the RTL freeze.                                                       runs/antenna_channel_placement_buffers.rst.
   ======  =========  ============================================  ============================================  ============================================


4. Review of the interleaved replay
===================================

The mend of DR-12 changes the partition's replay and its port, so it was
reviewed in the same way, by working cases through plan sections 4.5 and
10.3, interface section 2.2, the buffer and combiner RTL and the model of the
buffer: all slots detecting in one slot period at every SLOTS from 4 to 12,
every slot detecting again as soon as the combiner can, requests in the cycles
around a slot's own write and its pre_last, the end of a slot's region and the
count wrap, and the partition's area. The findings are listed below.

.. table:: Review findings of the interleaved replay

   ======  =========  ============================================  ============================================  ============================================
   id      severity   failing case                                  fix                                           covering test or run
   ======  =========  ============================================  ============================================  ============================================
   DR-33   serious    A first form of the mend kept one replay at   The replays of all held slots interleave,     make check-replay, cases A and D at SLOTS 4
                      a time and fetched up to three samples per    each sample tagged with its slot on pre_id,   to 12; make check-slots.
                      row read. The replay testbench still found    so no slot waits for another's catch-up.
                      overwritten starts at 11 and 12 slots: the
                      last of twelve slots detecting together
                      started 71 samples back, and in succession
                      the ages grew without bound at 12 slots,
                      where every sample is replayed.
   DR-34   serious    With the live samples of held slots replaced  The last sample is never sent in a cycle      Handover check of make check-replay on every
                      by replayed ones, a slot's last replayed      that writes its slot (plan section 4.5).      replay; fault last of make test-check-
                      sample sent in a cycle that writes the same                                                 replay; model test of the last rule.
                      slot would end the replay while that cycle's
                      sample is neither replayed nor delivered
                      live.
   DR-35   serious    At 12 slots the writes take 12 cycles of 16.  Above 10 slots a sample whose row also holds  Model test of paired writes; make check-
                      Twelve held slots then write as many samples  the slot's next sample waits in a stage       replay at SLOTS 11 and 12; make check-slots.
                      as the 4 free cycles can fetch, 12 in a slot  register and is written with it, and a fetch
                      period, and their replays never end (model:   takes a staged sample from there.
                      none of twelve ended in 750 us).
   DR-36   minor      SAMPLES counted the live samples that the     The combiner counts every live sample that    Sign-off testbench figure
                      combiner took, so each live sample replaced   it receives (plan section 5.3).               bench_slot_rate_pct (100%) and the readback
                      by a replayed one would lower it and the                                                    run.
                      testbench's slot rate figure.
   DR-37   minor      The replay FIFO, its slot tags and the        None. The die area goal of the partition      Sign-off goals check of the partition
                      replay pointers add 1,713 synthesized cells   stays open in signoff/pending.                (runs/partition_replay.rst).
                      to the partition (23,566 against 21,853),
                      and its outline at 64% grows to 1,119,296
                      um2, further from its die area goal of
                      1,037,347 um2.
   ======  =========  ============================================  ============================================  ============================================
