# Level sizes

# Die width and height of each level in um. The core is the die. Widths are
# whole 0.054 um sites and heights whole 0.27 um rows. The fitter is sized
# for 54% utilization of its free area by the frozen RTL. The lane is the
# narrowest that routes, because at 54% (71 um) its pin channels and the band
# between its macro rows overflow. The east region holds the output FIFO and
# tag queue, which spilled into channel 3 at 21 um.
set level_sizes {
  lme_lane      {86.022  104.76}
  lme_fitter    {119.124 104.76}
  basenji_lme   {562.194 107.00}
}

# Top regions west and east of the partitions, and the widest channel
set top_west_region 21.0
set top_east_region 30.0
set top_channel_limit 12.0
