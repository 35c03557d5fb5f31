Clean sign-off of the present flow
==================================

This record covers make-signoff-4, a ``make signoff`` from a clean checkout
of commit 42d02af on a replacement machine, and two scratch runs that traced
where it parted from the runs before it.

Clean build
-----------

The partitions were started side by side with
``make -j2 handoff-lme_lane handoff-lme_fitter``. The fitter's make stopped at
once, because both makes unpacked the synthesis libraries into one folder::

   cp: cannot create regular file 'build/synth/lib/asap7sc7p5t_SEQ_LVT_SS_nldm.lib': File exists
   make: *** [Makefile:120: handoff-lme_fitter] Error 2

The unpacked files were compared with the kit's and were equal, so the lane's
build ran on and the fitter's hand-off was started again alone. The Makefile
now writes each library under a private name and renames it into place, and
two makes of the unpack target started together both pass. ``make signoff``
then ran as usual::

   SIGNOFF PASS lme_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lme_fitter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL basenji_lme (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks passed 14 and failed 3: flat timing at FF in both modes and
the lane's utilization. The run took 4 hours 4 minutes with the restart.

Partitions
----------

The fitter (route-fitter-9, signoff-fitter-8) repeats route-fitter-8 to the
last digit. The lane (route-lane-9, signoff-lane-10) does not, although its
placement picture is byte for byte the committed one:

==============================  ==============  ==============
Figure                          route-lane-8    route-lane-9
==============================  ==============  ==============
Setup slack, worst              +38.6 ps        +38.9 ps
Hold slack, worst (FF)          +6.5 ps         +6.6 ps
Cell area (um2)                 1,889.5         1,890.8
Wire length (um)                103,670         103,940
==============================  ==============  ==============

The lane's tree stage, run again on make-signoff-4's placement, gave a
different database. The only difference in its log is the mirroring step::

   < [INFO DPL-0020] Mirrored 3775 instances
   > [INFO DPL-0020] Mirrored 3774 instances

This is the step that made the top differ from run to run (run record Clean
sign-off run), and the partitions still use it. The lane's timing views
therefore differ a little from make-signoff-3's, and the top is placed
against them.

Top
---

The top (route-top-16) placed at +103.7 ps on placement wires at SS and
reached +6.6 ps of setup after its tree. The balance stage again found the
channel 0 tap the latest (87.3 ps spread at SS, against 75.1 ps in
route-top-15) and added 24 delay buffers. On the routed wires channel 0 came
out the earliest, as in route-top-14 and route-top-15, and the ECO swapped
every LVT cell of that branch to reach a spread of 23.7 ps::

   [WARNING FLW-0118] No cell is left to swap on the branch of clk_tap_channel0.
   [INFO FLW-0119] The tap balance swapped 11 cells, for a spread of 23.7 ps.

This moved channel 0 about 53 ps later at SS and left three hold misses at FF,
two from scan input ports into lane 0 and one scan hop from lane 0's reset
pipeline into lane 1's. The hold swaps closed one of them.
Sign-off failed two classes::

   fail hold/func/FF: -0.004143 ns (at least 0), u_lane0_reset_pipe.stage[1]_reg/QN to u_lane1_reset_pipe.stage[0]_reg/SI; 2 of 10371 endpoints miss, by 0.005971 ns in all
   fail slew/func/TT: 82.565 ps (at most 60), u_param_select.lane[1]_reg/CLK; 1 of 4563 pins over

The same misses appear in the ``shift`` mode. On the scan hop the ECO had
already swapped the only buffer to RVT, and it swaps buffers and inverters
only, so the launching flop was no candidate. The other miss runs from
``scan_in[29]`` into lane 0's scan input, and every buffer on it was RVT
after the first round. The slew
pin is a flop on channel 0's local tree placed at the north edge
(y 105.84 um), 70 um from its clock buffer
``clkbuf_1_1_0_clk_local_channel0``, which drives seven loads.

Flat timing through both levels read the same two paths::

   flat-timing: hold worst -4.1 ps, total -9.6 ps
   u_lane0  into    hold         -3.3  scan_in[29] to u_lane0/u_write.ing_pixel_q[126]_reg/SI

=================================  ====================  ====================
Figure                             route-top-15          route-top-16
=================================  ====================  ====================
Partitions                         make-signoff-3        make-signoff-4
Sign-off                           signoff-top-17, PASS  signoff-top-18, FAIL
Setup slack, worst                 +25.8 ps              +15.7 ps
Hold slack, worst                  +3.7 ps at TT         -4.1 ps at FF
Clock slew at TT                   within 60 ps          82.6 ps, 1 pin
Taps on global routes, SS / FF     75.1 / 43.5 ps        72.7 / 32.2 ps
Tree swaps in the ECO              3                     11
Taps after the ECO, SS / FF        19.1 / 15.8 ps        23.7 / 22.9 ps
Port register skew                 16.4 ps               42.8 ps
Flat timing hold at FF             +2.8 ps               -4.1 ps
Cell area (um2)                    2,923.4               2,914.4
=================================  ====================  ====================

The misses stand in signoff/pending under these runs. signoff-top-17 stays
the last top sign-off that passed.

Lane without mirroring
----------------------

A scratch run (mirror-lane-1) set ``mirror_cells`` to 0 for the lane, in a
copy of the checkout only. Its placement and tree stages, each run twice from
make-signoff-4's global placement, gave identical databases. The lane then
went through routing and sign-off and failed the routing class on two M4
shorts that the detailed router had also left::

   fail rules/Short/M4: 2 in .../routing/violations.txt: inst:g_source[2].u_bank.u_macro and net1879 at 10.818 77.868 um, inst:g_source[2].u_bank.u_macro and net1879 at 10.848 86.364 um

================================  ==============  ==============
Figure                            route-lane-9    mirror-lane-1
================================  ==============  ==============
Setup slack after the tree (SS)   +75.7 ps        +80.3 ps
Hold slack after the tree (FF)    -0.9 ps         +6.5 ps
Setup slack, sign-off             +38.9 ps        +50.3 ps
Hold slack, sign-off              +6.6 ps         +6.1 ps
Cell area (um2)                   1,890.8         1,862.9
Router's markers                  0               2
================================  ==============  ==============

Not checked
-----------

The top's misses were not repaired, because a new top run would not have
ended in this session. Turning mirroring off in both partitions would make
the clean build repeat, but the lane's two shorts at source bank 2 need a fix
first, and every level then has to be built and signed off again. The fitter
was not run without mirroring. Why the balance stage's global route detours
the channel 0 branch is still not found (run record Clean sign-off run). The
lock check was not applicable in the clone.
