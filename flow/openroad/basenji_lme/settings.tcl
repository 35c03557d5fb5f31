# Top level settings

# Threads, fixed so that runs repeat exactly
set threads 8

set level_macros {}
set level_partitions {lme_fitter lme_lane}

# Routing, M8 and M9 carry power only
set min_routing_layer M2
set max_routing_layer M7
set pin_layer M4

# Clock nets above the leaves route on M6 and M7 only, and their estimate uses
# those layers. With M4 allowed, the global router sent the branch hops around
# the partitions' ends at twice their length, and the routed taps no longer
# matched the tree.
set clock_route_layers {M6 M7}
set clock_wire_layers {M6 M7}

# Halo around the partitions in x and y. The y halo reaches past the die edge
# above the partitions, so that no row is left in the strips over them.
set macro_halo {0.54 2.43}

# Power grid
set grid_script top_grid.tcl

# The rough placement that orders the scan chains stops after its initial
# pass, because the spreading pass diverges around the held stage cells (GPL-0305)
set rough_place_args {-skip_nesterov_place}

# Placement, and the farthest a cell may move in legalization in um. Repair
# buffers on the long buses land over the partitions, up to half the widest
# partition from the nearest channel.
set place_density 0.60
set legalize_reach {70 27}

# Cells keep the orientation that legalization gives them. On this OpenROAD
# build, mirroring set a few cells differently from run to run on the same
# database, and the top's routes and clock taps differed from there on.
set mirror_cells 0

# Scan chains by clock, at most chain_limit flops each
set scan_chains {clk {0 1 2 3 4 5 6 7 8} reg_clk {9}}
set chain_limit 500

# Clock tree buffers, and leaf clusters in flops and um. Clusters span at
# most 30 um, because 50 um leaves over the ingest stages in channel 0 broke
# the 60 ps clock slew limit at TT.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30

# Flops farther than this from their clock buffer in um, Manhattan, get a
# buffer of their own. A flop 70 um away read 82.6 ps of clock slew at TT.
set far_sink_reach 45
set far_sink_buffer BUFx4_ASAP7_75t_L

# Setup margin in ps for repair on the global routes
set setup_margin 10

# Slew and capacitance margin in percent for design repair, for the bus nets
# that run 100 um over the partitions. At 10% the routed slew of three 190 um
# nets on M6 still read 4% over the limit.
set repair_margin 20

# Margin for repair on the global routes, before and after the last reroute.
# At 20% four scan input nets of 200 um read up to 7% over the limit when
# routed. Between the bus rows on M6 the extracted capacitance reaches
# 0.24 fF/um against the 0.18 fF/um that the estimate uses, so the margin
# covers 40% more load than the global routes show.
set route_repair_margin 35
set final_repair_margin 35

# Hold repair margin in ps, which covers the few ps that flat timing reads
# worse inside a partition than the partition alone
set hold_margin 10

# Hold margin in ps on scan paths whose ends hang on different clock taps,
# during repair on the global routes. The ECO moves a tap by what the routed
# wires change, up to 53 ps in route-top-16, where hops repaired with 25 ps
# of margin failed by 4.1 ps. Scan paths have a period of slack for setup in
# both modes, so the margin costs a few buffers on each. Hops between taps get
# it as hold uncertainty on the capturing flop, the SDC's 8 ps plus 55 ps, and
# the clk scan input ports as an earlier minimum input delay.
set scan_hop_hold_uncertainty 63
set scan_port_hold_margin 55

# Twins that the routed ECO may swap a logic cell to. A twin has the same
# outline and pins, so the routing stands. RVT slows a cell on a hold miss and
# SLVT speeds one on a setup miss, within the requirements' 32% SLVT share.
set eco_twin_flavours {RVT SLVT}

# Hold buffers allowed, in percent of the level's instances
set hold_buffer_percent 40

# Global route capacity held back for detailed routing, none on M6 and M7.
# The global router already halves M6 over the partitions, where only fat vias
# would fit, and a further 10% cut its four tracks a gcell to three.
set route_adjustment 0.25
set upper_route_adjustment 0.0

# Rip-up rounds of global routing
set route_iterations 20

# Repair on the global routes, with three rip-up rounds in each incremental
# reroute. The global router rates M6 over the partitions at about half its
# tracks, so unbounded reroutes ran for over half an hour on the bus rows.
set route_repair 1
set incremental_route_args {-congestion_iterations 3 -allow_congestion}

# Channel of each bus stage, 0 to 3 from west to east
set stage_channels {
  u_ingest_stage0 0  u_param_stage0 0
  u_ingest_stage1 1  u_merge_stage1 1  u_param_stage1 1
  u_merge_stage2 2
  u_ingest_stage3 3  u_merge_stage3 3  u_param_stage3 3
}

# Clock trunk and branches. Each tap is three buffers below the split in
# channel 1, placed in the regions listed, the last being the tap's own. The
# near taps' branches run out to the next channel and back, so that every
# branch has two or three hops of about 110 um. Wire delay is the same at SS
# and FF while buffer delay is not, so branches of unequal wire cannot be
# balanced at both corners by delay buffers alone.
set trunk_buffer BUFx12_ASAP7_75t_L
set clock_branches {
  west     {channel0 west west}
  channel0 {channel0 channel1 channel0}
  channel1 {channel2 channel1 channel1}
  channel2 {channel2 channel3 channel2}
  channel3 {channel2 channel3 channel3}
  east     {channel2 channel3 east}
}

# Delay buffer for balancing, and its delay at SS and FF in seconds
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 15e-12
set delay_step_fast 8e-12

# Reset pins that the test-mode bypass takes to the registers
set test_reset_ports {rst_n reg_rst_n}
