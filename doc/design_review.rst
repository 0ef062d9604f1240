.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering checks
.. ---------------------------------------------------------------------------

==========================
BSR receiver: design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through the requirements and the plan. Each finding is
listed with the case that fails, its severity, the fix, and the test or run
that covers it. Findings DR-12 onwards were found during the implementation.
A check that does not exist yet is marked as open.

.. table:: Review findings

   =====  ========  ==========================================  ==========================================  ==========================================
   id     severity  failing case                                fix                                         covering test or run
   =====  ========  ==========================================  ==========================================  ==========================================
   DR-1   serious   A 7 mm2 die with a 350 um pad ring leaves   Partition outline from the measured cell    First floorplan run record, signoff/pending
                    3.56 mm2 of core, while four partitions at  area at 64%; die area carried as a miss     key die_area; open until the first top
                    64% need about 0.97 mm2 each.               from the first floorplan; cell count not    floorplan.
                                                                cut to fit.
   DR-2   serious   ``adc_rst_n`` alone clears the write        Each crossing FIFO reset by either domain   Testbench reset runs (open until the
                    pointer while the reader keeps its own:     reset, synchronized into both clocks;       testbench lands).
                    the reader sees 14 entries of 8 and         nothing valid until both sides are out of
                    replays stale samples.                      reset; host decoder drops cut packets.
   DR-3   serious   An asynchronous ``core_rst_n`` on the       Divider counter reset synchronously on      Testbench reset runs at minimum length
                    divider flops cuts a clk_div2 pulse to      clk_core; domain resets released 16         from a random start state; four-state
                    0.25 ns, and the divided domains stay       clk_core cycles after the dividers;         simulation (open).
                    unreset while the clocks are stopped.       minimum lengths in plan section 3.2.
   DR-4   serious   A weight pass of 64 reads before the        Weights from the live correlation; one      Testbench run with every slot detecting in
                    replay loses the oldest preamble samples,   replay per detection, oldest first, from    one round (open).
                    and the eighth slot finds none.             the preamble's first sample.
   DR-5   serious   With a common decimation phase, eight       Staggered decimation phase per slot         Testbench latency measurement for every
                    outputs meet in one clk_div4 cycle and the  (plan section 4.3); output held two         slot; placed timing of the decimator to
                    last slot waits 15.5 cycles against 12.     clk_core cycles before its capture edge.    tracker handoff (open).
   DR-6   serious   At 9 to 12 slots the first memory formats   Three samples in two words and three        Testbench calibration run over all 50
                    hold 42 samples and 42 channels per slot.   entries in two words (plan section 2.2).    channels of every slot; replays covering
                                                                                                            all 64 positions (open).
   DR-7   serious   Host data launched on the tx_clk edge       tx_clk from its own flop one clk_core       Sign-off output timing of ``host_tx_*`` at
                    misses 3.0 ns of hold by about 3.2 ns.      period ahead of clk_div4.                   both corners (open until routing).
   DR-8   serious   Crossing skew among the three clocks left   Pin arrival and partition trees matched     Project insertion and skew script (open
                    no room for OCV under 0.6 ns.               within 0.1 ns, trees at most 1.0 ns.        until the clock trees are built).
   DR-9   minor     ADC FIFO read side fed through the          Separate west branch through the middle     Insertion script, west strip (open).
                    partition taps reaches 3.6 ns insertion.    channel.
   DR-10  minor     A one-cycle ``cfg_rvalid`` is lost before   Decode, readback and record queue on        Testbench readback run with an assertion
                    the next clk_div4 edge; a request held one  clk_div2; only the transmitter on           of one response per request (open).
                    clk_div4 cycle is taken twice.              clk_div4.
   DR-11  minor     ``test_mode`` falling mid-cycle, shifted    ``test_mode`` changes only under reset;     Scan shift simulation; four-state
                    zeros through reset synchronizers, SRAM     resets from the pads in test mode; SRAMs    simulation (open).
                    writes during shift.                        disabled in test mode.
   DR-12  serious   At 9 to 12 slots replays run at 16 MS/s     None in this release. ``SLOTS`` is 8, where  Plan section 10.3 (arithmetic); testbench
                    against 4 MS/s of writes per slot. With     the eighth replay starts at 41 samples of   run with every slot detecting in one round
                    six or more slots detecting together the    64. A larger ``SLOTS`` needs a faster       at the configured value (open).
                    sixth replay's start is 67 samples old and  replay or a longer buffer region.
                    is overwritten before it is read.
   =====  ========  ==========================================  ==========================================  ==========================================
