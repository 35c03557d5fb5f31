Top clock tree
==============

The top's tree (flow/openroad/basenji_lme/clock_tree.tcl) was first tried in a
scratch copy of place-top-6 and then built in route-top-1 on place-top-7,
with the partitions' routed timing views.

The first trial stopped in the tree builder::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The builder looks up the listed nets by name and loses escaped brackets, such
as those of the output FIFO's gated nets (``u_output.g_entry\[0\].entry_clk``).
Those nets are renamed before the call. The second trial stopped while
rebalancing, because the constraints define a variable ``core`` that the tree
script also used, and the script's own variable was renamed.

The third trial balanced at SS alone. SS came out within 18.5 ps tap to tap,
but FF spread to 58.2 ps: the far taps are late by wire, which does not speed
up at FF, and the near taps had been padded with buffers, which do. The chains
are now sized from the sum of the SS and FF arrivals, which shares the skew
between the corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS-only balance (trial)
     - Two-corner balance (route-top-1)
   * - Tap-to-tap skew SS
     - 18.5 ps
     - 27.4 ps
   * - Tap-to-tap skew FF
     - 58.2 ps
     - 39.6 ps
   * - Top registers, range of the regions' means, SS
     - 886 to 902 ps
     - 939 to 982 ps
   * - Delay buffers added
     - 124
     - 155

The lane's and fitter's registers sit within 11 ps of the top registers of
their region at SS and within 17 ps at FF (build/basenji_lme/4_1_cts.balance.rpt
of route-top-1). FF still misses the 30 ps tap-to-tap target. The next step is
to shorten the long hops (channel 1 to the west region, and the three hops to
the east region), which are 108 to 141 um of wire each with no row to place a
buffer in between, for example with wider clock wires on M6 and M7.

Hold repair after the tree found 3,201 endpoints at the placement estimate and
added 3,561 buffers. Most are on the output chain's merge registers, which
capture lane outputs launched by the lanes' earliest registers: the lane's
view gives a clock tree path of 177 to 300 ps at SS, and its output registers
sit at the short end.

The worst setup path after the tree (-55.5 ps at SS) runs from ``rst_n``
through the test-mode reset bypass into the register file. The flow frees
``test_mode`` for repair, so this path is timed in the flow. Sign-off holds
``test_mode`` at 0, where the path does not exist.

Global routing of route-top-1 ran 20 rip-up rounds in 16 minutes and left
521 overflow, all on M6::

   M6              691676        324225           46.88%             1 /  0 / 521

Hold repair on the global routes then started at -78 ps and about 24 ns of
total negative hold slack and added buffers at about ten per round. It had
not finished when the pass ended, and the run was stopped, so the top has no
detailed route or GDS yet.
