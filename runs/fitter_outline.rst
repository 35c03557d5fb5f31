Fitter outline
==============

The plan gives the fitter a 61 by 104.76 um region. At about 45,000 cells
(6,400 um2 of cells) and two 16.72 by 21.6 um macros, 54% utilization needs
about 12,600 um2, so the fitter does not fit the plan's outline. The flow's
sizes table puts it at 124.47 um wide, the width that gives 54% at that area.

Runs place-fitter-1 (moment width 2, before the divider change) and
place-fitter-2 (width 1, split remainder step in the dividers, 12 chains)
placed it in that outline:

=====================  ==============  ==============
Figure                 place-fitter-1  place-fitter-2
=====================  ==============  ==============
Cells and taps         45,407          43,218
Cell area              6,430 um2       6,128 um2
Utilization            53.1%           50.6%
Worst slack SS         +29.6 ps        +68.0 ps
Worst slack FF         +318.3 ps       +331.3 ps
Global route overflow  0               0
Longest scan chain     681 flops       432 flops
=====================  ==============  ==============

The worst path of place-fitter-1 ran from the time-scale register through a
divider's time-scale accumulator (907 ps of arrival). The divider change
moved that carry one cycle later, which gave the 38 ps. place-fitter-1 also
showed chains of 681 flops with 8 chains, which broke the 500-flop limit and
led to the 12 chains.

Not checked: hold (no clock tree yet), routing, and the effect of the wider
fitter on the strip, which becomes about 598 by 107 um. The outline is fixed
at RTL freeze.
