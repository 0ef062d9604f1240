.. ---------------------------------------------------------------------------
.. antenna_channel_placement_buffers.rst : placer's buffers, partition die
.. ---------------------------------------------------------------------------

================================================================
Partition without the placer's kept buffers, for its die area
================================================================

1. Result
=========

The partition of release 1.5 holds 2,998 buffers and inverters named
``rebuffer``, 21,234 um2 or 5.1% of its cell area. Left out, they might
have brought the outline under the partition's die area goal at the
required utilization. The attempt gave the same cell area: the repair after
placement inserted buffers of its own on the same nets. With the outline
cut to the goal, the routed partition stands at 67.1% utilization, over
the 66% that the check allows, so the change was not kept and the flow is
unchanged. The die area goal stays open in signoff/pending, with this as
its third attempt.

2. Diagnosis
============

The release 1.5 partition (release run of runs/chip_tracker_detector.rst
section 7) took 2,390 of these cells in timing-driven global placement.
Two of its timing iterations ran below the overflow at which the placer
keeps the repair's changes, and it kept them, while the worst slack stood
at +0.72 ns::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 19911.227 um^2 (+5.08%)
    [INFO GPL-0106] Timing-driven: worst slack 7.526255e-10
    [INFO GPL-1013] Total timing-driven delta area: 19334.25 (+4.93%)

The outline allows 5.1% for all growth from synthesis to the routed
partition (``PLACEMENT_GROWTH``), so these cells alone take nearly all of
it.

3. Change tried
===============

In flow/antenna_channel/config.mk, on a separate working copy:

- ``GPL_KEEP_OVERFLOW = 0``, so every timing-driven iteration of global
  placement is virtual and keeps nothing.
- ``PLACEMENT_GROWTH = 1.020`` in place of 1.051, which gives the outline
  1270.56 x 816.48 um (1,037,387 um2, 40 um2 over the goal by the site
  grid).

The partition was built through routing and the closing ECO
(``make routed-antenna_channel``). No sign-off run and no chip were made
from it.

4. Figures
==========

The repair after placement then met 364 fanout, 89 slew and 53
capacitance violations and inserted 2,744 buffers in 1,033 nets, against
224 buffers before::

    [INFO RSZ-0035] Found 364 fanout violations.
    [INFO RSZ-0038] Inserted 2744 buffers in 1033 nets.

The cell areas below count standard cells without fill and decap, by
instance name. Utilization is that of scripts/check_channels.py on each
routed DEF. Timing is the closing ECO's report, not sign-off's.

.. table:: Release 1.5 partition and the attempt

   ================================  ====================  ====================
   item                              release 1.5           placer keeps nothing
   ================================  ====================  ====================
   ``rebuffer`` cells                21,234 um2            6,770 um2
   ``fanout`` buffers                2,139 um2             7,145 um2
   clock buffers                     14,178 um2            13,432 um2
   hold cells                        5,853 um2             2,934 um2
   standard cells                    413,322 um2           412,428 um2
   cells of the utilization check    436,537 um2           435,512 um2
   core                              1,039,042 um2         1,020,016 um2
   utilization (64% +/- 2%)          66.0%, pass           67.1%, fail
   die                               1,056,590 um2         1,037,387 um2
   setup, func slow                  +0.949 ns (sign-off)  +1.079 ns (ECO)
   hold, shift fast                  +0.101 ns (sign-off)  +0.002 ns (ECO)
   ================================  ====================  ====================

The buffers serve the library's fanout limit of 8 and its slew and
capacitance limits, which hold however the placer treats them. At 66% the
goal needs the routed cells at 424,100 um2 or less, 12,400 um2 (2.85%)
below release 1.5. The scan flops take 218,467 um2 of the cells, and
neither they nor the buffers that the limits need can go.

5. Not checked
==============

- No sign-off run was made on the attempt, since it fails the utilization
  check by design of its outline.
- A different split between the placer's and the repair's buffers, such as
  a keep overflow between 0 and 0.15, was not tried. Both ends gave the same
  area.
