.. ---------------------------------------------------------------------------
.. chip_signoff.rst : first full sign-off runs of the routed chip
.. ---------------------------------------------------------------------------

================================
Chip: first full sign-off runs
================================

1. Result
=========

This record is followed by runs/chip_second_route.rst, whose full run on the
second routed chip completed every check, the decks included.

The chip is not signed off. A full sign-off run of ``signoff/bsr_top.toml``
was made on the first routed chip (layout of commit ``f142d6a``, both modes,
all three corners). It failed on crossings, slack and clocks in shift mode,
the bond pad's missing views, the pad nets on TopMetal2, LVS and the register
comparison. The configuration faults and the seal ring were then mended, the
chip was rebuilt with shift-mode hold repair, and the checks that had failed
were run again on the final layout (commit ``b9d82ce``), whose main figures
are recorded in runs/signoff.csv. What still fails there stands in
signoff/pending. The partition passes its own full run
(runs/antenna_channel_signoff.rst).

2. Full run on the first routed chip
=====================================

Each check's line of the full run is given below, with its failing items
shortened::

    PASS  lock, design, size, structure, bench, placement, antenna, grid
    FAIL  crossings    7 of 9   reset/core_rst_n and other/core_rst_n match no crossing
    PASS  equiv        6 of 6   compared only with scan_en = 0
    PASS  coverage     3 of 3
    PASS  parasitics, electrical, corners, constrained, exceptions, sdc
    FAIL  slack        38 of 42 output_setup/shift/slow -2.2228 ns (ref_clk to tx_clk)
                                hold/shift/slow -2.0035 ns (host FIFO write_gray into its synchronizer)
    ERROR macros       11 of 13 bondpad_70x70 needs a lib and a model
    FAIL  clocks       17 of 19 port_skew/shift/slow/scan_clk 1.9562 ns (at most 1.2)
    PASS  power        5 of 5   each antenna_channel counts with the 23.04 mW of its own run
    FAIL  routing      5 of 6   top_layer: 75 nets above Metal5 (the pad nets on TopMetal2)
    PASS  gatesim      22 of 22
    PASS  ir           2 of 2   VDD and VSS fed at their six pads
    FAIL  lvs          19 of 24 4,711 faults at macro edges, 7 device faults, 1 short
    FAIL  rtl          5 of 6   1,370 of 6,016 registers differ, 160 unpaired in the slot control
    PASS  mutants      2 of 2   main draw 26 of 30, control draw 18 of 20

The LVS faults all lay on one line at y = 2058 um: the kit's seal ring script
draws its width argument along y, so the ring was 5012 um wide and 2092 um
tall and crossed the die. The DRC step of this run had not ended when this
record was written.

3. Fixes and runs on the final layout
=====================================

The table gives each failure of the full run, its fix and the run on the
final layout that shows the result.

.. table:: Failures of the full run and their state

   ============  ==========================================  ==========================================
   check         fix                                         result on the final layout
   ============  ==========================================  ==========================================
   crossings     reset entry pruned to what still crosses,   PASS 8 of 8
                 shift-mode entry removed
   macros        bond pad Liberty view and model written     PASS 13 of 13
   slack         hold repair in shift mode, pad views        PASS 42 of 42 (func setup +1.058 ns slow,
                 read                                        shift setup +0.655 ns, hold +0.108 ns fast)
   clocks        none yet                                    OPEN, shift port skew 2.02 ns (pending)
   routing       none: the pads' bond pins are on            OPEN, pending row
                 TopMetal2
   electrical    none yet                                    OPEN, four output-pad input slews 0.32 ns
                                                             (pending)
   lvs           seal ring drawn the right way round         PASS 24 of 24 (2,820 s)
   rtl           slot control arrays, weighted sum and       PASS 7 of 7, 44 of 18,986 points on random
                 matched filter listed as renamed            cycles
   ============  ==========================================  ==========================================

The recorded run on the final layout reported::

    PASS  size, placement, coverage, slack, ir
    OPEN  routing      5 of 6 items passed
    OPEN  electrical   17 of 19 items passed
    OPEN  clocks       17 of 19 items passed
    N/A   record       8 figures were written to runs/signoff.csv, not compared

4. Not run on the final layout
==============================

DRC (with metal density) of the final GDS, gatesim, power and the levels
check were not run on the final layout. The metal fill has no Activ
or poly fill, so the density rules are expected to fail. The project's own
checks on the final layout are in runs/chip_timing.rst and in signoff/pending
(clock insertion, flat shift-mode timing, scan_out[9] unknown after reset).
