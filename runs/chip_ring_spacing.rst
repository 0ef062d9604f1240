.. ---------------------------------------------------------------------------
.. chip_ring_spacing.rst : release 1.7, core ring spacing on TopMetal2
.. ---------------------------------------------------------------------------

======================================================================
Release 1.7: the core ring keeps the kit's rule TM2.bR
======================================================================

1. Result
=========

The chip of release 1.6 broke the kit's rule TM2.bR twice: "Min. space
beside a line wider than 5.0 um, over a run of more than 50.0 um, is
5.0 um", at (1175.04, 323.64) and (1175.04, 3841.92) in ``bsr_top``. These
are the south and north sides of the core ring, whose two nets ran on
TopMetal2 as 8 um lines 2 um apart over 1,705.6 um. The full sign-off run
passed DRC on that chip, since the kit's deck does not report a pair of
lines that are both wide (section 3). Release 1.7 draws the ring's
TopMetal2 sides as two 6.5 um lines 5 um apart, and the new project check
``make check-wide-space-bsr_top`` measures the rule on both lines of each
pair. It reports the two markers on the chip of release 1.6 and none on the
chip of this release. Only the chip's power grid changed; the partition and
every other layout input of both levels are those of release 1.6.

2. Change
=========

- flow/bsr_top/pdn.tcl: the core ring's widths are 8.0 um on TopMetal1 and
  6.5 um on TopMetal2, its spacings 2.0 um and 5.0 um. Both layers still
  span 18 um, so the ring's outer and inner edges, the 20 um gap between
  the pad cells and the core, the die and the core stay where they were.
  The TopMetal1 sides (east and west) keep 8 um lines 2 um apart; the kit
  sets no space beside wide TopMetal1 lines.
- flow/bsr_top/config.mk: the comment on the ring inset states the new
  widths.
- scripts/check_wide_space.drc, Makefile: the check of section 4, run by
  ``make check`` and ``make signoff``.
- tests/faults/wide_ring.py: its planted fault.
- Integration note section 6 and the README.

The ring in the chip's floorplan DEF (2_floorplan.def)::

    NEW TopMetal2 6500 + SHAPE RING ( 312240 317890 ) ( 2037840 317890 )
    NEW TopMetal2 6500 + SHAPE RING ( 322240 329390 ) ( 2027840 329390 )
    TopMetal1 8000 + SHAPE RING ( 316240 314640 ) ( 316240 3850920 )
    TopMetal1 8000 + SHAPE RING ( 326240 326140 ) ( 326240 3839420 )

The south side's lines now lie at y 314.64 to 321.14 um and 326.14 to
332.64 um, 5.0 um apart.

3. Why the sign-off DRC passed
==============================

The kit's deck measures TM2.bR as a separation between TopMetal2 and its
wide parts (TopMetal2 sized down and up by half of 5 um). The kit's
``run_drc.py``, with its TopMetal2 table and its recommended rules on, was
run on two small layouts, each of two TopMetal2 lines 2 um apart:

.. table:: The kit's deck on two TopMetal2 lines 2 um apart

   ===================================  ====================================
   lines                                TM2.bR markers of the kit's deck
   ===================================  ====================================
   4 um beside 8 um, 200 um long        1
   8 um beside 8 um, 200 um long        0
   ===================================  ====================================

A pair of wide lines, such as the two nets of a power ring, is not
reported. The deck measures the Metal1 to Metal5 rules M1.e, M1.f, Mn.e and
Mn.f in the same way (section 6).

4. The check
============

``make check-wide-space-bsr_top`` runs scripts/check_wide_space.drc in
KLayout on the chip's final GDS, which holds the four partitions. It reads
the rule's values from the kit's rule table (space, width and run), takes
every TopMetal2 space under 5 um whose parallel run exceeds 50 um, and
keeps each one that touches a part wider than 5 um on either side. Wide
parts inside IND are left out, as the rule says; the chip draws no IND. It
fails on any marker, on a missing value or summary, and on any error of the
run. ``make test-check-wide-space`` writes two TopMetal2 lines 8 um wide and
2 um apart, 1,710 um long, and requires the check to fail on them with one
marker.

.. table:: The check on each layout

   ===================================  ============  =============================================
   layout                               markers       where
   ===================================  ============  =============================================
   release 1.6 chip (7be487b)           2             (1175.04, 323.64), (1175.04, 3841.92): the
                                                      ring's south and north sides
   release 1.7 chip (this record)       0             6,725 TopMetal2 shapes read
   planted fault (wide_ring.gds)        1             the two planted lines
   ===================================  ============  =============================================

The release 1.6 figure comes from its chip rebuilt from 7be487b on this
machine (the merged GDS before fill; fill draws no TopMetal2).

5. Sign-off
===========

The chip was built again from its synthesized netlist through the closing
ECO and the final stage, on the partition of release 1.6, which was also
rebuilt from its sources on this machine. The closing ECO found no
violation in any mode or corner and wrote the routed database unchanged.

The partition's full sign-off run ended ``SIGNOFF OPEN antenna_channel (not
signed off): 29 passed; open: goals``, on its die area goal alone. Its
record check compared its 17 figures with those of release 1.6 in
runs/signoff.csv and found them equal (DRC 1,079 s, LVS 465 s).

The chip was signed off with ``--record``, which wrote its figures to
runs/signoff.csv. The run ended ``SIGNOFF OPEN bsr_top (not signed off): 28
passed; open: levels, goals``, as in release 1.6::

    PASS  lvs          24 of 24 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 2231 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail antenna_channel: build/signoff/antenna_channel/report.json says OPEN
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.7894e+06 (at most 7e+06) [open: ...]

.. table:: Chip sign-off figures

   ==================================  ====================  ====================
   figure                              release 1.6           release 1.7
   ==================================  ====================  ====================
   die                                 2,350.08 x 4,165.56   2,350.08 x 4,165.56
                                       um (9.79 mm2)         um (9.79 mm2)
   placed cells                        40,119                40,119
   setup, func slow                    +0.427 ns             +0.452 ns
   setup, shift slow                   +3.728 ns             +3.729 ns
   hold, worst (shift fast)            +0.103 ns             +0.096 ns
   hold, func fast                     not recorded          +0.136 ns
   power, workload                     134.4 mW              134.4 mW
   IR drop, VSS (VDD)                  0.93%                 0.93% (0.90%)
   signal wire                         3,580,730 um          3,580,153 um
   mutants (all, control)              90%, 95%              90%, 95%
   coverage (lines, branches)          99.9%, 99.6%          99.9%, 99.6%
   ==================================  ====================  ====================

The placed cell count equals release 1.6's and the signal wire is 577 um
shorter; the two layouts were not compared cell by cell. The setup and hold
figures move by 0.025 ns at most.

.. image:: bsr_top_ring_spacing.png
   :width: 200


6. Release run
==============

``make signoff`` from a clean checkout of c832809, the code and flow of
release 1.7 (the later commits change only this record and the documents),
ended with exit 0 after 8,758 s, while a continuous integration run of the
same commit ran beside it. The partition ended ``SIGNOFF OPEN
antenna_channel (not signed off): 28 passed; open: goals`` (DRC 925 s, LVS
466 s) and the chip ``SIGNOFF OPEN bsr_top (not signed off): 28 passed;
open: levels, goals`` (DRC 2,763 s, LVS 1,554 s); in a checkout the lock
check has nothing to compare and is not applicable, so each run counts one
check fewer than in the working tree. Every sign-off figure of both levels
equals the working tree's (section 5), and no project check failed:

- check-wide-space-bsr_top: 0 markers over 6,725 TopMetal2 shapes; its
  planted fault failed with 1 marker;
- flat timing: setup +0.467 ns (func, slow), hold +0.095 ns (fast);
- clock tree: top insertion 3.483 ns slow, 2.236 typical, 1.513 fast;
  partition registers 3.613 ns slow; partition pins within 0.081 ns slow,
  0.051 typical, 0.054 fast; partition trees 1.39 to 1.69 ns slow;
- the channels (47.04 um) and utilization (65.9% routed), reset assertion,
  signal layers, scan shift of both levels, the four-state runs, the replay
  bench at every SLOTS, the twelve-slot chip runs, the buffer trace, the
  clock generator and tracking runs, the loop sweep, and the equivalence of
  both levels.

7. Not checked, and misses
==========================

- The other rules that the kit's deck measures as a separation against wide
  parts (M1.e, M1.f and Mn.e, Mn.f on Metal2 to Metal5) are not part of the
  project's check. A probe with the same both-sided measure on the
  partition's merged GDS (before its fill, which is drawn on the filler
  datatype that these rules do not read) found no marker of M1.f to M5.f,
  and 802 markers of M1.e, 128 of M2.e and 551 of M3.e, all inside the
  kit's own layouts: the SRAM macros and their control cells, and the
  kit's cells sg13g2_buf_2 and sg13g2_mux4_1, each of which shows a
  0.18 um Metal1 space beside a line wider than 0.3 um when checked alone
  (263 of the Metal1 markers lie in buf_2 instances, reported at the
  partition's level because router vias touch the cell's metal). Those
  layouts are the kit's; they are not changed or judged here. The probe was
  not run on the chip's top level, whose Metal1 run was stopped unfinished
  after 30 minutes.
- The rules of the recommended set other than TM2.bR (the pad rules, npn
  substrate ties and MIM) were not measured by the project; the design has
  no npn or MIM device.
