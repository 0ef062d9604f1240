.. ---------------------------------------------------------------------------
.. model_loop_range.rst : loop range over the exciter's carrier phase
.. ---------------------------------------------------------------------------

==================================================
Loop range at evenly spaced carrier phases
==================================================

1. Result
=========

The loop range of specification section 10.5 was measured with four seeds
a point, each of which drew one random starting phase of the exciter's
tone. A real exciter's carrier phase is arbitrary, and at other phases the
loops met neither the pulled-in nor the cancelled ranges that the table
stated. The sweep now runs every point at 256 phases evenly spaced over a
turn, each with its own noise draw. The table, the sentence on the level
from which offset 0 is not cancelled, and the README's row were restated
from that sweep. A sweep at 512 phases narrows no range of it.

No RTL, test bench or layout changed.

2. Cause
========

The criteria are a maximum over the run (the residue from output 256 on)
and a maximum over the last 1024 outputs (the averaged fcorr error). Both
depend on the carrier's phase at the start, because the tracker's first
swings and the canceller's first steps do. Four phases sample that
dependence too thinly. With 64 phases of the same sweep, 64 LSB pulls in
-375 to +375 units rather than -500 to +500, and at 256 LSB even offset 0
leaves a residue of 1024 or more after output 256 at some phase.

3. Change
=========

- model/pull_in.py: ``PHASES = 256``. Run k of a point starts the tone at
  k / 256 of a turn and seeds its noise with k. ``--phases`` sets another
  count. A point other than offset 0 stops at its first run that fails
  both criteria, which changes no result and saves the runs that cannot.
- Makefile: the sweep runs on as many processes as the machine has
  (``PULL_IN_JOBS``).
- doc/plan.rst section 10.5: the method sentence, the table, the level
  from which offset 0 is not cancelled (256 LSB, formerly stated as 448 LSB)
  and the run time.
- README.rst: the row "carrier loops, both on" gives the new pulled-in
  range at 64 LSB and the highest level at which the leakage is cancelled.

4. Runs
=======

Each column is one run of ``python3 model/pull_in.py --phases N`` on the
model of release 1.5. The noise draws differ between columns, since run k
takes seed k whatever N is. Cells give the offsets cancelled and the
offsets pulled in (FREQ units), as the specification's table does.

.. table:: Ranges by number of phases

   =====  ============================  ============================  ============================  ============================
   level  four seeds (former table)     64 phases                     128 phases                    256 phases (new table)
   =====  ============================  ============================  ============================  ============================
   64     -6000..+4000, -500..+500      -6000..+4000, -375..+375      -6000..+4000, -375..+375      -6000..+4000, -375..+375
   128    -2000..+2000, -2000..+1500    -2000..+2000, -1500..+1500    -2000..+2000, -2000..+1500    -2000..+2000, -1500..+1500
   192    -2000..+1500, -3000..+3000    -1500..+1000, -3000..+3000    -1500..+1000, -3000..+3000    -1500..+1000, -3000..+3000
   256    -1000..+2000, -4000..+4000    -125..+250, -4000..+4000      none, -4000..+4000            none, -4000..+4000
   320    -1500..+1000, -6000..+4000    none, -6000..+4000            none, -6000..+4000            none, -6000..+4000
   384    -2000..+750, -6000..+6000     none, -6000..+6000            none, -6000..+6000            none, -6000..+6000
   448    -375..+0, -8000..+8000        none, -8000..+8000            none, -8000..+8000            none, -8000..+8000
   480    none, -8000..+8000            none, -8000..+8000            none, -8000..+8000            none, -8000..+8000
   =====  ============================  ============================  ============================  ============================

At 512 phases every range equals that of the 256 phase run, and the
largest fcorr errors at offset 0 lie within 9 units of it (709 to 1,350
units), so the table stands at 256 phases.

The largest fcorr error at offset 0 rose from 677 to 1,272 units (four
seeds) to 705 to 1,345 units (256 phases). Only two cells differ between
the 64, 128 and 256 phase runs: 256 LSB cancels offsets -125 to +250 at
64 phases and none at 128, and 128 LSB pulls in -2000 at 128 phases but
not at 64 or 256. The second is a point on the edge of the criterion,
where the noise draw decides, so the table takes the narrower figure.

The model with the former phase detector (make test-check-pull-in's
fault) pulls in no offset at 128 or 256 LSB at 128 phases.

.. table:: Run times

   ==========  ===================  ==============================
   phases      processor-seconds    wall time
   ==========  ===================  ==============================
   64          3,290                7 min on 8 processes
   128         6,911                16 min on 8 processes
   256         13,921               28 min on 10 processes
   512         26,303               45 min on 10 processes
   ==========  ===================  ==============================

The 128 to 512 phase runs shared the machine with a release run of both
levels, so their wall times are longer than the sweep alone would take.

5. Not checked
==============

- Each run takes one noise draw, and no phase between the 512 of the
  widest run was tried. A point at the edge of its criterion can still fail
  at a phase or draw that no run took.
- The chip testbench's tracking run was not changed. Its offsets (+250
  units at 64 LSB, -500 units at 128 LSB) lie inside the new ranges.
- The reset shifts were not retuned. From 256 LSB the leakage is cancelled
  within 64 us only with a seed from the calibration memory.
