# Level sizes

# Die width and height of each level in um. The core is the die. Widths are
# whole 0.054 um sites and heights whole 0.27 um rows. The partitions are
# resized from 54% utilization at RTL freeze. The fitter is already widened
# from the plan's 61 um because its trial netlist (44,400 cells) needs about
# 122 um at 54%, and the top strip grows with it.
set level_sizes {
  lme_lane      {96.012  104.76}
  lme_fitter    {124.470 104.76}
  basenji_lme   {598.500 107.00}
}

# Top regions west and east of the partitions, and the widest channel
set top_west_region 21.0
set top_east_region 21.0
set top_channel_limit 12.0
