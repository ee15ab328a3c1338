===================================
r04: outline from 52% utilization
===================================

The first routed chip (r03) held 46.5% of its 1,829.76 um core, because the
plan had sized the outline for about 0.65 mm2 of cells and the routed design has
0.463 mm2. The specification fixes the outline at 52% utilization of the routed
design, cells, taps and macros over the core.

=====================  ==========================  ==========================
Item                   r03                         r04
=====================  ==========================  ==========================
die                    2,400 um square             2,301 um square
core                   1,829.76 x 1,829.52 um      1,730.88 x 1,731.24 um
routed utilization     46.52%                      51.94%
setup WNS, slow, func  +0.14 ns                    +0.33 ns
hold WNS, slow, func   +0.23 ns                    +0.18 ns
narrowest channel      62 um                       47.1 um
router violations      0                           0
antenna violations     0                           0
=====================  ==========================  ==========================

The timing figures are the flow's own, on extracted wires. A core of 1.557 mm2
over 0.52 is 1,730.5 um square, and the flow snaps it to the site and row grid.
The west column is the tight one: SB2, L1, L3 and SB0 stack to 1,583.8 um, and
the three channels between them now share the rest equally (50.6, 47.1 and
48.3 um), where the fixed gaps of the first floorplan would have left 17 um
under SB0. The column would allow a core down to about 1,705 um.

The floorplan now follows from the core size and the pad ring's three margins
(pads 180 um, the gap for the seal ring 60 um, the core ring 45 um). The seal
ring takes the die size from the routed DEF.
