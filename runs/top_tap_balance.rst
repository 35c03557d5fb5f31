Clean rebuild and tap balance
=============================

This record covers a ``make signoff`` from a clean checkout and the tap
balance that the top's ECO stage gained after it.

Clean rebuild
-------------

A fresh clone of commit 3b1b16b was built with an empty build folder, the
partitions side by side and then the top, and every level was signed off
(make-signoff-1). Every verdict repeats the incremental runs::

   SIGNOFF PASS lme_lane: 27 passed
   SIGNOFF PASS lme_fitter: 27 passed
   SIGNOFF PASS basenji_lme: 29 passed
   14 passed, 3 failed        (own checks: port-skew-ss, port-skew-ff, utilization-lme_lane)

The partitions' figures match signoff-lane-7 and signoff-fitter-5 to the
last digit. The top read +18.7 ps of setup and +4.0 ps of hold against
+21.0 and +3.8 ps in signoff-top-8, and its taps were 46.2 ps apart at SS
and 36.4 ps at FF, the same as route-top-8-eco.

Tap balance
-----------

The tree stage balances the taps on estimated wires and the balance stage on
a first global route, but detailed routing moves the delays of the 100 um
branch hops, so the taps of route-top-8-eco were up to 46.2 ps apart. The
ECO stage now times the taps on the routed and extracted wires and swaps the
LVT cells of the earliest tap's branch (delay cells first, then the tap and
branch buffers) to their RVT twins one at a time, keeping only swaps that
narrow the spread, until it is at most 20 ps. The twins have the same
outline and pins, so the routing stands. On route-top-8 it swapped 14 cells,
three delay cells and both branch buffers of the west tap among them::

   Tap arrivals before the balance (channel0, channel1, channel2, channel3, east, west)
     ss max: 454.1 435.4 424.8 426.0 452.4 407.9, spread 46.2 ps
     ff max: 296.2 276.9 269.3 266.4 289.7 259.9, spread 36.3 ps
   Tap arrivals after 14 swaps
     ss max: 454.0 441.4 444.9 456.5 452.3 456.1, spread 15.0 ps
     ff max: 296.2 279.1 277.0 276.2 289.7 278.7, spread 19.9 ps

The later west tap also gives the ingest registers' input paths 48 ps more
at SS, and it closed the last hold misses at FF, so the hold swaps found
nothing to do. The route-top-8 database with this ECO is route-top-8-eco2.

=================================  ====================  ====================
Figure                             route-top-8-eco       route-top-8-eco2
=================================  ====================  ====================
Sign-off verdict                   PASS, 29 passed       PASS, 29 passed
Setup slack, worst                 +21.0 ps              +51.5 ps
Hold slack, worst                  +3.8 ps at FF         +4.2 ps at FF
Port register skew                 40.1 ps               18.5 ps
Tap-to-tap skew, SS / FF           46.2 / 36.3 ps        15.0 / 19.9 ps
Flat timing, setup SS / hold FF    +14.6 / +3.0 ps       +16.6 / +3.0 ps
Own checks                         14 passed, 3 failed   16 passed, 1 failed
RVT cells                          6                     14
=================================  ====================  ====================

Sign-off figures come from signoff-top-8 and signoff-top-9, the rest from
the project's checks on the same databases. The one own check that still
fails is the lane's utilization.

The new stage was also run on the clean rebuild's routed top
(route-top-9-eco2). It swapped 12 cells for a spread of 21.5 ps at FF and
21.1 ps at SS in the own check, and sign-off (signoff-top-10) passed every
check but ``record``::

   fail setup_slack_ns: 0.049722, recorded as 0.020977 (within 0.02)

That clone's runs/signoff.csv still held signoff-top-8's figures, and
signoff-top-9 has since rewritten them. Its setup slack of +49.7 ps is
within the record's bound of signoff-top-9's +51.5 ps.

Not checked
-----------

The balance uses the flow's own extraction, and sign-off's port skew check
is the only independent measure of the result. The swaps slow the early
taps only, so the tree's insertion delay rose by about 2 ps at the latest
tap. A rebuild that routes the branch hops differently will swap a different
set of cells, as the clean rebuild did.
