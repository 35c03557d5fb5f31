# Lane partition settings

set level_macros {fakeram_256x64 fakeregfile_128x64}
set level_partitions {}

# Routing
set min_routing_layer M2
set max_routing_layer M5
set pin_layer M4

# Macro halo in x and y
set macro_halo {1.08 0.54}

# Power grid
set grid_script partition_grid.tcl

# Placement, and the farthest a cell may move in legalization in um
set place_density 0.62
set legalize_reach {27 27}

# Scan chains by clock, at most chain_limit flops each
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set chain_limit 500
