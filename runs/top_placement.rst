Top placement
=============

The top was placed twice with the partitions as blocks from their placed
abstracts, in the 598.5 by 107 um strip of the size table.

Run place-top-1 missed setup at SS by 213 ps and its global route overflowed
by 25,095. Its placement log showed repair stuck on the output tag pointer::

   Iter | ... |    WNS   |   StTNS    | ... | Worst
     76*| ... |    5.353 |   -64000.0 | ... | u_output.tag_read_pointer\[3\]_reg/D

The flow also stopped on 16 unconstrained endpoints: the channel 0 and
channel 1 parameter stages registered bits 63:56 of the fitter's parameter
words, which the fitter ties to zero, so the registers had no timing arc from
the partition's view.

Fixes. For place-top-2 the placement and top grid scripts were corrected
(the changes to flow/openroad/place.tcl, load.tcl and top_grid.tcl), and the
stop on the 16 endpoints was turned into a warning in a scratch copy of the
flow so that the run could go on. The endpoints were then removed at their
cause: the parameter stages now carry zeros in those bits, so synthesis keeps
no flops there. A run of the committed flow on that netlist had not finished
when this record was written.

======================  ===========  ===========  ===========
Figure                  place-top-1  place-top-2  place-top-3
======================  ===========  ===========  ===========
Worst slack SS          -213.1 ps    +5.6 ps      -41.3 ps
Total slack SS          -584.2 ps    0 ps         -219.4 ps
Worst slack SS, routed  not run      -5.7 ps      -227.1 ps
Total slack SS, routed  not run      -5.7 ps      -11,128.7 ps
Worst slack FF, routed  not run      +200.1 ps    -11.2 ps
Global route overflow   25,095       15,352       10,914
======================  ===========  ===========  ===========

place-top-2 and place-top-3 differ in their netlists (the spare parameter bits)
and in the scratch stop, and the placer lands the unfenced stage registers
differently. The spread between them, and between placement and global-route
timing in place-top-3, shows that the top's timing follows its congestion:
routes detour around the overflow on M6.

The worst global-route paths of place-top-3 all start at ``m_axis_tready``,
which enters 400 ps into the cycle and drives the output FIFO's and tag
queue's pointer logic in the same cycle::

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_output.tag_read_pointer[3]_reg
    188.8  801.6 v _12426_/Y (NOR2x1_ASAP7_75t_L)
    222.6 1110.7 v _12428_/Y (OR4x1_ASAP7_75t_L)
          -227.1   slack (VIOLATED)

The two gates with about 200 ps each drive long detoured wires in the crowded
east region. The next fix is in the RTL: let ``m_axis_tready`` load only the
port register and a skid register, and update the FIFO and tag pointers from
the registered ready.

Still open. The overflow sits over lanes 1 and 2, almost all on M6, which is
the only horizontal layer over the partitions (M7 runs vertically). The stage
registers are not held to their channels, because region fences made global
placement diverge (GPL-0304) and only flops keep their module names after
synthesis. The next step is to keep module names in synthesis and fence each
stage into its channel. The global route was capped at 10 rip-up rounds, so
the overflow figure is a bound, not a converged result. ``scan_en`` and
``test_mode`` are still unbuffered (fanout 4,440 at the top), because the
functional constraints hold them constant; a shift-mode repair is needed.
