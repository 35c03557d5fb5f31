Release sign-off
================

This record covers make-signoff-5, the clean ``make signoff`` of commit
ed13fc2 from which release 1.0 is cut, and the release runs that followed
it.

The run
-------

The commit was cloned into an empty folder under /var/cache, with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record`` was run in it with
the installed tools. Recording renews runs/signoff.csv, so that the run's
figures become the reference of later runs. ``make signoff`` builds the two
partitions and the top's synthesis side by side, then signs off the
partitions beside the top's build, then signs off the top and runs the own
checks (start times in UTC):

==========================================  ========  ===================================================
Step                                        Start     Runs
==========================================  ========  ===================================================
Partitions and the top's synthesis          02:40     route-lane-12, route-fitter-13
Partition sign-off and the top's build      03:23     signoff-lane-12, signoff-fitter-11, route-top-18
Top sign-off                                05:09     signoff-top-21
Own checks                                  05:49     own checks on route-top-18
==========================================  ========  ===================================================

Every stage database of both partitions, from the floorplan to the final
stage, is byte for byte the one of route-lane-11 and route-fitter-12, which
were built in the working folder from the same content, and so are their
timing views. Their GDS files hold the same records and differ only in the
date fields of the library and cell headers. ``make handoff`` in the same
clone then wrote build/handoff with its manifest, 27 files of the three
levels.

Verdicts
--------

::

   SIGNOFF PASS lme_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lme_fitter: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 60141 (at most 53400) [open: ...]
   SIGNOFF OPEN basenji_lme (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The record check was not applicable because the run recorded its figures,
and the lock check because the clone has no locked limits beside it. These
are the two checks that this run did not make. The top's only open item is
the die area goal, which the lane's width sets (signoff/pending).

=================================  ===================  ===================  ===================
Figure                             lme_lane             lme_fitter           basenji_lme
=================================  ===================  ===================  ===================
Setup, worst at SS                 +59.6 ps             +27.3 ps             +25.4 ps
Setup, worst at FF                 +350.1 ps            +365.8 ps            +226.2 ps
Hold, worst at SS                  +22.6 ps             +19.1 ps             +24.7 ps
Hold, worst at FF                  +5.3 ps              +5.7 ps              +7.5 ps
Port register skew                 21.5 ps              23.1 ps              21.9 ps
Clock slew, worst at TT            39.2 ps              53.3 ps              35.7 ps
Static IR drop, worst rail         0.40%                0.44%                1.35%
Logic cells                        10,765               41,666               9,812
DRC and LVS                        pass                 pass                 pass
=================================  ===================  ===================  ===================

The top's ECO found no setup or hold miss to repair in this build. Its
session read +35.5 ps of setup at SS against its 29.9 ps target for input
ports, and its tap balance swapped 8 tree cells to RVT for a spread of
16.0 ps. The taps read 16.0 ps apart at SS and 15.7 ps at FF with the
sign-off parasitics (own checks port-skew).

Own checks
----------

The own checks gave 16 passed and 1 failed, so ``make signoff`` ended with
an error, as it must while a check fails::

   utilization-lme_lane       FAIL
   16 passed, 1 failed

The failing check is the lane's utilization, 37.5% of the core less the
macros against 54% (the fitter reads 53.8%), which signoff/pending lists as
``lme_lane_size``. Every other own check passed:

==============================  ===============================================
Check                           Result
==============================  ===============================================
Flat timing, func at SS         setup +13.2 ps, hold +24.2 ps
Flat timing, func at FF         setup +219.7 ps, hold +5.3 ps
Flat timing, shift at FF        setup +740.5 ps, hold +5.3 ps
Tap-to-tap skew                 16.0 ps at SS, 15.7 ps at FF
SLVT share                      0% at every level and flat
IR share, top and partition     VDD 1.492%, VSS 1.621%
Scan shift                      54 top, 12 fitter and 8 lane chains shift
Four-state reset                pass
==============================  ===============================================

Flat timing of ``shift`` at SS is not an own check. It was run afterwards
with the same script on the same netlists and parasitics, and read +527.0 ps
of setup and +24.2 ps of hold. Every lane instance meets in every mode and
corner, and the integration notes give the figures by instance.

Release runs
------------

``signoff run --release`` was then run on each level in the same clone, each
into a folder of its own (release-lane-1, release-fitter-1, release-top-1):

::

   SIGNOFF PASS lme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lme_fitter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 60141 (at most 53400) [open: ...]
   SIGNOFF FAIL basenji_lme (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Both partitions meet the release bars, and their record checks passed
against the figures that make-signoff-5 recorded. The top meets every
release bar but the die area goal, which a release run does not accept as
open. Its record check passed too. What keeps the top from the release bars
is therefore the lane's width alone: a lane at 54% utilization would give the
goal's strip of about 516.7 by 103.3 um, and every arrangement of the lane at
that width overflowed (run record Outline at RTL freeze).

Not run: the lock check, in the clone and in the release runs. The flat
timing allowance of the ECO (run record Top port paths and the timing ECO)
was not exercised, because this build had no setup miss for it.
