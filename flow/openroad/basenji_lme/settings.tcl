# Top level settings

set level_macros {}
set level_partitions {lme_fitter lme_lane}

# Routing, M8 and M9 carry power only
set min_routing_layer M2
set max_routing_layer M7
set pin_layer M4

# Halo around the partitions in x and y. The y halo reaches past the die edge
# above the partitions, so that no row is left in the strips over them.
set macro_halo {0.54 2.43}

# Power grid
set grid_script top_grid.tcl

# Placement, and the farthest a cell may move in legalization in um. Repair
# buffers on the long buses land over the partitions, up to half the widest
# partition from the nearest channel.
set place_density 0.60
set legalize_reach {70 27}

# Scan chains by clock, at most chain_limit flops each
set scan_chains {clk {0 1 2 3 4 5 6 7 8} reg_clk {9}}
set chain_limit 500
