.. ---------------------------------------------------------------------------
.. chip_third_route.rst : third routed chip, test-mode clocks and pad timing
.. ---------------------------------------------------------------------------

=====================================================
Chip: third route, test-mode clocks and pad timing
=====================================================

1. Result
=========

The chip was built again from synthesis with the generator's delay cell kept
and the scan bypass taken after it (commit ``0ae8aeb``), and routed again from
the clock tree with the shift-mode constraints of commit ``e56c81f``. The
partition was rebuilt from the same sources and is unchanged (its routed DEF
is identical). The router ends with no violation. Flat timing now passes in
both modes at every corner, and sign-off times the pads by the kit's tables.

.. image:: bsr_top_third_route.png
   :width: 200

.. table:: Routed chip

   ========================================== ==================================
   figure                                     value
   ========================================== ==================================
   die                                        2091.84 x 5012.28 um (10.49 mm2)
   global routing overflow                    53 tracks after repair, no gcell
                                              edge short
   router violations                          0
   signal wire                                3,500,261 um on Metal1 to Metal5
   vias                                       367,560
   cells in the final netlist                 39,009
   ========================================== ==================================

2. Test-mode clocks
===================

Flat timing of the second chip missed hold in shift mode by 0.083 ns (slow)
on 65 clk_div4 to clk_core handoffs inside the partitions. The arrivals at
the generator's muxes on that layout (slow corner, extracted) show the cause:

.. code-block:: text

   u_core_mux   A0  rise max 1.478      u_div2_mux   A0  rise max 1.343
   u_core_mux   A1  rise max 1.475      u_div2_mux   A1  rise max 1.055

The matched delay cell was missing from the layout. The floorplan's buffer
removal takes a kept cell of buffer function out like any other, and the tree
builder then put the core mux's bypass input on a leaf 0.42 ns later than the
divided clocks' bypass inputs. In shift mode clk_core therefore reached the
partitions late, and the handoffs from clk_div4 lost that much hold.

The fix keeps the cell (``set_dont_touch`` ahead of the buffer removal) and
takes the bypass of every clock_mux from its output, as the plan's clocking
section gives. With one common point, the test-mode skew among the clocks is
only the mismatch between the delay cell and the divider flops'
clock-to-output, which the root balance at the mux outputs carries into test
mode. The cell was chosen by swapping candidates on the placed chip and
reading the mux inputs at each corner:

.. table:: Delay cell against the divider flops at the mux inputs (ns, placed chip)

   ======================  ==============  ==============  ==============
   cell                    slow            typical         fast
   ======================  ==============  ==============  ==============
   divider flops           1.201           0.772           0.523
   sg13g2_dlygate4sd2_1    1.282 (+0.081)  0.827 (+0.055)  0.564 (+0.041)
   sg13g2_dlygate4sd1_1    1.199 (-0.002)  0.771 (-0.001)  0.524 (+0.001)
   sg13g2_buf_1            1.088 (-0.113)  0.703 (-0.069)  0.479 (-0.044)
   ======================  ==============  ==============  ==============

3. Pad timing in sign-off
=========================

The second chip's sign-off read the tx_clk output pad at 1.06 ns with 10 pF,
and the project's flat timing read 4.26 ns. The chip's corners and fillers
had been given the kit's placeholder Liberty view, which also defines every
I/O pad with a fixed 1 ns delay and 0.2 ns transition, and the timer took
the pads' delays from it. Sign-off's own report line shows the placeholder
figures:

.. code-block:: text

   2 10000.0000 0.2000 1.0596 23.2250 v u_pad_tx_clk.u_cell/pad (sg13g2_IOPadOut30mA)
   1    23.7679 0.2000 1.0500 21.0589 v u_pad_ref_clk.u_cell/p2c (sg13g2_IOPadIn)

The corners and fillers now have a view of their own
(flow/bsr_top/views/pad_fillers.lib). The flat timer's 4.26 ns is the kit's
table at 11.6 pF: the flow's extraction puts 1.62 pF on every pad net, where
the kit's extraction rules give 0.02 pF. Where that capacitance comes from
was not traced.

By the kit's tables, with 10 pF and the bond pad, the output pads take:

.. table:: Output pad delay, rise and fall, at 10 pF (ns)

   ========  ============  ============  ============  =====================
   pad       slow          typical       fast          slow transition
   ========  ============  ============  ============  =====================
   4 mA      8.64 / 8.61   5.40 / 5.19   3.73 / 3.59   14.2 (table ends at
                                                       10 pF)
   16 mA     4.26 / 4.05   2.58 / 2.25   1.82 / 1.49   3.76
   30 mA     4.10 / 3.91   2.52 / 2.18   1.81 / 1.45   2.44
   ========  ============  ============  ============  =====================

The host's budget (14.0 ns setup and 3.0 ns hold at the pins against tx_clk)
holds with every strength, since tx_clk and the data leave through the same
pad type: on the routed chip with the kit's rules, setup +5.15 ns and hold
+7.12 ns (30 mA, slow) against +5.14 and +7.09 ns (16 mA). No strength meets
the tester's strobe on tx_clk in shift mode: tx_clk is scan_clk there, its
falling edge at half the period leaves about 1.5 ns for the pad, and every
pad takes 3.9 ns or more at the slow corner. tx_clk is therefore a
generated clock at its pin in shift mode too, outside the strobe budget, and
the 30 mA pads stay. The 16 mA pad would halve the peak switching current on
the east edge (an estimate from the kit's drive currents: about 0.41 A
against 0.77 A with sixteen outputs switching together); no simultaneous
switching analysis was run, so this stays a candidate change.

4. Figures before and after
===========================

.. table:: Second and third chip

   ==========================================  ====================  ====================
   figure                                      second chip           third chip
   ==========================================  ====================  ====================
   flat timing, shift hold (slow, typ, fast)   -0.083, -0.071,       +0.196, +0.105,
                                               -0.052 ns             +0.056 ns
   flat timing, shift setup (slow)             -3.95 ns (tx_clk)     +1.249 ns
   flat timing, functional hold (fast)         +0.055 ns             +0.025 ns
   top register insertion (slow)               4.01 to 4.19 ns       3.89 to 4.11 ns
   partition clock pins, twelve (slow)         0.072 ns              0.133 ns
   adc_clk skew (slow)                         -1.21 ns              -1.25 ns
   ==========================================  ====================  ====================

The twelve partition clock pins came out 0.133 ns apart at the slow corner
and 0.107 ns at typical after routing, where the placed estimate of the pin
balance gave 0.066 ns. A scripted ECO on the routed database that resizes
the pin buffers and adds delay cells ahead of early pins was tried on a copy
of this layout and not taken into the flow. Its figures before the ECO
(0.453 ns slow) did not match the project's check (0.133 ns), since it read
the per-corner parasitics from the kit's rules rather than the flow's, and
the GDS merge from its database was not built.

The adc_clk skew comes from the input pad: its falling edge takes 0.64 ns
against 0.12 ns rising at the slow corner, at the transition that the SDC
gives the pad, so the falling-edge capture flops run late against the
rising-edge word registers. No fix was built in this pass.

5. Sign-off run
===============

The chip's full sign-off run on this layout (commit ``1adddab``, 62 minutes,
figures written to runs/signoff.csv) ends open on the listed rows only:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          24 of 24 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.38792 % (at most 2), drop/VSS 0.29 %
   OPEN  drc          3 of 8 items passed
           fail rule/M2.j: Min. global Metal2 density [%]: 35.00
           fail rule/M2Fil.h: 18, M3Fil.h: 17, M4Fil.h: 10, M5Fil.h: 18 windows of 800 x 800 um
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 1.0485e+07 (at most 7e+06)
   SIGNOFF OPEN bsr_top (not signed off): 28 passed; open: drc, goals

.. table:: Worst slack per mode and corner (ns, sign-off)

   =====  ========  ========  ========
   mode   corner    setup     hold
   =====  ========  ========  ========
   func   slow      +0.227    +0.320
   func   typical   +1.849    +0.183
   func   fast      +2.794    +0.107
   shift  slow      +1.640    +0.320
   shift  typical   +2.542    +0.183
   shift  fast      +3.013    +0.107
   =====  ========  ========  ========

The worst setup path in functional mode is scan_in[5] into the partition
u_channel_2 at its nominal 40% budget. The worst hold path is the top's
``pre_slot[2]`` handoff at the fast corner. The worst hold of the second
chip, +0.010 ns, was read with the placeholder pad delays and does not
compare.

The partition's full sign-off run on the rebuilt partition passes (SIGNOFF
PASS, 30 checks, 25 minutes, its die area goal of 1,037,347 um2 met at
1,035,323 um2). The project's checks ran on this layout: check-channels,
check-reset-assertion, check-signal-layers-bsr_top, scan of both levels, the
four-state runs, check-replay, flat-timing-bsr_top and the equivalence of
both levels pass, and clock-tree-bsr_top fails on the rows of section 4,
which stand in signoff/pending. A clean-clone run of the test command took
33.5 minutes and passed on the same commit.

Not run in this pass: the project's own metal fill for the partitions and the
chip (the density rows stay open), the partition reshape and the smaller
ring inset (the die area stays at 10.49 mm2), the plan's matched trunks, and
the ECO stage in the flow.
