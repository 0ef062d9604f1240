.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and packets of both levels
.. ---------------------------------------------------------------------------

==========================
BSR receiver: interface
==========================

1. Chip pins
============

The chip pins of ``bsr_top`` are listed below by edge. Every signal pin has its
own pad. Antenna ``a`` uses ``adc_data[8a+7:8a]`` and ``adc_frame[a]``.

.. table:: Chip pins

   ==================  ===  =====  ========  ==========================================================
   pin                 dir  width  edge      function
   ==================  ===  =====  ========  ==========================================================
   adc_clk             in   1      west      ADC clock, 40 MHz, from the board reference of ref_clk
   adc_frame           in   4      west      frame start of each antenna, high in the first cycle of five
   adc_data            in   32     west      ADC data, DDR, 8 pins per antenna (antenna 0 at the north)
   host_clk            in   1      east      host clock, 25 MHz, asynchronous
   host_rx_valid       in   1      east      inbound packet in progress
   host_rx_data        in   4      east      inbound nibble
   tx_clk              out  1      east      forwarded clock, clk_div4's phase one clk_core period early
   host_tx_valid       out  1      east      outbound packet in progress
   host_tx_data        out  4      east      outbound nibble
   scan_out            out  10     east      scan chain outputs
   ref_clk             in   1      south     reference clock, 128 MHz (scan clock in shift mode)
   core_rst_n          in   1      south     core reset, active low
   adc_rst_n           in   1      south     ADC reset, active low
   host_rst_n          in   1      south     host reset, active low
   test_mode           in   1      south     scan mode, changes only under reset (section 5)
   scan_en             in   1      south     scan shift enable
   scan_in             in   10     north     scan chain inputs
   ==================  ===  =====  ========  ==========================================================

adc_clk gives five cycles in every 16 ref_clk cycles, at any phase to ref_clk.
Should it run slow, the FIFO reader stops on an empty FIFO and restarts
without losing a sample. adc_clk and host_clk may stop while their reset pad
is asserted.

ADC inputs are valid 1.5 to 6.0 ns after each adc_clk edge. Host inputs are
valid 3 to 18 ns after the rising edge of host_clk. Host outputs change on the
rising edge of clk_div4, about 7.8 ns after the rising edge of tx_clk at the
pins, and meet 14.0 ns setup and 3.0 ns hold there with a 10 pF load.

2. Partition ports
==================

Every ``antenna_channel`` port is registered inside the partition, and every
top signal to or from a partition is registered in the top. Resets are
asynchronous-assert inputs, timed for release.

.. table:: Partition ports

   ===============  ===  =====  =========  =======  ===================================================
   port             dir  width  clock      edge     function
   ===============  ===  =====  =========  =======  ===================================================
   clk_core         in   1                 east     128 MHz core clock
   clk_div2         in   1                 east     64 MHz divided clock
   clk_div4         in   1                 east     32 MHz divided clock
   rst_core_n       in   1      clk_core   east     reset of the clk_core domain
   rst_div2_n       in   1      clk_div2   east     reset of the clk_div2 domain
   rst_div4_n       in   1      clk_div4   east     reset of the clk_div4 domain
   core_phase       in   2      clk_core   east     clk_core cycle within the clk_div4 period
   smp_valid        in   1      clk_div4   west     sample present
   smp_i            in   10     clk_div4   west     sample, I
   smp_q            in   10     clk_div4   west     sample, Q
   slot_valid       out  1      clk_div2   east     tracker output present
   slot_id          out  4      clk_div2   east     slot of the output
   slot_i           out  16     clk_div2   east     scaled output, I
   slot_q           out  16     clk_div2   east     scaled output, Q
   pre_req          in   1      clk_div2   east     replay request
   pre_slot         in   4      clk_div2   east     slot to replay
   pre_valid        out  1      clk_div2   east     replayed sample present
   pre_last         out  1      clk_div2   east     last replayed sample of the slot
   pre_id           out  4      clk_div2   east     slot of the replayed sample
   pre_i            out  10     clk_div2   east     replayed sample, I
   pre_q            out  10     clk_div2   east     replayed sample, Q
   cfg_valid        in   1      clk_div2   east     configuration request
   cfg_write        in   1      clk_div2   east     1 for a write, 0 for a read
   cfg_addr         in   12     clk_div2   east     register or entry address
   cfg_wdata        in   64     clk_div2   east     write data
   cfg_ready        out  1      clk_div2   east     request can be accepted
   cfg_rvalid       out  1      clk_div2   east     read data present, one cycle
   cfg_rdata        out  64     clk_div2   east     read data
   test_mode        in   1      static     east     scan mode, SRAMs disabled
   scan_en          in   1      scan_clk   east     scan shift enable
   scan_in          in   2      scan_clk   east     scan chain inputs
   scan_out         out  2      scan_clk   east     scan chain outputs
   ===============  ===  =====  =========  =======  ===================================================

2.1 Configuration handshake
---------------------------

A request is accepted in a cycle in which ``cfg_valid`` and ``cfg_ready`` are
both high at the pins, and the requester holds its request until then. The
partition stores every request that it accepts, so a request accepted in the
cycle in which a seed load starts is served after the load. After it accepts
a request the partition holds ``cfg_ready`` low for at least one cycle, so a
requester that sees ``cfg_ready`` through a register may keep ``cfg_valid``
high for one cycle after the acceptance without a second request being taken. A read returns its
data with ``cfg_rvalid`` high for exactly one cycle, after the request and
before the next request is accepted. ``cfg_ready`` stays low from an accepted
read until its ``cfg_rvalid``, while a calibration access or seed load is in
progress, and during reset. A write gives no response. A read of an address
that does not exist returns 0, and a write to one is ignored.

2.2 Slot and replay outputs
---------------------------

``slot_valid`` is high for one cycle with each tracker output. ``pre_valid`` is
high for one cycle with each replayed sample, and ``pre_id`` gives the slot of
that sample. A replay requested by ``pre_req`` (one cycle, with ``pre_slot``)
delivers the slot's samples oldest first, from the sample 16 before the slot's
next ``slot_valid``, until the sample marked by ``pre_last``. A request taken
in the three clk_div2 cycles before a ``slot_valid`` of its slot starts one
sample later, since that sample is already in the buffer. Replayed samples
carry ``slot_i >>> 6`` and ``slot_q >>> 6`` of the same samples, and the first
live sample after ``pre_last`` follows it by at least one cycle. The first
replayed sample follows the request within 250 ns when no other slot is held.

A request holds its slot from the next cycle until the slot's ``pre_last``. A
request for a held slot, or for a slot at or above ``SLOTS``, is ignored. The
replays of the held slots run side by side, so their samples interleave, each
slot's in order. ``pre_valid`` is high in the same cycle as ``slot_valid``
only when ``slot_id`` is a held slot. The receiver then takes the replayed
sample, because the held slot's live sample also reaches it in the replay.

3. Partition registers
======================

The partition registers are on clk_div2 and are reached through ``cfg_*``.
Reset values apply after ``rst_div2_n``. Bits outside the listed fields read 0,
and writes to them are ignored. A register write takes effect within
four clk_div2 cycles of its acceptance. Samples already in the data path at
that time may use either the old or the new value, and that order is free.

.. table:: Partition register map

   ===================  =======  ====  =========  =================================================================
   address              name     type  reset      fields
   ===================  =======  ====  =========  =================================================================
   0x000                CTRL     rw    0x8260     [0] track_en, [1] leak_en, [7:4] ki, [11:8] kp, [15:12] lshift
   0x001                IQ       rw    0x400      [11:0] gain (1024 is unity), [27:16] phase (signed)
   0x002                HOP      rw    0          [3:0] slot, [13:8] channel; a write starts a seed load
   0x003                INFO     ro    note 1     [3:0] SLOTS, [7:4] LANES
   0x004                SAMPLES  ro    0          [31:0] valid samples taken since reset, wrapping
   0x100 + s            FREQ     rw    0          [23:0] frequency word of slot ``s`` (signed, turns times 2^24
                                                  per sample)
   0x400 + 64 s + c     CAL      rw    none       [41:0] calibration entry of slot ``s``, channel ``c`` (c < 50)
   ===================  =======  ====  =========  =================================================================

Note 1: the INFO register gives the elaborated ``SLOTS`` and ``LANES``.

Addresses with ``s >= SLOTS`` or ``c >= 50`` do not exist. A HOP write whose
slot or channel does not exist stores the value and starts no load. The
calibration entries are not reset.

3.1 Requests that meet
----------------------

.. table:: Calibration memory

   ======================================  ===========================================================
   requests                                outcome
   ======================================  ===========================================================
   seed load and host access pending       the seed load is served first
   host access in progress, HOP written    the access completes, then the load
   HOP write, then CAL write of the entry  the load reads the old entry, the write then takes effect
   CAL write, then CAL read of the entry   the read returns the written value
   CAL write, then HOP of the entry        the load reads the written value
   ======================================  ===========================================================

.. table:: Preamble buffer

   =====================================  ===========================================================
   requests                               outcome
   =====================================  ===========================================================
   tracker write and replay fetch         the write takes the macros, the fetch waits one cycle
   replay reaches the write count         the sample sent last carries ``pre_last``
   request during a replay                held, its replay runs beside the others
   =====================================  ===========================================================

4. Host link
============

4.1 Inbound packets
-------------------

A packet is a run of consecutive host_clk cycles with ``host_rx_valid`` high,
one nibble a cycle, most significant nibble first. Packets are separated by at
least one cycle with ``host_rx_valid`` low.

.. table:: Inbound packets

   ======  ======  =======================================  =======
   opcode  name    nibbles after the opcode                 length
   ======  ======  =======================================  =======
   0x1     WRITE   address (4), data (16)                   21
   0x2     READ    address (4)                              5
   ======  ======  =======================================  =======

A packet with another opcode or another length is dropped and sets STATUS
bit 2. The host sends a READ only after the response to its previous READ has
ended. WRITE packets may follow each other at the packet rate.

4.2 Outbound packets
--------------------

``host_tx_valid`` is high for each nibble of a packet, one nibble a clk_div4
cycle, most significant nibble first, with at least one idle cycle between
packets.

.. table:: Outbound packets

   ======  ========  ==================================================================  ==================
   opcode  name      nibbles after the opcode                                            length
   ======  ========  ==================================================================  ==================
   0xA     RESPONSE  address of the READ (4), data (16)                                  21
   0xC     RECORD    slot (1), time stamp (6), bits (N/4), then for antennas 0 to 3:     8 + N/4 + 24
                     phase (2), magnitude (4)
   ======  ========  ==================================================================  ==================

``N`` is the reply length that REPLY_BITS set when the record's last bit was
decided, so a later write changes neither the length nor the bits of a record
that waits in the combiner or the record queue. The first decoded bit is the
most significant bit of the first bits nibble. A waiting RESPONSE goes before a waiting RECORD. Every READ
gets exactly one RESPONSE, and the RESPONSE to a broadcast READ carries its
address 0x4xxx.

4.3 Address map
---------------

.. table:: Host address map

   ================  ===================================================================
   address           target
   ================  ===================================================================
   0x0000 - 0x0FFF   partition 0, ``cfg_addr`` = address bits 11:0
   0x1000 - 0x1FFF   partition 1
   0x2000 - 0x2FFF   partition 2
   0x3000 - 0x3FFF   partition 3
   0x4000 - 0x4FFF   all four partitions: writes go to all, a read answers from partition 0
   0x8000 - 0x80FF   top registers
   others            writes ignored, reads answer 0
   ================  ===================================================================

A broadcast write is complete when all four partitions have accepted it.

4.4 Top registers
-----------------

The top registers are on clk_div2. Reset values apply after ``core_rst_n``.
Bits outside the listed fields read 0, and writes to them are ignored.

.. table:: Top register map

   =======  ===============  ====  ========  ===============================================================
   address  name             type  reset     fields
   =======  ===============  ====  ========  ===============================================================
   0x8000   CTRL             rw    0x400     [0] det_en, [2:1] miller (0 FM0, 1 M2, 2 M4, 3 M8),
                                             [5:4] chip (R = 2^chip), [11:8] weight_shift
   0x8001   DET_THRESHOLD    rw    0x1000    [15:0] energy threshold
   0x8002   VALID_THRESHOLD  rw    0x1000    [19:0] correlation threshold
   0x8003   REPLY_BITS       rw    0x10      [4:0] bits in units of 4 (0 and 17 to 31 mean 16)
   0x8004   PREAMBLE         rw    0x1D2B    [15:0] preamble pattern, bit k for sample k
   0x8010   STATUS           rc    0         [0] align_error, [2] bad_packet (bit 1 reads 0);
                                             sticky, a write clears both
   0x8011   START_TIME       ro    0         [23:0] time base at the FIFO reader's latest start
                                             (after a reset, or after it found the FIFO empty)
   0x8012   TIME             ro    0         [23:0] time base, clk_div4 cycles since rst_div4_n
                                             was released, wrapping
   0x8013   SAMPLES          ro    0         [31:0] live slot samples received by the combiner
                                             since reset, one per slot output in any state, wrapping
   0x8014   RECORDS          ro    0         [15:0] records put in the record queue since reset,
                                             wrapping
   0x8015   INFO             ro    note 1    [3:0] SLOTS
   =======  ===============  ====  ========  ===============================================================

det_en gates only the start of a detection, so a reply already in ACQUIRE,
REPLAY or LIVE completes after det_en is cleared.

The record queue holds four records. A finished record waits in the combiner
until the queue has room, so no record is lost.

4.5 Readback latency
--------------------

The partitions' read data reaches the decoder down the column as one 64-bit
word. Each of four clk_div2 stages registers the word of the stage above,
ORed with its own partition's ``cfg_rdata`` where that partition's
``cfg_rvalid`` is high, and ``cfg_rvalid`` is chained alike. The decoder has
one read in flight and only the addressed partition raises ``cfg_rvalid``, so
the OR returns the addressed word, and a partition that is held in reset adds
a word of 0. The table gives the clk_div2 cycles from a partition's
``cfg_rvalid`` to the decoder; the response then leaves as before.

.. table:: Readback latency by channel

   =======  ================  ==========================
   channel  stages passed     cycles more than channel 3
   =======  ================  ==========================
   0        4                 3
   1        3                 2
   2        2                 1
   3        1                 0
   =======  ================  ==========================

``cfg_ready`` keeps its single register, on which the handshake of section
2.1 counts. The chain's registers take the top's clk_div2 reset.

5. Reset and mode behaviour at the ports
========================================

.. table:: Ports during reset

   ===========  ====================================================================================
   reset        behaviour at the ports
   ===========  ====================================================================================
   core_rst_n   from 8 clk_core cycles after the pad falls: ``host_tx_valid`` low, no packet in
                progress is finished; ``cfg_ready`` low at every partition; the FIFOs hold nothing
                valid; tx_clk high after a whole last phase
   adc_rst_n    the ADC lanes discard their pins; the FIFO reader presents nothing and restarts at a
                fill of 3 after the reset
   host_rst_n   inbound nibbles are discarded and a packet that is not yet whole is dropped; outbound
                traffic goes on
   ===========  ====================================================================================

A packet is taken if its first nibble is sampled 88 ns or more after the later
release of host_rst_n and core_rst_n (two host_clk periods and the pad's
7.8 ns to its synchronizer). host_rst_n drops only a packet that is not yet
whole. A whole command completes, a broadcast WRITE in all four partitions.
A WRITE whose last nibble came fewer than 10 host_clk cycles before
host_rst_n falls may be lost whole. Whether a packet cut short by any reset
sets STATUS bad_packet is free.

``test_mode`` changes only while all three reset pads are asserted and at
least 10 ref_clk cycles after ``core_rst_n`` fell, when the divided clocks
have stopped and the domain resets are asserted.

In shift mode the chip pins ``scan_in`` and ``scan_out`` carry ten chains, and
the functional outputs hold no meaning.
