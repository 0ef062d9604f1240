.. ---------------------------------------------------------------------------
.. chip_ring_inset.rst : die area attempt with the smallest pad ring inset
.. ---------------------------------------------------------------------------

=====================================================
Chip: die area attempt with a smaller pad ring inset
=====================================================

1. Result
=========

The pad ring's inset from the die edge to the core was taken from 350 to
330 um on every side, each part set by a rule of the kit, and the chip was
built, routed, filled and checked by the kit's DRC on the ring. The die
shrinks from 10.485 to 10.205 mm2 (2051.52 x 4974.48 um), against the goal
of 7 mm2. The attempt is not taken into the design in this release: it was
built on the kit's own metal fill of commit ``62f091f`` and was not run
through the full sign-off. The changes are kept as
runs/chip_ring_inset.patch (written by ``git diff`` from the attempt's
working tree), which applies to commit ``c0c0e1c``.

.. image:: bsr_top_ring_route.png
   :width: 160

2. Inset
========

The parts of the inset and the rule that each rests on are given below.

.. table:: Pad ring inset (um)

   ==========================  ======  =====  ==================================================
   part                        before  after  rule
   ==========================  ======  =====  ==================================================
   die edge to bond pad        70      60     the seal ring's band lies 32.2 to 36.4 um from the
                                              die edge; Pad.dR (opening at least 25 um from the
                                              seal ring) needs 59.3 um, rounded up on the 1 um
                                              I/O site grid
   bond pad                    70      70     bondpad_70x70 view
   I/O cell                    180     180    sg13g2_io view (80 x 180 um, corner 180 x 180)
   I/O cell to core            30      20     2 um clearance (TM2.b against the corner cell's
                                              TopMetal2), two 8 um rings 2 um apart (TM2.b), no
                                              core offset, since the ring is TopMetal1 and
                                              TopMetal2 only
   total                       350     330
   ==========================  ======  =====  ==================================================

The minimum rule Pad.d (7.5 um) would allow 42 um from the die edge to the
bond pad, for a die of 9.948 mm2. That version was also built and routed,
but every one of its 95 pads breaks the recommended rule Pad.dR, which the
design passes, and its sign-off slack missed hold by 0.010 ns at the fast
corner (scan_in[4] into u_channel_2). The ring width of 8 um was kept,
since no IR drop run supported less.

3. Checks
=========

The kit's DRC ran on bands along the die edges that hold every cell and
shape reaching into them unclipped: the main rules on a band of the core
inset plus 30 um, and the main and extra rules on a 150 um band. The same
bands of the design's routed chip were run alike. Both layouts show the
same rules with the same counts (Pad.fR on Metal2 to TopMetal2 where each
bond pad meets its I/O cell, Pad.kR inside the bond pad cell, pin off-grid
markers inside the kit's clamp cells), which sign-off counts inside the
kit's cells and leaves out, except Pad.d1R at the bond pad's own I/O cell
(34 markers against 63). No Pad.d, Pad.dR, Seal, TopMetal2 spacing or any
metal or via marker appears in either.

``signoff run --only routing,slack,electrical,clocks`` passed on the
routed attempt: setup +0.388 ns, hold +0.075 ns, wire 3.70 m.

Not run: the kit's DRC on the whole chip, density and antenna rules, IR
drop, LVS and the rest of sign-off, and the package's bond rules beyond
Pad.dR. The power grid reports 23 straps without a via at the partition
edges, against 20 on the design.
