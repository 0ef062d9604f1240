.. ---------------------------------------------------------------------------
.. integration.rst : chip integration notes of the BSR receiver
.. ---------------------------------------------------------------------------

================================
BSR receiver: integration notes
================================

1. Die and pads
===============

1.1 Design
----------

The BSR receiver is the digital back end of a four-antenna UHF RFID reader
in IHP SG13G2. The die has a ring of 95 bond pads. The ADC bus enters on the
west edge, the host link and the scan outputs leave on the east edge, the
reference clock, the resets and the test pins enter on the south edge, and
the scan inputs enter on the north edge. The top level ``bsr_top`` holds the
pad ring, the clock generator, the reset synchronizers, the ADC receiver,
the combiner and the host link. Four copies of the hardened partition
``antenna_channel`` stand in one column between a narrow west strip and the
east strip, ``u_channel_0`` at the north and ``u_channel_3`` at the south.
Function, formats and registers are specified in "BSR receiver: design
specification" and "BSR receiver: interface".

The design is not signed off. The misses that stay open are listed in
section 8.

The main figures of the routed die are given below.

.. table:: Die

   ==============================  ====================================  ======================================
   figure                          value                                 source
   ==============================  ====================================  ======================================
   die                             2,354.40 x 4,165.56 um (9.81 mm2)     runs/chip_record_length.rst section 5
   pad ring, each side             330 um                                runs/chip_ring_inset.rst section 2
   partition outline               1,370.88 x 816.48 um                  runs/partition_replay.rst section 6
   channels between partitions     47.04 um                              make check-channels
   standard cells, final netlist   40,940                                runs/chip_record_length.rst section 5
   signal wire                     3,669,000 um on Metal2 to Metal5      runs/chip_record_length.rst section 5
   ==============================  ====================================  ======================================

The ring width is the bond pad (70 um), its distance from the die edge
(60 um, the kit's recommended rule Pad.dR against the seal ring), the I/O
cell (180 um) and the gap to the core ring (20 um). The core supply VDD
is 1.2 V nominal. Timing is signed off at 1.08 V and 125 C (slow), 1.20 V
and 25 C (typical) and 1.32 V and -40 C (fast), with the kit's I/O library
at an IOVDD of 3.0, 3.3 and 3.6 V in the same corners.

1.2 Pad ring
------------

Each signal has a pad of its own, 59 inputs and 16 outputs. Each pad cell is
80 um wide along its edge, and a 10 um I/O filler stands beside each supply
pad, because some supply pads break the kit's rules where they abut. The
pad cells' VDD, VSS, IOVDD and IOVSS rings join by abutment through the
kit's I/O fillers. A 70 x 70 um bond pad (``bondpad_70x70``) is placed over
each pad cell and carries the port pin on TopMetal2. The cells of the ring
are listed below.

.. table:: Pad ring cells

   ==============  =====================  =====  ==========================================
   kind            cell                   count  connection
   ==============  =====================  =====  ==========================================
   input           sg13g2_IOPadIn         59     pad to core (``p2c``)
   output          sg13g2_IOPadOut30mA    16     core (``c2p``) to pad, 30 mA drive
   core supply     sg13g2_IOPadVdd        6      VDD, two on each long edge, one on each
                                                 short edge
   core ground     sg13g2_IOPadVss        6      VSS, placed as VDD
   I/O supply      sg13g2_IOPadIOVdd      4      IOVDD, one on each edge
   I/O ground      sg13g2_IOPadIOVss      4      IOVSS, one on each edge
   corner          sg13g2_Corner          4      ring supplies only
   bond pad        bondpad_70x70          95     one over each pad cell
   ==============  =====================  =====  ==========================================

The host data outputs (``host_tx_valid``, ``host_tx_data``) and the scan
outputs are driven by a buffer placed at the core edge nearest to their
pad. This holds the output pads' core inputs within the 0.2 ns input slew
range of the pad tables.

1.3 Pads by edge
----------------

Pads are placed in groups in the order of the tables below, each group
centred on its anchor (a partition, the channel below a partition, or a
strip) where its neighbours allow. Order counts from the north on the west
and east edges and from the west on the north and south edges. A bus is
listed in pad order, so ``adc_data[7:4]`` places bit 7 first. The pad
coordinates are those of the chip's DEF and LEF views (section 7).

The west edge holds 43 pads.

.. table:: West edge, north to south

   ========  ==================  ===================  ===========  ===================================
   order     pad                 cell                 anchor       signal or supply
   ========  ==================  ===================  ===========  ===================================
   1 to 4    adc_data[7:4]       sg13g2_IOPadIn       u_channel_0  ADC data, antenna 0
   5         adc_frame[0]        sg13g2_IOPadIn       u_channel_0  frame start, antenna 0
   6 to 9    adc_data[3:0]       sg13g2_IOPadIn       u_channel_0  ADC data, antenna 0
   10        VDD                 sg13g2_IOPadVdd      channel 0    core supply
   11        VSS                 sg13g2_IOPadVss      channel 0    core ground
   12 to 15  adc_data[15:12]     sg13g2_IOPadIn       u_channel_1  ADC data, antenna 1
   16        adc_frame[1]        sg13g2_IOPadIn       u_channel_1  frame start, antenna 1
   17 to 20  adc_data[11:8]      sg13g2_IOPadIn       u_channel_1  ADC data, antenna 1
   21        IOVDD               sg13g2_IOPadIOVdd    channel 1    I/O supply
   22        adc_clk             sg13g2_IOPadIn       channel 1    ADC clock
   23        IOVSS               sg13g2_IOPadIOVss    channel 1    I/O ground
   24 to 27  adc_data[23:20]     sg13g2_IOPadIn       u_channel_2  ADC data, antenna 2
   28        adc_frame[2]        sg13g2_IOPadIn       u_channel_2  frame start, antenna 2
   29 to 32  adc_data[19:16]     sg13g2_IOPadIn       u_channel_2  ADC data, antenna 2
   33        VDD                 sg13g2_IOPadVdd      channel 2    core supply
   34        VSS                 sg13g2_IOPadVss      channel 2    core ground
   35 to 38  adc_data[31:28]     sg13g2_IOPadIn       u_channel_3  ADC data, antenna 3
   39        adc_frame[3]        sg13g2_IOPadIn       u_channel_3  frame start, antenna 3
   40 to 43  adc_data[27:24]     sg13g2_IOPadIn       u_channel_3  ADC data, antenna 3
   ========  ==================  ===================  ===========  ===================================

The east edge holds 28 pads.

.. table:: East edge, north to south

   ========  ==================  ===================  ===========  ===================================
   order     pad                 cell                 anchor       signal or supply
   ========  ==================  ===================  ===========  ===================================
   1 to 2    scan_out[1:0]       sg13g2_IOPadOut30mA  u_channel_0  scan outputs of partition 0
   3         VDD                 sg13g2_IOPadVdd      channel 0    core supply
   4         VSS                 sg13g2_IOPadVss      channel 0    core ground
   5 to 6    scan_out[3:2]       sg13g2_IOPadOut30mA  u_channel_1  scan outputs of partition 1
   7         IOVDD               sg13g2_IOPadIOVdd    channel 1    I/O supply
   8 to 9    scan_out[9:8]       sg13g2_IOPadOut30mA  channel 1    scan outputs of the top
   10        IOVSS               sg13g2_IOPadIOVss    channel 1    I/O ground
   11 to 12  scan_out[5:4]       sg13g2_IOPadOut30mA  u_channel_2  scan outputs of partition 2
   13 to 14  scan_out[7:6]       sg13g2_IOPadOut30mA  u_channel_2  scan outputs of partition 3
   15        VDD                 sg13g2_IOPadVdd      channel 2    core supply
   16        VSS                 sg13g2_IOPadVss      channel 2    core ground
   17        host_clk            sg13g2_IOPadIn       u_channel_3  host clock
   18        host_rx_valid       sg13g2_IOPadIn       u_channel_3  inbound packet in progress
   19 to 22  host_rx_data[3:0]   sg13g2_IOPadIn       u_channel_3  inbound nibble
   23        tx_clk              sg13g2_IOPadOut30mA  u_channel_3  forwarded host clock
   24        host_tx_valid       sg13g2_IOPadOut30mA  u_channel_3  outbound packet in progress
   25 to 28  host_tx_data[3:0]   sg13g2_IOPadOut30mA  u_channel_3  outbound nibble
   ========  ==================  ===================  ===========  ===================================

The south edge holds 10 pads.

.. table:: South edge, west to east

   ========  ==================  ===================  ===========  ===================================
   order     pad                 cell                 anchor       signal or supply
   ========  ==================  ===================  ===========  ===================================
   1         VDD                 sg13g2_IOPadVdd      west strip   core supply
   2         VSS                 sg13g2_IOPadVss      west strip   core ground
   3         adc_rst_n           sg13g2_IOPadIn       column       ADC reset, active low
   4         host_rst_n          sg13g2_IOPadIn       column       host reset, active low
   5         core_rst_n          sg13g2_IOPadIn       column       core reset, active low
   6         test_mode           sg13g2_IOPadIn       column       test mode
   7         scan_en             sg13g2_IOPadIn       column       scan shift enable
   8         IOVDD               sg13g2_IOPadIOVdd    east strip   I/O supply
   9         ref_clk             sg13g2_IOPadIn       east strip   reference clock, scan clock
   10        IOVSS               sg13g2_IOPadIOVss    east strip   I/O ground
   ========  ==================  ===================  ===========  ===================================

The north edge holds 14 pads.

.. table:: North edge, west to east

   ========  ==================  ===================  ===========  ===================================
   order     pad                 cell                 anchor       signal or supply
   ========  ==================  ===================  ===========  ===================================
   1         IOVDD               sg13g2_IOPadIOVdd    west strip   I/O supply
   2         IOVSS               sg13g2_IOPadIOVss    west strip   I/O ground
   3 to 12   scan_in[0:9]        sg13g2_IOPadIn       column       scan inputs, bit 0 first
   13        VDD                 sg13g2_IOPadVdd      east strip   core supply
   14        VSS                 sg13g2_IOPadVss      east strip   core ground
   ========  ==================  ===================  ===========  ===================================

2. Clocks
=========

2.1 Sources
-----------

The chip takes three clocks at its pads. ref_clk is the reference of the
clk_core family and also the scan clock. adc_clk is derived from the board
reference of ref_clk at any phase (interface, section 1), and host_clk is
asynchronous to both. No duty cycle or jitter limit is set
beyond the clock uncertainty (0.25 ns for setup, 0.05 ns for hold) and the
5% derate on cells and wires.

.. table:: Clock sources

   ==========  ========  =====  ===========  ==================================================
   clock       pad       edge   period (ns)  use
   ==========  ========  =====  ===========  ==================================================
   clk_core    ref_clk   south  7.8125       reference of clk_core, clk_div2, clk_div4, tx_clk
   adc_clk     adc_clk   west   25.0         ADC capture on both edges, FIFO write side
   host_clk    host_clk  east   40.0         host receive, inbound FIFO write side
   scan_clk    ref_clk   south  40.0         shift mode only, every register
   ==========  ========  =====  ===========  ==================================================

2.2 Generated clocks
--------------------

The generator ``u_clock_gen`` sits at the south end of the east strip, beside
the ref_clk pad, where a script sets it after global placement. A 2-bit
counter on ref_clk and three decode flops make the divided clocks, and the
clk_core branch passes a delay cell (``sg13g2_dlygate4sd1_1``) matched to
the decode flops' clock-to-output, so that the four clocks leave the
generator together. Each clock then passes one ``clock_mux``, which selects
the delayed ref_clk while ``test_mode`` is high. adc_clk and host_clk pass
muxes (``u_adc_mux``, ``u_host_mux``) that also select ref_clk in test
mode. The generated clocks are defined at the mux outputs as given below.

.. table:: Generated clocks, functional mode

   ========  ====================================  ==========================================
   clock     defined at                            waveform
   ========  ====================================  ==========================================
   clk_div2  ``u_clock_gen/u_div2_mux/u_cell/X``   ref_clk divided by 2
   clk_div4  ``u_clock_gen/u_div4_mux/u_cell/X``   ref_clk divided by 4
   clk_tx    ``u_clock_gen/u_tx_mux/u_cell/X``     ref_clk edges 7, 11 and 15, which is
                                                   clk_div4 one clk_core period early
   tx_clk    port ``tx_clk``                       clk_tx divided by 1, forwarded to the host
   ========  ====================================  ==========================================

Paths among clk_core, clk_div2 and clk_div4 are all timed as related
clocks. The adc_clk to clk_div4 and host_clk to clk_div2 crossings, in both
directions, run only into two-stage synchronizers and into FIFO words that a
synchronized Gray pointer qualifies. They carry a maximum delay of 7.8 ns
with clock latency ignored and no hold check. In shift mode scan_clk is
defined on ref_clk, and tx_clk is a clock generated at its pin from ref_clk
divided by 1.

2.3 Insertion and skew
----------------------

Insertion is counted from each clock's own pad without derates, on the
parasitics that sign-off extracts (``make clock-tree-bsr_top`` on the chip of
runs/chip_gate_taps.rst). The clk_core family is clk_core, clk_div2 and
clk_div4. Matched trunks of sg13g2_inv_16 reach the twelve partition clock
pins (1.82 to 1.89 ns, slow), and inside each partition a trunk of each
clock runs from its pin to four quadrant taps, where the clock gates hang
on gate drivers beside a local root for the other loads; the partition's
trees take 1.23 to 1.47 ns. The top registers' trees end 1.2 to 1.6 ns
after the pins.
The generator's own registers sit at the root of clk_core and start at
0.46 ns (slow).

.. table:: Clock insertion from the pad (ns)

   =================  ======================  ============  ============  ============  =====
   clock              sinks                   slow          typical       fast          limit
   =================  ======================  ============  ============  ============  =====
   clk_core           top registers           0.46 to 3.29  0.30 to 2.11  0.20 to 1.43  3.5
   clk_div2           top registers           3.15 to 3.41  2.04 to 2.21  1.40 to 1.51  3.5
   clk_div4           top registers           3.04 to 3.28  1.99 to 2.17  1.39 to 1.54  3.5
   clk_core family    partition registers     3.05 to 3.32  2.01 to 2.19  1.42 to 1.56  5.9
   clk_div2           partition SRAMs         3.14 to 3.27  2.06 to 2.15  1.45 to 1.53  5.9
   clk_core family    twelve partition pins,  0.072         0.033         0.042         0.1
                      spread
   adc_clk            top registers           2.13 to 2.47  1.40 to 1.57  0.94 to 1.07  none
   host_clk           top registers           2.31 to 2.40  1.45 to 1.49  0.97 to 0.99  none
   tx_clk             pad pin                 5.18          3.21          2.27          none
   =================  ======================  ============  ============  ============  =====

Skew is the capture less the launch latency over register pairs joined by
a data path, at each corner, across both levels. A pair across a partition
edge counts the partition's own tree on one side only. The worst figures
are given below.

.. table:: Worst skew (ns)

   ===============================  ========  ========  ========  =====
   domain or crossing               slow      typical   fast      limit
   ===============================  ========  ========  ========  =====
   clk_core                         0.129     0.080     0.075     0.6
   clk_div2                         -0.258    0.136     -0.145    0.6
   clk_div4                         0.199     0.160     0.134     0.6
   crossings among the three        -0.230    0.138     0.112     0.6
   host_clk                         0.021     0.026     0.026     0.6
   adc_clk, fall to rise capture    0.323     0.161     0.121     0.6
   ===============================  ========  ========  ========  =====

The adc_clk input pad's falling edge takes about 0.55 ns longer than its
rising edge at the slow corner. The falling-edge capture flops therefore
have a tree of their own, and the rising-edge tree is delayed to end within
0.35 ns of them.

3. Resets
=========

There are three reset pads, each active low and asynchronous at the pin.
Each pad is synchronized at the top once for each clock that it resets, by
a ``reset_sync`` with asynchronous assertion and a two-stage synchronous
release. The minimum assertion lengths below are those of the design
specification (section 3.2). Each covers the slowest clock that the reset
must clear with at least four edges.

.. table:: Resets

   ==========  =======================================  ============================  =====================================
   pad         clears                                   minimum assertion             synchronization
   ==========  =======================================  ============================  =====================================
   core_rst_n  divider counter, clk_core, clk_div2      24 ref_clk cycles (187.5 ns)  ``u_reset_core`` on clk_core, then
               and clk_div4 domains of the top and of                                 one release of the three domain
               all partitions, both crossing FIFOs                                    resets by the generator
   adc_rst_n   ADC lanes, ADC FIFO (both sides)         8 adc_clk cycles (200 ns)     ``u_reset_adc`` on adc_clk, and two
                                                                                      stages on clk_div4 at the FIFO read
                                                                                      side
   host_rst_n  host receiver, inbound FIFO (both        8 host_clk cycles (320 ns)    ``u_reset_host`` on host_clk, taking
               sides), the decoder's packet in                                        host_rst_n and core_rst_n together,
               progress                                                               and two stages on clk_div2 at the
                                                                                      read side
   ==========  =======================================  ============================  =====================================

When core_rst_n falls the divider finishes its period, so clk_div2, clk_div4
and tx_clk end on a whole phase and stop high. ``rst_core_n``,
``rst_div2_n`` and ``rst_div4_n`` are asserted one clk_core period after the
last divided edge, 7 to 8 clk_core cycles after the pad, while the divided
clocks stand still, so no SRAM or register of a divided domain takes an edge
while its inputs clear. The calibration entries survive a core reset, and an
access that the reset interrupts leaves every other entry as it was. After
the release the counter starts first, and the three domain resets are
released together at an edge that all three clocks share, 26 to 27 clk_core
cycles after the pad, so all four partitions leave reset on the same edge.
The partitions receive these three resets as timed inputs.

An ADC lane leaves reset at the second rising edge of adc_clk after
adc_rst_n is released and starts on the next frame pin. The host receiver
takes a packet whose first nibble is sampled 88 ns or more after the later
release of host_rst_n and core_rst_n (interface, section 5). During an ADC
or host reset the read side of the
FIFO keeps its clock and stops at a clock edge. A core reset clears both
sides of both FIFOs at once.

In functional mode the reset pads carry a maximum delay of 7.8 ns to the
synchronizers and no hold check. In test mode each reset net passes a
``reset_mux`` that selects its pad, so the pads reset the registers
directly and the shift mode holds them high. The static check
``make check-reset-assertion`` shows that no ADC or host reset pad clears a
register of a running clk_core, clk_div2 or clk_div4 domain between its
edges, and that core_rst_n reaches no SRAM pin of the partitions through
asynchronous clears alone. ``make check-clock-gen`` simulates the
generator through core resets at every phase and through both mode
changes, and measures each clock phase and the order of the clocks' stop and
the resets' assertion. The minimum lengths, each reset
alone in traffic and an access in the first cycle after each release are
covered by the testbench runs ``min_resets``, ``core_reset``,
``adc_reset`` and ``host_reset`` (design review DR-2, DR-3 and DR-14).

4. Port timing
==============

4.1 Functional mode
-------------------

Every budget is counted at the pins. Inputs are driven by an
``sg13g2_buf_8`` and each output carries 10 pF. ``test_mode`` and
``scan_en`` are held low. The constraints of the functional mode are given
below.

.. table:: Chip ports, functional mode

   ==============================  ==========  ================================  ========  ========
   ports                           clock       constraint                        min (ns)  max (ns)
   ==============================  ==========  ================================  ========  ========
   adc_data, adc_frame             adc_clk     input delay, rise and fall edges  1.5       6.0
   host_rx_valid, host_rx_data     host_clk    input delay, rising edge          3.0       18.0
   host_tx_valid, host_tx_data     tx_clk      output delay                      -3.0      14.0
   core_rst_n, adc_rst_n,          none        maximum delay to the              none      7.8
   host_rst_n                                  synchronizers, no hold check
   scan_in[7:0], scan_in[9]        clk_core    input delay, nominal              0.0       3.125
   scan_in[8]                      adc_clk     input delay, nominal              0.0       3.125
   scan_out[0], [2], [4], [6],     clk_div2    output delay                      0.0       0.0
   [8]
   scan_out[1], [3], [5], [7]      clk_div4    output delay                      0.0       0.0
   scan_out[9]                     host_clk    output delay                      0.0       0.0
   test_mode, scan_en              none        held low                          none      none
   ==============================  ==========  ================================  ========  ========

ADC inputs are valid 1.5 to 6.0 ns after each adc_clk edge, and host inputs
3 to 18 ns after the rising edge of host_clk. The host must see 14.0 ns of
setup and 3.0 ns of hold at its pins against tx_clk. ``host_tx_*`` are
launched on the rising edge of clk_div4, and tx_clk rises one clk_core
period earlier through the same pad type and load, so the data changes
about 7.8 ns after the tx_clk edge at the pins. In functional mode scan_in
reaches only the scan muxes, which scan_en holds on their functional
inputs, and scan_out is strobed by no receiver, so their budgets are
nominal.

The worst sign-off slack of each mode and corner on the routed chip of
runs/chip_gate_taps.rst is given below.

.. table:: Sign-off slack, chip of release 1.3 (ns)

   =====  ========  ========  ========
   mode   corner    setup     hold
   =====  ========  ========  ========
   func   slow      +0.268    +0.459
   func   typical   +1.858    +0.273
   func   fast      +2.783    +0.165
   shift  slow      +2.625    +0.371
   shift  typical   +3.233    +0.273
   shift  fast      +3.535    +0.165
   =====  ========  ========  ========

The worst functional setup path is scan_in[7] into ``u_channel_3`` at its
nominal budget, and the worst hold path at the fast corner runs in the
clock generator's divider (count[1] to div4_q). In shift mode the worst
setup path is scan_in[8] into a falling-edge ADC capture flop. Flat timing
of both levels is met by make flat-timing-bsr_top, with setup +0.342 ns
(functional, slow) and hold +0.097 ns (both modes, fast). The host outputs leave the following margins.

.. table:: Host outputs against tx_clk at the pins (ns)

   ==================================  ========  ========  ==========================================
   timing                              setup     hold      source
   ==================================  ========  ========  ==========================================
   flat timing, slow and fast corner   +5.42     +5.32     make flat-timing-bsr_top on the chip of
                                                           runs/chip_gate_taps.rst (design review
                                                           DR-7)
   pad tables, kit extraction rules,   +5.15     +7.12     runs/chip_third_route.rst section 3
   slow corner
   ==================================  ========  ========  ==========================================

The output pads take the delays below at 10 pF by the kit's tables. The
chip uses the 30 mA pad.

.. table:: Output pad delay at 10 pF, rise and fall (ns)

   ========  ============  ============  ============  =================  =====================================
   pad       slow          typical       fast          slow transition    source
   ========  ============  ============  ============  =================  =====================================
   4 mA      8.64 / 8.61   5.40 / 5.19   3.73 / 3.59   14.2               runs/chip_third_route.rst section 3
   16 mA     4.26 / 4.05   2.58 / 2.25   1.82 / 1.49   3.76               runs/chip_third_route.rst section 3
   30 mA     4.10 / 3.91   2.52 / 2.18   1.81 / 1.45   2.44               runs/chip_third_route.rst section 3
   ========  ============  ============  ============  =================  =====================================

4.2 Shift mode
--------------

In shift mode ``test_mode`` and ``scan_en`` are high and the three reset
pads are held high. Every clock is scan_clk on ref_clk at 40 ns, and the
adc_clk and host_clk pads are not used. The tester drives the inputs and
strobes the outputs at the pins by the budgets below.

.. table:: Chip ports, shift mode

   =====================================  ==========  ===============================  ========  ========
   ports                                  clock       constraint                       min (ns)  max (ns)
   =====================================  ==========  ===============================  ========  ========
   scan_in, adc_data, adc_frame,          scan_clk    input delay                      4.0       16.0
   host_rx_valid, host_rx_data
   scan_out, host_tx_valid,               scan_clk    output delay                     0.0       16.0
   host_tx_data
   tx_clk                                 none        generated clock at the pin,      none      none
                                                      not strobed
   core_rst_n, adc_rst_n, host_rst_n      none        held high                        none      none
   test_mode, scan_en                     none        held high                        none      none
   =====================================  ==========  ===============================  ========  ========

The tester drives scan_in at most 16 ns after the scan_clk edge and holds
it at least 4 ns, and strobes scan_out 16 ns ahead of the next edge. That
leaves 24 ns for the pad, the route to the farthest chain end and the clock
insertion on either side. tx_clk is not strobed in shift mode, because its
falling edge at half the period leaves about 1.5 ns for the output pad,
which takes 3.9 ns or more at the slow corner with 10 pF at any drive
strength. Flat timing of both levels in shift mode meets setup by
+1.249 ns at the slow corner and hold by +0.196, +0.105 and +0.056 ns at the
slow, typical and fast corners (runs/chip_third_route.rst section 4).

4.3 Partition ports
-------------------

The views of ``antenna_channel`` (section 7) are timed against the budgets
below. An input arrives at most 40% of its clock period after the mean
register clock inside the partition, and an output leaves at most 40% after
it, which leaves the top 60% as the maximum output delay. Minimum delays are
0, so the hold margin at the top registers belongs to the top. Inputs are
driven by an ``sg13g2_buf_4`` and outputs carry 20 fF.

.. table:: Partition port budgets

   ==========  ===========  ==============  ===============  ================================================
   clock       period (ns)  input max (ns)  output max (ns)  ports
   ==========  ===========  ==============  ===============  ================================================
   clk_core    7.8125       3.125           4.6875           rst_core_n, core_phase, test_mode, scan_en,
                                                             scan_in, scan_out (functional mode)
   clk_div2    15.625       6.25            9.375            rst_div2_n, pre_req, pre_slot, cfg_valid,
                                                             cfg_write, cfg_addr, cfg_wdata, slot_*,
                                                             pre_valid, pre_last, pre_id, pre_i, pre_q,
                                                             cfg_ready, cfg_rvalid, cfg_rdata
   clk_div4    31.25        12.5            18.75            rst_div4_n, smp_valid, smp_i, smp_q
   scan_clk    40.0         16.0            24.0             every port (shift mode, one clock on the three
                                                             clock pins)
   ==========  ===========  ==============  ===============  ================================================

The partition passes sign-off with +1.028 ns of setup (functional mode,
slow corner) and +0.075 ns of hold (shift mode, fast corner)
(runs/antenna_channel_signoff.rst section 3). The clock-to-output of
``slot_valid`` at the smallest load reads 1.62, 1.02 and 0.69 ns in the
slow, typical and fast views (runs/antenna_channel_first_route.rst section
7). Note that the partition's SDC reads the sign-off installation's Tcl
procedures for the mean register clock (``at_mean_arrival``), so it can be
read only where that installation is present.

5. Test mode and scan
=====================

5.1 Test mode
-------------

``test_mode`` is a static pin. It must change only while all three reset
pads are asserted. The chip testbench asserts the resets, changes
``test_mode`` 8 ref_clk cycles later and releases the resets 8 cycles after
that. With ``test_mode`` high every clock runs from ref_clk, each reset net
is driven from its pad instead of its synchronizer, so shifted data never
resets a register, and the SRAMs are disabled (``A_MEN`` low). With
``test_mode`` high and ``scan_en`` low the registers take their functional
inputs. The host link then takes packets on ``host_rx_*`` at the rising
edges of ref_clk and answers each READ on ``host_tx_*`` one nibble per
ref_clk cycle, and the TIME register counts ref_clk cycles.

``scan_en`` selects the scan input of the scan flops and reaches them
through a buffer tree built by placement repair. It is held high while the
chains shift and low in functional mode.

5.2 Chains
----------

The chip has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``.
Each partition has two chains. The top has two more, stitched by location
in bands 30 um high, with a lockup latch (``sg13g2_dllrq_1``) at each change
of clock tree. Synchronizer stages and the generator's six flops on the raw
ref_clk are not scan flops. Each top chain ends on a flop with a reset, so
that its scan_out pin is known once the chip is reset. The chains are
listed below.

.. table:: Scan chains

   ========  =========  ===========  =========================================  ======  =======  ==========================================
   scan_in   scan_out   level        clock trees in chain order                 flops   lockups  source
   ========  =========  ===========  =========================================  ======  =======  ==========================================
   2k        2k         u_channel_k  clk_core, clk_div2                         1,646   1        runs/antenna_channel_first_route.rst
                                                                                                 section 1
   2k + 1    2k + 1     u_channel_k  clk_div2, clk_div4                         1,645   1        runs/antenna_channel_first_route.rst
                                                                                                 section 1
   8         8          bsr_top      adc_clk falling edge, adc_clk, clk_div4,   3,064   3        runs/chip_second_route.rst section 1
                                     clk_core, clk_div2
   9         9          bsr_top      clk_div2, host_clk                         3,063   1        runs/chip_second_route.rst section 1
   ========  =========  ===========  =========================================  ======  =======  ==========================================

``k`` is the partition (0 to 3). The ten chains hold 19,291 flops and pass
the shift simulation (make scan-bsr_top, runs/chip_second_route.rst section
3). The top chains were rebuilt on the third routed chip, where
make scan-bsr_top and make scan-antenna_channel pass
(runs/chip_third_route.rst section 5). The chain lengths of that layout
were not recorded.
The falling-edge ADC flops hand over to the rising-edge ones of the same
clock with half a cycle to spare and need no lockup latch.

5.3 Shift timing
----------------

The chains shift at 25 MHz on ref_clk (40 ns), with the tester timing of
section 4.2. The shift simulation of the routed netlists (make
scan-antenna_channel and make scan-bsr_top) applies each input bit 10 ns
after the rising edge and strobes each output 30 ns after it, inside those
windows. The partition alone meets shift setup by +14.568 ns and hold by
+0.075 ns (runs/antenna_channel_signoff.rst section 3). The chip figures are
those of section 4.2.

6. Power and IR drop
====================

The chip's grid uses TopMetal1 and TopMetal2 with a core ring on both
layers, fed at the six VDD and six VSS pads, and joins each partition from
TopMetal2. The ring spans 18 um on each side: two 8 um TopMetal1 lines 2 um
apart on the east and west sides, and two 6.5 um TopMetal2 lines 5 um apart
on the north and south sides, since the kit's rule TM2.bR asks for 5 um
beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(make check-wide-space-bsr_top). The partition grid uses Metal5 and TopMetal1. The static IR drop
limit of 3% per rail is shared as 1.0% in the partition and 2.0% at the
top. Power comes from the activity of the testbench's workload run. The
figures are given below.

.. table:: Power and IR drop

   ==================================  =====================================  ======================================
   figure                              value                                  source
   ==================================  =====================================  ======================================
   chip power, workload                125.6 mW, each partition 23.9 mW       runs/chip_gate_taps.rst section 4
   chip power, second routed chip      119.8 mW, of which 92.1 mW in the      runs/chip_second_route.rst section 4
                                       four partitions
   partition power, typical corner     23.04 mW (clock 3.86 mW, SRAMs         runs/antenna_channel_signoff.rst
                                       0.44 mW)                               section 5
   partition leakage                   0.006 mW                               runs/antenna_channel_signoff.rst
                                                                              section 5
   IOVDD power                         not measured
   peak supply current                 not measured
   static IR drop, chip, VDD           0.75%, 9.03 mV (limit 2.0%)            runs/chip_gate_taps.rst section 4
   static IR drop, chip, VSS           0.63%, 7.61 mV (limit 2.0%)            runs/chip_gate_taps.rst section 4
   static IR drop, partition, VDD      0.04%, 0.44 mV (limit 1.0%)            runs/chip_gate_taps.rst section 4
   static IR drop, partition, VSS      0.03%, 0.33 mV (limit 1.0%)            runs/chip_gate_taps.rst section 4
   dynamic IR drop                     not measured
   ==================================  =====================================  ======================================

The drops of the two levels add to 0.79% on VDD against 3%; the chip's
share was 0.42% in release 1.1 and 1.11% in release 1.2, with the
four-cut via stacks under the TopMetal1 straps, and its worst point now
lies at a buffer of the top's clk_core root. The partition's drop is taken with ideal supplies at the 25 pin
shapes of each rail on TopMetal1. The activity comes from a simulation without cell
delays, so glitch power is left out. No simultaneous switching analysis of
the output pads was run. An estimate from the kit's drive currents gives
about 0.77 A with the 30 mA pads and 0.41 A with the 16 mA pads when the
sixteen east outputs switch together (runs/chip_third_route.rst section 3).

7. Hand-off views
=================

7.1 Views
---------

Both levels are handed off as views written from their final routed
databases into ``build/views/antenna_channel/`` and ``build/views/bsr_top/``.
The views of each level are listed below.

.. table:: Views of each level

   ===============  =============================  =========================================================
   view             files                          made from
   ===============  =============================  =========================================================
   GDS              one                            the filled final GDS of the level (``make final-<level>``),
                                                   the chip with the partitions, the seal ring, the metal
                                                   fill on Metal1 to Metal5 and the Activ and GatPoly fill
   LEF              one                            abstract of the final database, occupied layers bloated
   Liberty          one per mode (func, shift)     final database with the SPEF of the corner and the
                    and corner (slow, typ, fast)   mode's SDC without its driving cells
   netlist          one                            final netlist, scan chains and lockup latches included
   SPEF             one per corner                 final database, extracted as given below
   SDC              one per mode                   ``sdc/<level>_func.sdc`` and ``sdc/<level>_shift.sdc``
   ===============  =============================  =========================================================

Each Liberty view is written in a separate layout-tool session with only
its corner loaded, because with several corners loaded each view takes the
slow corner's clock-to-output. The driving cells are taken out of the SDC
first, since the slow library's buffer would otherwise count in every arc.
The parent's tree delivers the clock, so the views carry no source latency
and the partition's tree (1.23 to 1.47 ns at the slow corner) lies inside
its arcs. At the chip the top timed with the partition's views agrees with
flat timing on every handoff within 3 ps, in every mode and corner
(make flat-timing-bsr_top on the chip of runs/chip_gate_taps.rst).

The SPEF of each corner comes from one extraction of the final database
with the flow platform's rules, which sign-off also uses, after the cut
layers take the technology LEF's via resistances (20 ohm for Via1 to Via4,
where the flow's database holds 2 ohm). The slow corner takes that
capacitance times 1.12 and the fast corner times 0.88, as sign-off scales
it. On a few nets of the partition the views' SPEF lies within 1.5% of
sign-off's own for nets above 20 fF and within 17% under 2 fF, and the
chip's total capacitance within 0.2%. The same files feed the partition's
timing views that the top reads, the project's clock tree check and flat
timing. The closing ECO extracts the level's DEF on OpenROAD instead, as
sign-off does, because a routed chip had one net that OpenROAD split in two
from the DEF and the layout tool joined whole (runs/chip_reset_staging.rst
section 5). The extraction runs without the pad Liberty
loaded, since with it the layout tool adds the pad cells' pin metal (about
1.5 pF) to every pad net.

The reports written with the views, in ``build/views/<level>/reports/``,
hold the worst paths, port slack and clock domains of each mode and corner,
and at the chip the insertion at the twelve partition clock pins.

7.2 Make targets
----------------

The views are built by make from the project root. Each target first
builds the final stage of its level, with the filled GDS.

.. table:: View targets

   ==================================  ==================================  ================================
   target                              builds first                        writes
   ==================================  ==================================  ================================
   ``make views-antenna_channel``      ``make final-antenna_channel``      ``build/views/antenna_channel/``
   ``make views-bsr_top``              ``make final-bsr_top``, which       ``build/views/bsr_top/``
                                       reads the routed partition
   ``make views``                      both of the above                   both folders
   ==================================  ==================================  ================================

8. Open misses
==============

Two misses stand open on the routed chip of runs/chip_record_length.rst,
under the keys ``bsr_top:goals:die_area_um2`` and
``antenna_channel:goals:die_area_um2`` in signoff/pending. The partition's
die grew with the carrier tracker's mend (design review DR-32) and the
interleaved replays (DR-37), and the chip's die with it.

.. table:: Open misses

   ===============================  ====================================  ======================  =========================================
   item                             figure                                limit                   source
   ===============================  ====================================  ======================  =========================================
   die area                         9.81 mm2                              7 mm2 (goal)            runs/chip_record_length.rst,
                                                                                                  runs/partition_replay.rst,
                                                                                                  runs/chip_flat_partition.rst,
                                                                                                  runs/chip_reshape.rst,
                                                                                                  runs/chip_ring_inset.rst,
                                                                                                  runs/chip_dataflow.rst
   partition die area               1,119,296 um2                         1,037,347 um2 (goal)    runs/partition_replay.rst
   ===============================  ====================================  ======================  =========================================

The die area is set by the 43 pads of the west edge, the column of four
partitions at 64% utilization, the top's cells at 60% and the pad ring at
the kit's recommended inset. The built die is the floor that these leave
(design specification, section 7). Release 1.1's die was 10.49 mm2, and
the earlier attempts routed at 10.18, 10.21 and 9.63 mm2.

In shift mode scan_out carries the chains' contents, and registers without
a reset (such as the host link's record entries) hold their power-up state
until written. A tester must flush every chain (3,067 flops at most) before
it compares scan_out.

The following items were not checked or stay open outside that table.

- No constraint mode covers a capture cycle with ``test_mode`` high and
  ``scan_en`` low.
- The partition's shift-mode constraints carry the top's pin skew of
  0.1 ns as a source latency range on scan_clk; the partition's own
  sign-off covers it (shift hold +0.094 ns at the fast corner in release 1.3).
- The partition's trees take 1.23 to 1.47 ns at the slow corner against
  the plan's 1.2 ns, with the clock gates hung on the partition's taps
  (1.52 to 1.71 ns in release 1.2); the chip's insertion and skew limits
  are met with them (runs/chip_gate_taps.rst section 3,
  runs/partition_gate_taps.rst).
- The separate west clock branch to the ADC FIFO (design review DR-9) is
  not built, since the top tree of clk_div4 meets the limit. The divider's
  own reset is not synchronized at the clock root (design review DR-18). The
  root's ``run`` flop follows ``run_core`` through its reset pin, and that
  assertion reaches the counter within the clk_core cycle untimed.
- The 16 mA output pad would halve the peak switching current on the east
  edge and stays a candidate change until a simultaneous switching analysis
  is run.
