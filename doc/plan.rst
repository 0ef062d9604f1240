.. ---------------------------------------------------------------------------
.. plan.rst : BSR receiver specification, floorplan and clocking
.. ---------------------------------------------------------------------------

==================================
BSR receiver: design specification
==================================

1. Design
=========

The BSR receiver is the digital back end of a warehouse RFID reader. Remote
exciters light the tags, and a four-channel ADC digitizes what four antennas
receive. For every exciter slot the chip mixes each antenna's signal down to
the exciter's carrier, decimates it to 4 MS/s, tracks the carrier and cancels
its leakage, then combines the four antennas under complex weights and decodes
the tag replies into records for the host.

The chip is built in two levels. The same names serve the RTL module, the
design description and the sign-off configuration.

.. table:: Levels

   ===================  ==========================================================  =========================
   level                contents                                                    instances
   ===================  ==========================================================  =========================
   ``bsr_top``          pad ring, clock generator, reset synchronizers, ADC          1
                        receiver, sample distribution, combiner, host link
   ``antenna_channel``  conditioning, mixer lanes, decimators, carrier tracker,     4 (``u_channel_0`` to
                        preamble buffer, calibration memory, configuration           ``u_channel_3``)
   ===================  ==========================================================  =========================

Every port and register is specified in the interface document
(doc/interface.rst). This document gives the function, the formats, the
clocking and the floorplan.

2. Sizing
=========

2.1 The SLOTS parameter
-----------------------

``SLOTS`` is the number of exciter slots that each antenna channel serves. It
is a constant of the package ``bsr_pkg`` and is set once for the chip, so the
partition is instantiated without a parameter override. The RTL elaborates and
keeps full throughput for every value from 4 to 12, the preamble replay
included for any number of slots detecting together (section 10.3). One mixer
lane serves four
slots, so a partition has ``LANES = ceil(SLOTS/4)`` lanes. Slot ``s`` is served
by lane ``l = s div 4`` at position ``p = s mod 4``.

``SLOTS`` is set to 8 in this release. The value follows from the first
synthesis (runs/), which is compared with the planned 22,000 cells per
partition.

2.2 Memory formats
------------------

The memories hold 64 preamble samples and 50 hop channels for each slot at
every value of ``SLOTS`` up to 12, which is 768 samples and 600 entries.

The preamble buffer stores 20-bit complex samples (10-bit I in bits 9:0,
10-bit Q in bits 19:10). The two 256x32 macros are read and written at the
same address in the same cycle, so they form one 256-row store of 64 bits.
Each row holds three samples.

.. table:: Preamble buffer row

   ========  ===============================  ===============================
   position  macro A (``u_bank_a``) bits       macro B (``u_bank_b``) bits
   ========  ===============================  ===============================
   0         19:0 = sample bits 19:0           none
   1         31:20 = sample bits 11:0          7:0 = sample bits 19:12
   2         none                              27:8 = sample bits 19:0
   ========  ===============================  ===============================

Sample ``k`` (0 to 63) of slot ``s`` has the global index ``g = 64 s + k``,
the row ``g div 3`` and the position ``g mod 3``. A write sets only the bits of
its own position through the bit mask. Bits 31:28 of macro B are unused. The
regions of neighbouring slots share the rows at their ends.

The calibration memory stores 42-bit entries, three entries in two 64-bit
words of the 512x64 macro.

.. table:: Calibration entry

   =======  ========  ================================================
   bits     field     meaning
   =======  ========  ================================================
   11:0     phase     NCO phase seed, turns times 4096
   21:12    gain      tracker gain, unsigned, 512 is unity
   31:22    leak_i    leakage seed, I, signed
   41:32    leak_q    leakage seed, Q, signed
   =======  ========  ================================================

Entry ``(s, c)`` for slot ``s`` and hop channel ``c`` (0 to 49) has the index
``e = 50 s + c``, the group ``e div 3`` and the position ``e mod 3``. Group
``n`` occupies words ``2n`` and ``2n + 1``.

.. table:: Calibration group

   ========  ==========================================  ====================
   position  word 2n                                     word 2n + 1
   ========  ==========================================  ====================
   0         41:0 = entry bits 41:0                      none
   1         63:42 = entry bits 21:0                     19:0 = entry bits 41:22
   2         none                                        61:20 = entry bits 41:0
   ========  ==========================================  ====================

Words 400 to 511 and bits 63:62 of odd words are unused.

2.3 Cell estimate
-----------------

The first synthesis replaces the plan's estimate. The top's own logic was
planned at 27,000 cells and synthesizes to 32,524 (pad ring excluded), so the
estimate is corrected to the synthesized figure. Most of the difference lies
in the combiner, whose weight adaptation and record assembly take 21,177
cells. The partition was planned at 22,000 cells and synthesizes to 23,566,
of which 458 came with the tracker's phase detector and the lanes' registers
of the leakage estimate (section 4.4) and 1,713 with the interleaved replays
(section 4.5), so the estimate is corrected to the synthesized figure.

The counts below are from the synthesis of release 1.6 at ``SLOTS = 8``
(``make synth-bsr_top`` and ``make synth-antenna_channel``, which write them
to the units report of each level). Scan flops, clock trees and timing repair add about 20% more
cells in the layout (28,213 placed cells per partition). In release 1.8 the
records that keep their own reply length (interface, section 4.2) add 685 cells to the
top's synthesis, 472 of them in the record builder.

.. table:: Synthesized cells of the chip top

   =====================  ========  ============
   unit                   cells     area (um2)
   =====================  ========  ============
   ``u_combiner``           21,177       312,618
   ``u_host_link``           6,435       117,928
   ``u_adc_fifo``            3,054        57,545
   ``u_adc_lane_0..3``         657        17,964
   ``u_clock_gen``              60         1,602
   resets and muxes             11           416
   chip top, loose cells     1,130        36,879
   total                    32,524       544,952
   pad ring (95 pads)           95     1,368,000
   =====================  ========  ============

.. table:: Synthesized cells of one antenna_channel partition

   ============================  ========  ============
   unit                          cells     area (um2)
   ============================  ========  ============
   ``g_lane[0..1].u_mix_lane``      9,689       128,791
   ``g_lane[0..1].u_decimator``     3,320        60,636
   ``u_tracker``                    2,970        64,998
   ``u_sample_cond``                1,617        21,281
   ``u_preamble_buffer``            2,784        46,832
   ``u_cal_memory``                   341         6,649
   ``u_config``                       308        12,686
   partition top, loose cells       2,537        33,155
   total                           23,566       375,028
   ============================  ========  ============

The partition also holds three SRAMs (two 256x32 and one 512x64) of
249,079 um2 together.

3. Clocks and resets
====================

3.1 Clocks
----------

.. table:: Clocks

   ==========  ===================================  ===========  ===================================================
   clock       source                               period (ns)  registers
   ==========  ===================================  ===========  ===================================================
   clk_core    ref_clk pad, south                   7.8125       mixer lanes, decimators, clock generator
   clk_div2    divider in ``clock_gen``             15.625       tracker, memories, configuration, combiner,
                                                                 host link core
   clk_div4    divider in ``clock_gen``             31.25        conditioning, FIFO read side, sample distribution,
                                                                 host transmit
   adc_clk     adc_clk pad, west                    25.0         ADC capture, deframing, FIFO write side
   host_clk    host_clk pad, east                   40.0         host receive, inbound FIFO write side
   tx_clk      own flop, clk_div4's phase one       31.25        none (forwarded to the tx_clk pad)
               clk_core period early
   scan_clk    ref_clk pad, shift mode only         40.0         every register
   ==========  ===================================  ===========  ===================================================

The generator holds a 2-bit counter ``count`` on clk_core, which stops only
at the end of its period (section 3.2).
Three flops on clk_core decode it. clk_div2 is high while ``count[0]`` was 0,
clk_div4 is high while ``count`` was 0 or 1, and tx_clk is high while ``count``
was 3 or 0. All three rise on clk_core edges. Each of the four clocks then
passes one ``clock_mux`` (``u_core_mux``, ``u_div2_mux``, ``u_div4_mux``,
``u_tx_mux``), which selects ref_clk while ``test_mode`` is high. The clk_core
branch also passes a delay stage sized to the divider flop's clock-to-output
at the slow corner, so that the three clocks leave the generator together.

``core_phase[1:0]`` tells the partitions which clk_core cycle of the clk_div4
period is current. Inside a partition it holds 0 in the clk_core cycle that
starts at a clk_div4 rising edge, then 1, 2 and 3. Each partition registers
the port once on clk_core, so the generator's register runs one cycle ahead
(it holds 1 in that cycle).

Paths among clk_core, clk_div2 and clk_div4 are all timed, with no false path
or clock group between them. Only adc_clk and host_clk cross through
synchronizers.

A register that feeds a slower one of the three clocks changes only at
clk_core edges that are not edges of the capturing clock, and its data and
valid flag change together. This gives every handoff into a slower clock at
least one full clk_core cycle in hardware. It also keeps a zero-delay
simulation in step with the hardware, because there the divided clocks rise
after the clk_core registers of the same edge have already taken their new
values. Configuration registers are the one exception, since a sample
in flight may use the old or the new value of a register write (interface
section 3).

3.2 Reset domains
-----------------

There are three reset pads, each active low.

.. table:: Resets

   =============  =====================================================  =========================================
   pad            clears                                                 minimum assertion
   =============  =====================================================  =========================================
   core_rst_n     divider counter, clk_core, clk_div2 and clk_div4        24 ref_clk cycles (187.5 ns)
                  domains of the top and of all partitions, both
                  crossing FIFOs
   adc_rst_n      ADC lanes, ADC FIFO (both sides)                       8 adc_clk cycles (200 ns)
   host_rst_n     host receiver, inbound FIFO (both sides), host          8 host_clk cycles (320 ns)
                  decoder's packet in progress
   =============  =====================================================  =========================================

Each pad is synchronized at the top once for every clock that it resets, by a
``reset_sync`` with asynchronous assertion and a two-stage synchronous release.
The host receiver and the inbound FIFO's write side are reset by either
``host_rst_n`` or ``core_rst_n``, taken together at the pads into one
synchronizer on host_clk, so a packet is taken if its first nibble is sampled
88 ns or more after the later release (two host_clk periods and the pad's
7.8 ns to the synchronizer). The FIFO's read side and the decoder wait for
``rst_div2_n`` as well. In test mode every reset net passes a ``reset_mux`` (one
kit multiplexer) that selects the pad, so the pad path leaves timing when
``test_mode`` is held low.
The minimum lengths cover the slowest clock that each reset must clear with at
least four edges. 24 ref_clk cycles are 4.7 host_clk cycles and 7.5 adc_clk
cycles. 8 adc_clk cycles are 6.4 clk_div4 cycles. 8 host_clk cycles are 20.5
clk_div2 cycles.

A core reset is staged in the clock generator, so that no divided clock
edge reaches a register or SRAM while its inputs clear. The synchronized
reset is sampled once more on clk_core, and ``run_core`` falls at the next
edge. The divider counter and the phase register then finish their period
and hold at 0, so clk_div2, clk_div4 and tx_clk end on a whole phase and stop
high. Five clk_core edges after ``run_core`` falls, one clk_core period after
the last divided edge, ``hold_n`` asserts ``rst_core_n``, ``rst_div2_n`` and
``rst_div4_n`` while the divided clocks stand still. Once ``run_core`` has
fallen the sequence runs to its end, however short the pad's pulse, so the
domain resets assert 7 to 8 clk_core cycles after the pad falls. In test
mode the registers that ``hold_n`` and ``run_core`` reset take the pad
instead, as every reset net does. At power-up the sequence needs ref_clk,
so the minimum assertion counts from the first ref_clk edge, and the domain
resets and the ports are undefined for the first 9 ref_clk cycles. The pad is
seen two clk_core edges after it falls. A release that is due within those
two cycles still takes place, and the sequence then stops the clocks and
asserts the domain resets again.

On release ``run_core`` rises once the synchronized reset is high and
``hold_n`` is asserted. ``hold_n`` releases after four clk_core edges of
running, and the counter and the phase start together at that release.
One clk_core register is set 16 clk_core edges later, at the edge that
starts phase 3, and the reset flop of each of the three domains takes it at
the next edge, which is a rising edge of all three clocks, so
``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` are released together at
the 17th edge after ``hold_n``. So every divided
domain sees at least four clock edges in reset and all four partitions
leave reset on the same edge, 26 to 27 clk_core cycles after the pad is
released. The partitions receive these three resets as
timed inputs. The combiner takes ``rst_div2_n`` through one register of its
own, which asserts at once and releases one clk_div2 cycle later, so the
reset's fan-out starts inside the combiner's region. Its inputs hold their
reset values in that cycle.

A crossing FIFO is reset while either of its domain resets is asserted. The
read side's clock keeps running during an ADC or host reset, so that reset
reaches the read side through a two-stage synchronizer on the read clock and
stops the reader, or drops the decoder's packet, at a clock edge. An
asynchronous clear there could leave the four sample registers that follow
the ADC FIFO on different values and shift one partition's decimation phase
for good. The write pointer is cleared only after the read side is held
(its reset input is the pad OR the read side's reset), so the reader never
sees the pointer jump, and it is released with the pad. A core reset clears
both sides at once, since it resets the read domain too. The read side
presents nothing valid until both sides are out of reset. The ADC write side
discards samples while its pointer is held. The host decoder drops a packet
that either reset cuts short. host_rst_n drops only a packet that is not yet
whole, since a whole command waits in the decoder on ``rst_div2_n`` alone, and
a broadcast WRITE then completes in all four partitions. A WRITE whose last
nibble came fewer than 10 host_clk cycles before host_rst_n falls may be lost
whole. Whether a packet cut short by any reset sets STATUS bad_packet is free.
No ADC or host reset pad reaches an
asynchronous pin of a clk_core, clk_div2 or clk_div4 register except through
a register of that clock, and the core reset pad reaches no SRAM pin through
asynchronous clears alone. A static check of the synthesized netlists shows
both.

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends is served normally.

4. Partition data path
======================

The partition pipeline runs in the order of the table. Each boundary between
units is registered.

.. table:: Partition units

   =================  ===================  ===========  ==========================================================
   unit               module               clock        function
   =================  ===================  ===========  ==========================================================
   sample input       ``antenna_channel``  clk_div4     registers ``smp_*``
   conditioning       ``sample_cond``      clk_div4     DC removal, I/Q gain and phase correction
   mixer lane         ``mix_lane``         clk_core     NCO, sine and cosine, complex multiply, leakage
                                                        subtraction, one slot a cycle
   decimator          ``decimator``        clk_core     second-order CIC, divide by 8, one per lane
   tracker            ``carrier_tracker``  clk_div2     gain, phase detector and loop filter, leakage step,
                                                        seed load on a hop
   preamble buffer    ``preamble_buffer``  clk_div2     last 64 samples of each slot, replay
   calibration        ``cal_memory``       clk_div2     seeds per slot and hop channel
   configuration      ``channel_config``   clk_div2     registers and the ``cfg_*`` port
   slot output        ``antenna_channel``  clk_div2     registers ``slot_*``
   =================  ===================  ===========  ==========================================================

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift right
(rounding toward minus infinity), ``sat_n(x)`` clamps to the signed ``n``-bit
range, and a sum without ``sat`` is wide enough never to wrap unless stated.

4.1 Sample conditioning
-----------------------

Each valid input sample ``(xi, xq)`` (10 bits each) passes two stages.

1. DC removal. Two 20-bit accumulators ``dci`` and ``dcq`` start at 0. With
   ``di = dci >>> 8`` the output is ``ei = xi - di``, and the accumulator is
   updated to ``dci + ei``. Q is treated alike. ``ei`` and ``eq`` are 12 bits.
2. I/Q correction with ``gain`` (12 bits unsigned, 1024 is unity) and
   ``phase`` (12 bits signed) from the IQ register:
   ``ci = sat12(ei)`` and ``cq = sat12((eq * gain + ei * phase) >>> 10)``.

A sample without ``smp_valid`` changes nothing and gives no output. The
conditioned sample, its valid flag and the sample count ``n`` (a 3-bit count of
valid samples since reset, taken before the increment) are held in the
conditioning output register for one clk_div4 cycle.

4.2 Mixer lanes
---------------

Each lane holds the state of its four positions in a four-stage ring. The
position in stage 1 in a cycle is ``core_phase`` of that cycle, so position
``p`` is read in the ``p``-th clk_core cycle of a clk_div4 period and written
back before it returns four cycles later. The lane reads the conditioning
output register in stage 1 of every position (a single-cycle clk_core path).
Positions with ``4 l + p >= SLOTS`` are idle.

.. table:: Lane state and inputs for slot s

   ==========  =======  =================================================================
   name        bits     meaning
   ==========  =======  =================================================================
   phi         24       NCO phase, turns times 2^24, state
   leak        2 x 17   leakage estimate, I and Q, 4 fraction bits, state
   freq        24       frequency word (FREQ register of the slot), signed
   fcorr       16       tracker's frequency correction, signed
   lstep       2 x 8    tracker's leakage step, signed
   seed        32       phase seed (12) and leakage seed (2 x 10) with a load request
   ==========  =======  =================================================================

phi, leak, the CIC integrators and delays, fcorr and lstep are 0 after reset.

For each valid sample of slot ``s``:

1. ``theta = phi[23:14]``. The sine table holds
   ``T[k] = round(2047 sin(2 pi (k + 0.5) / 1024))`` for ``k = 0 .. 255``.
   With ``q = theta[9:8]`` and ``k = theta[7:0]``, ``sin`` is ``T[k]``,
   ``T[255-k]``, ``-T[k]``, ``-T[255-k]`` for ``q = 0, 1, 2, 3``, and ``cos``
   is the sine of ``theta + 256`` (10 bits, wrapping).
2. ``mi = ci * cos + cq * sin`` and ``mq = cq * cos - ci * sin``, then
   ``yi = mi >>> 11`` and ``yq = mq >>> 11``.
3. ``oi = sat14(yi - (leak_i >>> 4))``, ``oq`` alike. ``(oi, oq)`` goes to the
   decimator with the slot's position. For the slot's dump sample (section
   4.3) the lane also keeps the subtracted estimate ``lz = leak >>> 4``
   (13 bits, I and Q), which the tracker reads with the slot's output.
4. State update. If a seed load is pending for the slot, ``phi = phase_seed << 12``
   and ``leak = leak_seed << 4`` (sign-extended), and the load is acknowledged.
   Otherwise ``phi = phi + freq + fcorr`` (24 bits, wrapping, ``fcorr``
   sign-extended) and ``leak = sat17(leak + lstep)``.

A sample without valid changes no state. The state loop (read in stage 1,
written back by stage 4) has four stages, so it meets the requirement that
each slot's state comes round every four clk_core cycles. The data path past
the loop is pipelined further.

4.3 Decimators
--------------

Each lane has one decimator, time-shared over the lane's positions in the same
four-cycle order. It is a second-order CIC filter with a rate change of 8 and
a differential delay of 1. Per position and per component:

* integrators ``a1 = a1 + o`` and ``a2 = a2 + a1`` on every valid sample
  (20 bits, wrapping);
* on the slot's decimation phase, ``c1 = a2 - d1``, ``d1 = a2``,
  ``c2 = c1 - d2``, ``d2 = c1`` (20 bits, wrapping), and the output
  ``z = sat16(c2 >>> 2)``.

The integrators add the sample first, and the dump uses the updated ``a2``.
The filter's gain is 64, so ``z`` is 16 times the mixer output in the pass
band. Its group delay is 7 input samples.

Each slot dumps on its own phase of the 8-sample period, when the sample count
``n`` of the sample just integrated equals the slot's phase.

.. table:: Decimation phase of lane l, position p

   ==============  ===========================================  ======================================
   SLOTS           phase                                        outputs
   ==============  ===========================================  ======================================
   4 to 8          ``4 l + p``                                  one per clk_div4 cycle at most
   9 to 12         ``(2 l + (p mod 2) + 4 (p div 2)) mod 8``    one per clk_div2 edge at most
   ==============  ===========================================  ======================================

Positions 0 and 1 of every lane share one clk_div2 capture edge, and positions
2 and 3 the next. At 9 to 12 slots the positions that share an edge take
adjacent phases, so no two outputs meet at one clk_div2 edge. Each decimator
output register is loaded at a clk_core edge between two clk_div2 edges and
held for two clk_core cycles, and the tracker captures it at the clk_div2 edge
in between. The capture into the tracker is a single-cycle
clk_core path, timed as such, with no multicycle exception.

4.4 Carrier tracker and leakage canceller
-----------------------------------------

The tracker runs on clk_div2 and takes at most one decimator output ``z`` of
slot ``s`` per cycle. Per slot it holds the gain ``g`` (10 bits, reset 512),
the loop integrator ``f`` (20 bits signed, reset 0) and the correction register
that the lanes read.

.. table:: Tracker arithmetic

   =============================================  ====================================================
   result                                         formula
   =============================================  ====================================================
   scaled sample ``v``                            ``sat16((z * g) >>> 9)``, I and Q
   slot output                                    ``v`` on ``slot_i``, ``slot_q`` with ``slot_id = s``
   preamble sample ``b``                          ``sat10(v >>> 6)``, I and Q, written to the buffer
   carrier ``c``                                  ``z + 16 lz``, I and Q (18 bits)
   detected carrier ``d``                         ``sat16(cq)``
   phase error ``e``                              ``d`` if ``ci >= 0``, else ``-d``
   integrator                                     ``f = sat20(f + (e >>> ki))`` when tracking is on
   frequency correction ``fcorr``                 ``sat16((f >>> 4) + (e >>> kp))`` from the ``f``
                                                  that this output has just updated, 0 when off
   leakage step ``lstep``                         ``sat8(z >>> lshift)``, I and Q, 0 when off
   =============================================  ====================================================

The shifts ``ki``, ``kp`` and ``lshift`` and the enables come from the CTRL
register. The phase detector reads the carrier ``c`` as it was before the lane
subtracted the leakage estimate, because the canceller drives ``z`` towards 0
and would leave the tracker no carrier to lock to. The canceller reads ``z``,
the residue it cancels. The correction register of slot ``s`` is written once
per output of the slot. The lanes add ``fcorr`` to the phase step and ``lstep`` to the
leakage estimate on every sample of the slot, so the canceller integrates the
residual that the decimator sees. The loop from the tracker back into the lane
runs through the correction register, which a lane reads in stage 1 of the
slot's position, so the lane's four-stage loop never waits on clk_div2.

A correction computed from the output that dumps at partition sample ``n`` is
used in the state update of the first sample that the lanes take four or more
clk_div4 cycles after sample ``n``, and of every later sample. In a stream
without a stop this is sample ``n + 4``, and after a stop it can be an earlier
one. With track_en or leak_en clear the slot's correction reads 0 from its
next output, and ``f`` keeps its value.

A hop loads the seeds of one slot. A write to the HOP register names the slot
and the channel. The tracker reads the entry from the calibration memory, loads
``g``, clears ``f`` and posts the phase and leakage seeds to the lane with a
load request. The request stays set until the lane acknowledges it at the
slot's next sample. ``fcorr`` and ``lstep`` of the slot read 0 until the first
output after the load.

4.5 Preamble buffer and replay
------------------------------

Every preamble sample ``b`` of slot ``s`` is written at the slot's write count
``w[s]`` (7 bits, wrapping), at sample ``k = w[s] mod 64`` of the slot's
region (the write count counts a sample that waits in its stage register,
below). The stored sample is
``b = v >>> 6`` of the same 16-bit tracker output ``v`` that leaves on
``slot_i`` and ``slot_q``, and the combiner takes ``b`` from a live sample in
exactly this way, so replayed and live samples share one scale. The tracker's
gain acts ahead of both, and no other scaling exists.

A replay is requested by ``pre_req`` with ``pre_slot``. The request latches the
start count ``r[s] = w[s] - 16`` as the slot's replay pointer. ``w[s]`` counts a sample
from its write into the buffer, three clk_div2 cycles before its
``slot_valid`` at the pins, so a request taken in those three cycles starts
one sample later. The combiner's request is taken five cycles after the
sixteenth correlated sample's ``slot_valid``, so its replay begins at the
first sample of the preamble that it has just correlated.
A request holds the slot from the next cycle until its replay sends
``pre_last``, and a request for a slot that is already held is ignored. The
replays of all held slots run side by side, and every replayed sample leaves
with its slot number on ``pre_id``.

Above 10 slots the writes alone would leave too few cycles for the replays.
There a sample whose row also holds the slot's next sample waits in a stage
register of the slot and is written together with that next sample, so only
two writes in three take the macros. A sample at row position 2 or at the end
of the slot's region is written at once. Up to 10 slots every sample is
written at once.

The replay fetches rows. In each cycle without a macro write, the first held
slot with unread samples, counted from the slot after the one fetched last,
gets one fetch. The fetch reads the row of the slot's next unread sample and
takes that sample and the slot's following samples in the same row, up to
three, into a replay FIFO of six samples. It takes no sample that is not yet
written and none past the end of the slot's region, and it takes a sample
that still waits in its stage register from there. No fetch starts while the
FIFO could not take three more samples. The FIFO sends one sample, oldest
first, in every cycle that has no tracker write or writes a held slot. In a
cycle that writes a held slot the replayed sample leaves on ``pre_valid``
together with that slot's live sample on ``slot_valid``, and the combiner
takes the replayed one. The live sample of a held slot is never needed, since
the combiner ignores it in REPLAY and the slot's replay carries it.

A slot's sample carries ``pre_last`` when it is sent with no other sample of
the slot in the FIFO or on its way, every written sample of the slot fetched,
and no write of the slot in the same cycle. The replay then ends, and it is
the sample with ``r + 1 = w[s]`` at that time, so ``pre_last`` marks the
sample after which the slot's samples come live from ``slot_*`` again. The
latency from a send to ``pre_valid`` equals the latency from a tracker write
to ``slot_valid`` of the same sample, so ``pre_valid`` comes with
``slot_valid`` only for a held slot, and the first live sample after the
replay leaves the partition after ``pre_last``.

A replay request in the first 16 samples of a slot after reset replays
whatever the buffer held.

The replay bound: a replay's start must be read before the slot writes 64
samples past it. Section 10.3 shows that every held slot's replay gains on
its writes from its first fetch on, at every ``SLOTS``, so a start is read
while it is at most about 19 samples old.

4.6 Calibration memory
----------------------

The calibration memory serves three requesters: host writes and readbacks
through ``channel_config``, and the tracker's seed load on a hop. An entry at
position 1 spans two words and takes two accesses. A request is served whole
before the next one starts. A pending seed load goes before a pending host
access. A host access waits with ``cfg_ready`` low until it is served. A
readback that follows a write of the same entry returns the written value,
because the host link issues one configuration request at a time.

5. Top level
============

5.1 ADC receiver
----------------

Each ``adc_lane`` captures its antenna's eight data pins on both edges of
adc_clk beside its pads. Each adc_clk cycle brings 16 bits: the rising edge
carries bits 7:0 of the cycle's pair and the falling edge bits 15:8. The frame
pin is high in the first adc_clk cycle of each five-cycle frame and is sampled
on the rising edge. A frame carries 80 bits, ``F[16 j + 15 : 16 j]`` in its
cycle ``j``, which hold four samples: sample ``m`` is ``F[20 m + 19 : 20 m]``
with I in bits 9:0 and Q in bits 19:10. The four antennas' frames are aligned.
A lane's reset ends at the second rising edge of adc_clk after ``adc_rst_n``
is released, so a frame pin sampled at the first or second edge is ignored
and the lane starts on the next frame pin. It restarts its cycle count on
every frame pin.

The ``adc_fifo`` has one write pointer for all four antennas and four banks of
eight 20-bit entries, so an entry is 80 bits. Each complete sample set is
written on adc_clk, four in every five cycles. The pointers are 4-bit Gray
counts, each synchronized into the other clock by a ``sync_2ff`` and registered
at its source, as the reference "Asynchronous FIFO design" describes in its
answer. The reader on clk_div4 starts once it sees a synchronized fill of at
least 3 and then reads every cycle. It stops and waits for a fill of 3 again
if it ever finds the FIFO empty. At equal sample rates on both sides this
keeps the fill between 2 and 6 at any adc_clk phase.

5.2 Sample distribution
-----------------------

The FIFO read data goes to the four partitions through two clk_div4 register
stages, the same for every antenna. The top also keeps a 24-bit count of
clk_div4 cycles since reset (the time base) and records its value each time
the FIFO reader starts (START_TIME register).

5.3 Combiner
------------

The combiner runs on clk_div2 and takes the registered ``slot_*`` of all four
partitions together. For every slot it runs the following sequence.

.. table:: Combiner slot states

   ==========  ====================================================================================
   state       action
   ==========  ====================================================================================
   IDLE        on a live sample with energy ``E > DET_THRESHOLD``, start ACQUIRE with this sample
   ACQUIRE     accumulate the per-antenna preamble correlation for 16 samples, then either request
               the replay or return to IDLE
   REPLAY      decode the replayed samples, ignore the slot's live samples, go to LIVE after
               ``pre_last``
   LIVE        decode the slot's live samples until the reply's bits are complete
   ==========  ====================================================================================

The energy of a live sample is ``E = sum over a of |vi_a| + |vq_a|``. The
preamble pattern ``P`` (16 bits, PREAMBLE register) gives ``p_k = +1`` where
``P[k]`` is 1 and ``-1`` otherwise. For ``k = 0 .. 15`` of ACQUIRE, with
``b = sat10(v >>> 6)`` as in the partition, each antenna accumulates
``C_a = C_a + p_k b_a`` (I and Q, 15 bits each). After the sixteenth sample the
combiner sums ``V = sum over a of |Ci_a| + |Cq_a|``. If ``V > VALID_THRESHOLD``
it takes the weights ``w_a = sat10(C_a >>> WEIGHT_SHIFT)``, stamps the reply
with the time base of the clk_div2 cycle in which the first ACQUIRE sample
entered the combiner, and sends ``pre_req`` for the slot to all four
partitions in the same cycle. Otherwise the slot returns to IDLE.
The stamp exceeds START_TIME + ``n`` by 8 at lane positions 0 and 1 and by 9
at positions 2 and 3, where ``n`` is the index, among the reads since the
reader's latest start, of the sample that completes the reply's first ACQUIRE
output.

Replayed samples of a slot arrive oldest first from the preamble's first
sample, each with its slot on ``pre_id``, and the replays of several slots
interleave. Each replayed or live sample ``b_a`` of a slot in REPLAY or LIVE gives
the combined value ``y = sum over a of (wi_a bi_a + wq_a bq_a)`` (the real part
of ``conj(w) b``), which is 25 bits. The first 16 samples are the preamble and
are not decoded.

The matched filter decodes FM0 (``M = 1``) and Miller (``M = 2, 4, 8``). The
chip length is ``R`` samples (1, 2, 4 or 8) and a bit lasts ``2 M R``
samples. Sample ``j`` of a bit is weighted by the subcarrier sign
``u_j = -1`` if ``(j div R)`` is odd and ``M > 1``, else ``+1``. Each bit sums
``h1 = sum of u_j y_j`` over its first half and ``h2`` over its second half
(32 bits). The bit is the inversion flag ``(h1 < 0) xor (h2 < 0)`` for Miller
and its complement for FM0. The reply has ``REPLY_BITS`` bits (4 to 64, a
multiple of 4).

When the last bit is decided the combiner forms a tag record: slot, time
stamp, the bits (first bit first), and for each antenna the phase of ``C_a``
(8 bits) and its magnitude ``|Ci_a| + |Cq_a|`` (16 bits, saturated). The phase
comes from a shared vectoring CORDIC. If ``Ci < 0`` the vector is negated and
the angle starts at 2048, else at 0 (12-bit angle, 4096 is one turn). For
``k = 0 .. 7``: if ``q >= 0`` then ``i, q = i + (q >>> k), q - (i >>> k)`` and
the angle adds ``A[k]``, else ``i, q = i - (q >>> k), q + (i >>> k)`` and the
angle subtracts ``A[k]``, with ``A = 512, 302, 160, 81, 41, 20, 10, 5``. The
phase is bits 11:4 of the angle (wrapping). The record goes to the record
queue when the queue has room, and the slot then returns to IDLE. Records leave in the order their last
bits are decided, and a slot whose record still waits for the CORDIC starts
no new detection. If the last bit is decided during the
replay, the rest of the replay is ignored and the slot returns to IDLE after
``pre_last``.

DET_THRESHOLD and det_en apply to each live sample in IDLE, PREAMBLE to each
ACQUIRE sample as it arrives, and VALID_THRESHOLD and weight_shift at the
decision after the sixteenth ACQUIRE sample. A reply that is open when the
miller or chip field or REPLY_BITS is written is decoded under both settings,
so its bits and the sample at which it ends are free.

The combiner checks on every input cycle that the four partitions agree on
``slot_valid`` and ``slot_id``, and on ``pre_valid``, ``pre_last`` and ``pre_id``. A
disagreement sets the sticky ALIGN_ERROR bit of the STATUS register. It also
counts the live slot samples that it receives (SAMPLES register). A replayed
sample that comes with a live one is taken in its place, since the live sample
belongs to a held slot (section 4.5) and is counted all the same.

5.4 Host link
-------------

The host link receives nibble packets on host_clk, moves them to clk_div2
through an inbound FIFO with Gray pointers, and decodes them on clk_div2. The
decoder executes one command at a time: register writes and reads of the top,
and configuration requests to the partitions, which it holds until
``cfg_ready``. A read answers with one response packet, and every request
gets exactly one response (a read of an address that does not exist answers
zero). The record queue and the response wait on clk_div2. The transmitter
runs on clk_div4: it takes a whole packet from the clk_div2 side through a
level handshake that holds the packet until the clk_div4 side has taken it,
and shifts it out a nibble a clk_div4 cycle. A waiting response goes before a
waiting record. Packets are separated by at least one idle cycle.

``host_tx_*`` are launched on the rising edge of clk_div4, and tx_clk rises one
clk_core period earlier through the same pad type and load, so the data
changes about 7.8 ns after the tx_clk edge at the pins.

6. Modes and test
=================

There are two modes: ``func``, and ``shift`` (scan shift at 25 MHz on ref_clk
with ``test_mode`` high, the dividers and both outside clocks bypassed by the
clock muxes). ``test_mode`` changes only while all three reset pads are
asserted and at least 10 ref_clk cycles after ``core_rst_n`` fell, once the
generator has stopped the divided clocks and asserted the domain resets.
With ``test_mode`` high every reset net is driven from its pad instead of its
synchronizer, so shifted data never resets a register, and every SRAM has
``A_MEN`` low. With ``test_mode`` high and ``scan_en`` low the registers take
their functional inputs and every clock runs from ref_clk. The host link then
takes packets on ``host_rx_*`` at the rising edges of ref_clk from the first
cycle after the reset pads are released, answers each READ on ``host_tx_*``
one nibble per ref_clk cycle, and TIME counts ref_clk cycles. Each partition
has two scan chains on ``scan_in[1:0]`` and ``scan_out[1:0]``, declared in its
RTL with the outputs tied low until the chains are stitched in the layout. The top has two chains of its own, and the
chip has ``scan_in[9:0]`` and ``scan_out[9:0]``. Chains do not cross clock
domains without a lockup latch, and no chain ends on a synchronizer's first
stage.

7. Floorplan and power
======================

The die is about twice as tall as wide. The four partitions stand in one
column, channel 0 at the north, with 50 um channels between them. The ADC
receiver fills a narrow west strip, each ``adc_lane`` beside its own pads and
partition, with its FIFO bank next to that partition's ``smp_*`` pins. The
east strip holds the combiner at mid-height, the host link beside the host
pads, and the clock generator at its south end beside the ref_clk pad. Top signals route on Metal1 to Metal5 and
cross between partitions only through the channels.

Inside a partition the data flows west to east. The calibration memory lies
along the north edge with its pins facing south, and the two preamble buffers
lie side by side along the south edge, mirrored so their pins face north. The
conditioning and the mixer lanes sit west, the decimators and the tracker
east between the macros.

The die area follows from the measured areas and the built ring. The west
pad row (3,540 um with its I/O fillers) needs a core 3,500.28 um tall
(926 rows) inside the ring, whose inset is 330 um by the kit's recommended
rule Pad.dR (runs/chip_ring_inset.rst). The column of four partitions,
three channels and two 40 um margins must fit in that height, which caps a
partition at 817.57 um; the partition takes 214 rows of core (816.48 um
with its margins) and 1370.88 um of width at 64%. Since the carrier
tracker's mend (section 4.4) and the interleaved replays (section 4.5) that
is above the partition's area goal (design review DR-32 and DR-37).
The top's own cells (636,310 um2 at release 1.2's synthesis with the scan
flops counted, 90,468 um2 of them in the ADC receiver; release 1.3's
synthesis is 1,374 um2 smaller) fill the west strip at its minimum of 60 um
and an east strip at 60%, the highest top density that routed
(runs/chip_dataflow.rst section 4). The table gives the floor that this
leaves, measured on the layout of runs/chip_record_length.rst, whose top
cells take 642,679 um2.

.. table:: Die area floor from the measured areas and the built ring

   ============================================  =====================
   item                                          value
   ============================================  =====================
   core height, west pad row                     3,500.28 um
   partition, 214 rows at 64%                    1370.88 x 816.48 um
   west strip, minimum                           60.00 um
   east strip, top cells at 60%                  263.04 um
   core                                          1693.92 x 3500.28 um
   die, ring inset 330 um                        2354.40 x 4165.56 um
   die area                                      9.81 mm2
   ============================================  =====================

The built die of runs/chip_record_length.rst is this floor. The records
that keep their own length (interface, section 4.2) widen the east strip by 4.32 um
against release 1.7's die of 2350.08 um (9.79 mm2). Release 1.5's die
was 2275.20 um wide (9.48 mm2), and before the tracker's mend the floor was
2249.28 um wide (9.37 mm2). The earlier
estimate of about 9.3 mm2 took the top's cells at their routed area and a
core 3.57 mm tall with a 330 um ring; against it the core is 0.07 mm
shorter and the east strip wider by the cells that the scan flops add. A
smaller die needs a top density above 60%, where the channels overflowed
(65%: 250 tracks), or partitions denser than 64%. A 7 mm2 die under the
same ring leaves 3.6 mm2 of core, less than the four partitions alone.
Release 1.1's die was 10.49 mm2.

The partition grid uses Metal5 and TopMetal1 straps, with Metal5 crossing the
SRAM supply pins on Metal4 and the partition's supply pins on TopMetal1. The
top grid uses TopMetal1 and TopMetal2 and joins each partition from TopMetal2.
The static IR drop limit of 3% per rail is shared as 1.0% in the partition and
2.0% at the top.

8. Clock distribution
=====================

The generator sits at the south end of the east strip, beside the ref_clk
pad. Three matched trunks run north from it and are tapped at equal latency
at each partition's clock pins and at the top's local trees. As built, each
trunk is an H-tree of sg13g2_inv_16 cells about 600 um apart, placed from
the partition pins by its own script ahead of the tree builder, in three
lanes just outside the partitions' halo. Each clock mux drives its trunk and
a root buffer of the top registers' tree, which the tree builder makes alone
and which is delayed to end 1.15 ns after the partition pins in the
builder's estimate; the top registers that launch into the partitions get a
delay of their own. Inside the partition each clock has a trunk of its own
from its pin to four quadrant taps, with local trees under the taps; the
clock gates hang on gate drivers at the taps, beside a local root for the
other loads, and each gate sits in the middle of its registers. The
ADC FIFO read side hangs on the top tree of clk_div4, since that tree meets
its limit, so the separate west branch of the first plan is not built. The
falling-edge ADC capture flops get a tree of their own. The last column
gives the routed chip of runs/chip_gate_taps.rst.

.. table:: Clock budget at the slow corner

   ===============================================  =================  =========================  ======================
   figure                                           specification      plan                       built
   ===============================================  =================  =========================  ======================
   ref_clk pad to partition clock pins              none               2.0 to 2.6 ns              1.82 to 1.89 ns
   ref_clk pad to top registers                     3.5 ns max         3.2 ns                     up to 3.41 ns
   ref_clk pad to partition registers and SRAMs     5.9 ns max         3.2 to 3.8 ns, partition   3.05 to 3.32 ns, trees
                                                                       tree 1.2 ns                1.23 to 1.47 ns
   arrival at a partition's three clock pins        none               equal within 0.1 ns        twelve pins within
                                                                                                  0.072 ns (0.042 fast)
   partition's three trees                          none               equal within 0.1 ns        means within 0.02 ns
   skew within a domain                             0.6 ns             0.6 ns across both levels  0.26 ns, adc_clk 0.32
   skew among clk_core, clk_div2, clk_div4 at a     0.6 ns             0.5 ns                     0.23 ns
   crossing pair
   ===============================================  =================  =========================  ======================

The partition trees miss the plan's 1.2 ns. In release 1.2 the clk_div2
registers behind the partition's clock gates took 1.0 to 1.3 ns below
their taps, and the other clocks were matched to them
(runs/chip_flat_partition.rst section 2). With the gates on the taps the
trunk still takes about 0.5 ns to the eastern taps and the gated branches
about 0.8 ns below them (runs/partition_gate_taps.rst,
runs/chip_gate_taps.rst section 3).

Skew figures are arrival differences at each corner without derates. The 5%
OCV on the paths that do not share a clock branch (about 2 ns each side) costs
about 0.2 ns of slack on each single-cycle handoff, and the hold budget of
those paths carries it.

9. Timing budgets
=================

9.1 Latency
-----------

The latency from the FIFO read of the sample that completes a decimation
window to the clk_div2 edge at which the combiner input register takes the
slot's output is budgeted in clk_div4 cycles against the limit of 12 beyond
the decimator's group delay. Every antenna's path has the same registers, so
the latency is equal for all four by construction, and the combiner checks it
on every cycle (ALIGN_ERROR).

.. table:: Latency budget

   ===========================================================  ===============
   segment                                                      clk_div4 cycles
   ===========================================================  ===============
   FIFO read to partition input register                        2
   conditioning                                                 2
   handoff, NCO and mixer, lane position offset included        2
   decimator pipeline beyond its group delay                    1
   tracker and canceller                                        2
   slot output to combiner input register                       1
   wait for a clk_div2 slot at 9 to 12 slots                    0.5
   total                                                        10.5
   ===========================================================  ===============

The testbench measures it for every slot from the record time stamps and the
START_TIME register.

9.2 Ports
---------

The chip's port budgets are the specification's and are counted at the pins.
ADC inputs have 1.5 to 6.0 ns of input delay from each adc_clk edge. Host
inputs have 3 to 18 ns from host_clk. Host outputs need 14.0 ns setup and
3.0 ns hold at the pins against tx_clk, with 10 pF. Setup uncertainty is
0.25 ns and hold uncertainty 0.05 ns on every clock, with 5% OCV.

A partition input arrives at most 40% of its clock period after the clock at
the partition pin, and a partition output leaves at most 40% of the period
after it. Synchronizer crossings carry a ``set_max_delay`` of at most 7.8 ns
with ``-ignore_clock_latency``, as the reference "How do you calculate Fifo
depth for Asynchronous clock having same frequency ?" bounds the crossing's
data path.

10. Derived sizes and margins
=============================

10.1 Rates
----------

An ADC lane carries 16 bits per adc_clk cycle, 640 Mb/s per antenna, which is
20 bits at 32 MS/s. A partition takes one sample per clk_div4 cycle, and each
slot gives one output per 8 samples, 4 MS/s. At ``SLOTS = 8`` the tracker and
the buffer take 8 outputs in 16 clk_div2 cycles, and at 12 slots 12 in 16.

10.2 FIFO depth
---------------

Both FIFO sides run at 32 MS/s. The reader starts at a synchronized fill of 3,
which lags the true fill by up to two clk_div4 and one adc_clk cycle, and the
writer's gap of one cycle in five moves the fill by one more. The fill stays
between 2 and 6 of the 8 entries.

10.3 Replay backlog
-------------------

A slot writes one sample in every 16 clk_div2 cycles. With ``h`` held slots
the FIFO can send in ``16 - SLOTS + h`` cycles of 16, the cycles without a
tracker write and those of the held slots, while the held slots write ``h``
samples, so the replays together gain ``16 - SLOTS`` samples in every slot
period. The fetches get the cycles of 16 that no write takes, ``F = 16 -
SLOTS`` up to 10 slots and ``F = 16 - ceil(2 SLOTS / 3)`` above, where only
two writes in three take the macros (8 at 12 slots). A fetch takes up to
three samples, so the fetches keep up with the sends while ``3 F`` exceeds
``16 - SLOTS + h``, which holds at every ``SLOTS`` and ``h`` (24 against 16
at 12 slots). Without paired writes 12 slots would leave ``F = 4``, 12
samples in a period, no more than twelve held slots write, and the replays
of twelve slots detecting together would not end.

The fetches serve the held slots in turn. After its first fetch, each fetch of
a slot starts at row position 0 and takes three samples while the slot has
three unread. One turn of ``h`` fetches sends at most ``3 h`` samples, which
takes at most ``3 h / (16 - SLOTS + h)`` slot periods, 2.25 at 12 held slots
of 12. In that time the slot writes at most 2.25 samples and its replay
reads 3, so each held slot gains on its writes in every turn, from its first
fetch on. A start is therefore read within about one turn of its request,
at an age of 16 samples plus at most three, against the 64 that the buffer
holds. Since no start is older than 64, the 7-bit counts never wrap between a
start and its write count.

The table gives the largest start age that the replay testbench measures at
each ``SLOTS`` (samples that have left live past the start when its first
replayed sample leaves), with all slots requesting within one slot period
(case A) and with every slot requesting again 16 of its samples after each
``pre_last``, the densest succession that the combiner can make (case D), and
the latest first sample of a lone request (make check-replay, recorded in
runs/partition_replay.rst). The model of the buffer gives at most 19 over
every request order at all 16 phases of a slot period (make check-model).

.. table:: Replay start ages measured

   =======  ===============  ===============  ===========================
   SLOTS    all at once      in succession    first sample, lone request
   =======  ===============  ===============  ===========================
   4        17               17               125.0 ns
   5        17               17               125.0 ns
   6        17               17               125.0 ns
   7        17               17               125.0 ns
   8        18               17               125.0 ns
   9        18               17               125.0 ns
   10       18               18               156.2 ns
   11       18               18               156.2 ns
   12       18               18               187.5 ns
   =======  ===============  ===============  ===========================

10.4 Host link load
-------------------

A tag record of 64 bits is 48 nibbles, 1.5 us on the outbound link. A reply of
64 bits at ``R = 1`` and FM0 lasts 128 samples, 32 us, so eight slots give at
most one record every 4 us. The link carries at most one record of ``N`` bits
every ``8 + N/4 + 25`` clk_div4 cycles, the packet and its idle cycle. Records
that come faster fill the record queue and then wait in the combiner, and
their slots detect no new reply meanwhile.

A READ's response leaves up to three clk_div2 cycles (24 ns) later than with
a register for each partition, since the readback of channel 0 passes the
whole column
(interface, section 4.5). Against the 656 ns of a response on the outbound
link and the rule below of one READ in flight, the read rate falls by under
4% and the record rate is unchanged.

The inbound link has no flow control, so the host keeps two rules
(interface, section 4.1). A READ is sent only after the response to the
previous READ has ended, which keeps one response at most in flight, and the
response has a register of its own ahead of the record queue. WRITE packets
may follow each other at the packet rate of 22 host_clk cycles. The decoder
takes one nibble per clk_div2 cycle and stops only while a request waits for
``cfg_ready``, which is at most one seed load and one calibration access of
two memory accesses each, under 20 clk_div2 cycles (320 ns). The host
delivers at most 8 nibbles in that time, so the 16 entries of the inbound
FIFO never fill. A host that streams READs breaks the first rule: responses
of 21 nibbles at 32 MHz (656 ns each) then fall behind requests of 5 nibbles
(200 ns), the decoder stalls on the waiting response, and nibbles that find
the FIFO full are lost and show as bad packets (STATUS bit 2). A lost nibble
can be the last of a packet, and the decoder then drops the next packet with
it.

10.5 Carrier offset and leakage
-------------------------------

The range of the two loops comes from the reference model, at the reset
shifts of CTRL (ki 6, kp 2, lshift 8) with track_en and leak_en set
(CTRL = 0x8263), since the reset value 0x8260 leaves both loops off. Each run
feeds one antenna of slot 2 with the exciter's tone at the slot's FREQ word
plus an offset, from sample 0, with noise of 1 LSB rms on I and on Q, for
8192 outputs (2.048 ms). Every point is run at 256 starting phases of the
tone, evenly spaced over a turn, each with its own draw of the noise, and a
correction is used four samples after its output (section 4.4).
Offsets are in FREQ units (1.907 Hz), and the level is the tone's amplitude
in ADC LSB. The criteria are the following.

* The leakage is cancelled when ``|vi| + |vq|`` of the slot output stays below
  1024 from output 256 (64 us) to the end of every run. 1024 is a quarter of
  the reset DET_THRESHOLD, so the residues of four antennas together cannot
  start a detection. A tone below about 45 LSB stays below it uncancelled.
* An offset is pulled in when ``fcorr``, averaged over 64 outputs, stays
  within 64 units (122 Hz) of the offset over the last 1024 outputs of every
  run.

The table gives, for each level, the offsets of each sign up to which every
run meets each criterion, on the grid 0, 125, 250, 375, 500, 750, 1000, 1500,
2000, 3000, 4000, 6000 and 8000 units, and the largest error of ``fcorr`` at
offset 0 after output 256, which the tracker's acquisition sets.

.. table:: Loop range at the reset shifts

   ===========  =================  =================  ===============================
   level (LSB)  offsets cancelled  offsets pulled in  largest fcorr error at offset 0
   ===========  =================  =================  ===============================
   64           -6000 to +4000     -375 to +375       705 (1.34 kHz)
   128          -2000 to +2000     -1500 to +1500     985 (1.88 kHz)
   192          -1500 to +1000     -3000 to +3000     1219 (2.33 kHz)
   256          none               -4000 to +4000     1340 (2.56 kHz)
   320          none               -6000 to +4000     1345 (2.57 kHz)
   384          none               -6000 to +6000     1278 (2.44 kHz)
   448          none               -8000 to +8000     1167 (2.23 kHz)
   480          none               -8000 to +8000     1102 (2.10 kHz)
   ===========  =================  =================  ===============================

The tracker pulls in the exciter's carrier at every level, over a range that
grows with the level, because the detector's gain is proportional to the
carrier it reads. Once the carrier is pulled in, the canceller's estimate stands
still and its residue stays small. The residue grows with the product of the
tracker's remaining error and the level, so at high levels the frequency
swings of acquisition leave residues above the limit. From 256 LSB the
leakage is not cancelled within 64 us even at offset 0, and the canceller's
seed from the calibration memory must then bring the estimate close
beforehand.

The figures are printed by ``python3 model/pull_in.py``, run from the
repository root, in about 14,000 processor-seconds. With ``--check`` the
script fails unless every offset within each range of this table meets its
criterion in every run (``make check-pull-in``).
