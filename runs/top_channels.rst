Top channels and output ready
=============================

place-top-3 missed setup by 227 ps on global routes and overflowed by 10,914,
almost all on M6 over lanes 1 and 2 (see Top placement). Three changes were
judged at global route in the runs below, each with the partitions' placed
abstracts.

The skid register behind the east port register (design review row 16) took
``m_axis_tready`` off the FIFO and tag pointers. place-top-4 also held each bus
stage's flops in its channel during global placement, at the height of the
partition pins that they serve. Timing recovered, but the stage flops formed a
block at the lanes' pin band and the overflow rose to 13,297.

place-top-5 spread each stage over the channel's height in the order of its
pins, and held the gates that read a stage's inputs too. Overflow stayed at
12,851, all over lane 2. The congestion report named the nets::

   ('net:u_merge_stage#.lane_data#', 6499), ('net:u_merge_stage#.merged_data#', 1675)

Synthesis had merged the OR of the unregistered channel 2 merge stage with the
channel 3 stage, so one gate read lane 1's and lane 2's output buses together::

   u_merge_stage3.lane_data[0] u_lane2/out_data[0](469,1) _09191_/A2(368,1)

Lane 2's output bus therefore crossed lane 2 to channel 2 and came back. For
place-top-6, synthesis keeps the channel 2 stage's output (``merge2_data``), so
its OR stays in channel 2 and only its result crosses lane 2. The first rough
placement, which orders the scan chains, diverged around the held cells
(GPL-0305) and now stops after its initial pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-3
     - place-top-4
     - place-top-5
     - place-top-6
   * - Worst slack SS, placement
     - -41.3 ps
     - +123.4 ps
     - +9.1 ps
     - -77.5 ps
   * - Worst slack SS, global routes
     - -227.1 ps
     - -2.1 ps
     - -42.0 ps
     - +78.9 ps
   * - Global route overflow
     - 10,914
     - 13,297
     - 12,851
     - 3,401
   * - Overflow on M6
     - most of it
     - 10,039
     - 10,205
     - 1,669

The remaining overflow of place-top-6 is on M6 (1,669) and on M2 (1,564) in
the crowded east region, where the output FIFO's 2,064 flops sit in 21 um. The
global route at placement runs 10 rip-up rounds only, so these figures bound
the overflow rather than measure a converged route.
