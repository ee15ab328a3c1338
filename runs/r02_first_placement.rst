===========================
r02: first placed database
===========================

The layout flow took the synthesized netlist through floorplan, scan swap,
power grid and placement (``make place``, 4 threads) on the floorplan of the
plan: a 2.4 mm die, a 1,829.76 x 1,829.52 um core, the memories placed by query
of their pin edges and every one of the 4,194 flops swapped for its scan twin.

==========================  =====================  =====================
Figure                      First try              After the fixes
==========================  =====================  =====================
setup WNS, func, slow       -0.24 ns               +0.24 ns
setup TNS                   -2.06 ns               0.00 ns
hold WNS (ideal clocks)     -0.63 ns               -0.60 ns
utilization                 45.7%                  46.2%
global-route overflow       7 edges, none > 100%   none over 100%
==========================  =====================  =====================

The first try failed setup on ``rst_n`` recovery at the capture flops of the L3
wrapper. The path ran through gates that synthesis had made of the reset
synchronizer's test bypass, and with the bypass a kit mux the path is cut by
the case analysis of ``test_mode``. The first early sign-off also could not read
the placed DEF, because the flow had used the kit's technology LEF, whose via
rule for TopMetal1 has another name than in the platform LEF that sign-off
reads. The flow now takes every view from the platform first, as sign-off does.

Hold is left for the clock tree, since the clocks are still ideal. The worst
hold paths end at the data pins of SIG and OUT. The congestion report shows a
small hot spot of 1 to 2 tracks over capacity in the level-1 row filter of the
transform (around x = 930 um, y = 860 um), which detailed routing should
absorb; the placement is otherwise at about 10% of the routing tracks.

Not run here: clock tree, routing, IR drop and DRC.
