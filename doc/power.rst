==================
Power and IR drop
==================

Didsburo-IDC runs from one core supply of 1.2 V (VDD, VSS) and a pad-ring
supply (IOVDD, IOVSS). The core draws most in the power virus, the stretch of
the workload in which the transform, the encoder, the packer and the memories
all run at once. This note gives the virus's power, the static IR drop it
causes and the grid that carries it. Every figure names the run it comes from.
Run r09 is the whole sign-off of a clean checkout of commit 87b5d1c, the
release 1.0 layout, and r11 that of release 1.1, with spare cells, decap and a
strap from every core supply pad. The own checks named below ran on the same
builds.

The power virus
===============

The virus is the testbench's ``workload`` run (``+test=workload``, with
``+period_ns=8.62``). It sends one 16-line frame of incompressible noise at the
full pixel rate with truncation off and ``mm_ready`` held at 1, so the second
strip arrives while the first is being coded and sent. The window starts at the
``clk_pix`` edge that takes the first strip's last pixel (``FIGURE
virus_start_ns``) and ends at the transfer of that strip's last half-word
(``FIGURE virus_end_ns``). Sign-off's ``[power]`` section names these two
figures, so its power and IR checks use exactly this window.

==========================  ======================  =====
Figure                      Value                   Run
==========================  ======================  =====
window start                144,352 ns              r09
window end                  235,893 ns              r09
window length               91,541 ns, 10,620       r09
                            core cycles
segment time                10,622 core cycles      r09
workload run                43,761 core cycles      r09
energy in the window        3,367 nJ                r09
==========================  ======================  =====

Power in the window
===================

Sign-off simulates the workload on the routed netlist and takes the power with
the extracted parasitics at the typical corner (1.2 V, 25 C). The clocks run at
their constraint periods, 8.62 ns for clk_core, 34.48 ns for clk_pix and 25 ns
for clk_mm.

==========================  =========  ==========================================
Group                       mW         Contents
==========================  =========  ==========================================
clock                       4.46       clock-tree buffers, clock gates and muxes
logic, sequential           8.87       flops, including their clock pins
logic, combinational        1.32       gates, repair and hold buffers
memories (estimate)         11.78      the nine SRAM macros
pads                        10.36      20 output pads into 5 pF, 24 input pads
total                       36.78      core 26.42, pads 10.36
==========================  =========  ==========================================

All figures are from run r09 (``power_mw`` and the group figures of its
report). Release 1.1 (r11) takes 36.85 mW, 0.07 mW more, of which 0.056 mW is
the leakage of its decap and most of the rest its further hold buffers. Its 480
spare cells draw 0.1 uW. Leakage is 0.009 mW of the total. The memories' figure is an estimate,
because the kit's memory Liberty gives each pin's energy as one value for every
slew and load, and only at the typical corner that the check uses. The output
pads take 10.31 mW of the pads' 10.36 mW, most of it on the 16 data lines
into the board's 5 pF.

By block, with each memory and each clock-tree cell counted in the block it
sits in (``make activity-map`` on the r09 power table):

==============  =====  ==============  ==================================
Block           mW     mW/mm2          Memories in it, mW (estimate)
==============  =====  ==============  ==================================
u_strip_store   11.10  17.3            SB0 4.06, SB2 4.05, SB1 and SB3
                                       0.05 each
u_dwt           7.52   14.6            L1 2.82, L2 0.19, L3 0.04
u_bpe           3.05   25.5            SIG 0.06
u_out_fifo      1.33   7.4             OUT 0.45
u_strip_asm     0.85   25.2
u_pixel_if      0.75   32.5
u_spi           0.54   73.0
u_packer        0.43   44.6
u_clock_reset   0.23   65.4
u_regs          0.23   39.1
u_framer        0.20   38.3
u_mm_if         0.17   30.2
u_bist          0.01   1.6
other           0.01
core            26.42
==============  =====  ==============  ==================================

In the window the first strip is coded out of SB0 and SB2, and SB1 and SB3,
which take the second strip, draw only 0.05 mW each. SB0, SB2 and L1 alone take
10.9 mW, 41% of the core.

Clock gating
------------

Run r05 had the settings registers and the BIST controller clocked every cycle
while their logic was idle, so their flops drew about 5 uW each against 1.2 uW
in the gated transform. The registers now clock only on a write and the BIST
controller only from its start to the cycle after ``bist_done``. Both gates
also open in reset, so that the reset values are applied. The SPI
oversampling flops keep their free clock. Summed over the instances of
sign-off's power table (``power/instances.tsv``), which counts the clock-tree
cells apart from the blocks:

==========================  =========  =========
Block                       r05, mW    r09, mW
==========================  =========  =========
``u_regs``                  0.274      0.116
``u_bist``                  0.309      0.002
``u_spi`` (not gated)       0.354      0.358
chip                        37.44      36.78
==========================  =========  =========

The two gates save about 0.47 mW, 1.3% of the chip, and the BIST block, which
r05's activity map showed as the densest, now draws almost nothing in the
window. The chip's total also carries the hold ECO buffers and the new clock
tree, and fell by 0.66 mW in all. The change and its bench runs are in the run
record ``runs/r07_ports_eco_gating.rst``.

Release 2.1 gates the register groups that a budget from 2.0's tree-stage
power table chose (*Clock gating* in the specification, run r14). The budget
takes each group's idle clock power and its leaf buffers' share, less the
gate, and gated 124 groups. 3,784 of the 4,196 flops now sit behind a gate,
against 2,512 in 2.0, and the free ones draw 1.89 mW at the tree stage, against
7.81 mW. Sign-off's power by kind, from ``scripts/cell_kinds.py``:

==========================  ==========  ==========
Kind                        2.0 (r13)   2.1 (r14)
==========================  ==========  ==========
flops                       8.862       4.440
clock tree and gates        4.630       3.412
buffers and inverters       0.887       0.553
logic gates                 0.705       0.609
hold and delay buffers      0.031       0.050
memories                    11.783      11.783
pads                        10.363      10.355
total                       37.327      31.27
==========================  ==========  ==========

The memories and pads do not change, because the work in the window is the
same. The whole saving lies in the core's clocking and its logic.

The power can be repeated outside sign-off. ``make virus-activity`` runs the
workload on ``$(BUILD)/pnr/final.v`` in the simulator, takes the window from
that run's own figures and writes its activity as SAIF into ``$(BUILD)/power``.
``make virus-power`` reads it in the timer with the typical Liberty and the
SPEF of sign-off's parasitics (``SIGNOFF_OUT=``). On the r09 netlist, SPEF and
virus activity this gives 36.70 mW, 0.08 mW (0.21%) under r09. Clock,
sequential and pad power agree to 0.01%. The difference lies on the memories'
read data. The kit's memory Liberty times the read data from the clock edge,
so the timer takes those
outputs for register outputs, sets their activity itself and drops the
simulated one. It finds no activity there, which loses 0.02 mW in the memories
and 0.06 mW in the buffers behind them. The simulator is four-state, and a net
at X counts as low and not toggling. The spare cells' outputs have no net and
so no simulated activity, and they are set to never toggle. On r11's netlist
and SPEF the check gives 36.77 mW, 0.08 mW under r11.

Static IR drop
==============

Sign-off solves each core rail for the virus power of the core, 26.4 mW, with
the current fed in at the core supply pads. The pads' own current is left out.
The drop is linear in current, so the specification's 2% at 1.25 times the
virus power is a limit of 1.6% at the virus power, and 1.5% at every clock
buffer is 1.2%. ``make ir-check`` scales sign-off's voltage maps by 1.25 and
traces the clock trees.

============================  ================  ==========================  ======  =====
Point                         At virus power    At 1.25 times               Limit   Run
============================  ================  ==========================  ======  =====
VDD, worst                    1.84 mV, 0.15%    0.192%                      2%      r09
VSS, worst                    1.18 mV, 0.10%    0.123%                      2%      r09
clock buffer, worst           2.89 mV, 0.24%    0.301%                      1.5%    r09
VDD, worst                    1.64 mV, 0.137%   0.171%                      2%      r11
VSS, worst                    0.88 mV, 0.074%   0.092%                      2%      r11
clock buffer, worst           2.02 mV, 0.168%   0.210%                      1.5%    r11
============================  ================  ==========================  ======  =====

In r11 the worst clock buffer is ``clkbuf_9_1__f__00564_`` (``sg13g2_buf_4``),
in clk_core's tree at (825.6, 1062.2) um, with 1.30 mV on VDD and 0.72 mV on VSS
at the virus power, beside the worst VDD point. The worst of clk_pix is the
clock gate ``u_pixel_if.g_record[3].u_gate.u_gate`` at 0.171%, and the worst of
clk_mm is ``clkbuf_leaf_4__00658_`` at 0.154% (1,057 tree cells checked). In r09 the
worst was ``clkbuf_leaf_1__00564_`` at (1012.8, 956.3) um, at 0.301%. The
solver sees each memory through its abstract, as supply pins with the memory's
current drawn at them, so the drop at and inside the memories is an estimate.

Where the drop is
-----------------

The maps are ``ir_VDD.png`` and ``ir_VSS.png`` (copied into ``doc/images`` as
``ir_vdd.png`` and ``ir_vss.png``), and the power density is ``activity.png``.
The copies in ``doc/images`` are drawn from release 2.5's release run (r18),
and the description below is of r11 unless it names another run. In r18 the
worst VDD point is a single spot at (828.9, 1042.8) um, 2.24 mV at the virus
power, at the clock buffer ``clkbuf_leaf_33__00565_`` beside the pixel
interface's clock gate ``u_gate_valid``, where the worst points of 2.3 and
2.4 also lay (r16: (829.9, 1080.5) um, 1.81 mV), while the core around it
stays under about half that; the cause of the spot was not traced. The worst
VSS point is at (456.4, 1788.2) um, 0.71 mV, south of SB0.

The drop follows the way to the supply pads more than the power density. VDD
is fed at two pads on the east side, two on the south, one on the north and one
at the north end of the west side. The middle of the west half lies farthest
from them and holds the transform with L1 and L2 and the west ends of the busy
strip buffers, so the drop is highest there. The worst VDD point is at
(846.0, 1072.9) um, east of L2 and south-west of SIG (r09: (1018.8, 959.6) um).
VSS has its west pad mid-side, one south pad near the west end and its north
pad east of the middle, so its worst point lies in the north-west, at
(562.0, 1787.6) um just south of SB0, as in r09. Since every pad now has its
own strap, the east side no longer stands out as the best fed.

The densest power is not where the drop is. The small SPI and clock and reset
blocks, near the middle of the core, draw 65 to 73 mW/mm2, and the hottest
60 um spots reach 50 to 56 mW/mm2, beside SB2 at (530, 530) um and in the
encoder band around (1310, 1210) um (r09, ``make activity-map``). In r11 the
hottest spot is in the encoder at (1390, 1090) um with 62 mW/mm2, then the one
beside SB2 with 54 mW/mm2. With its
clock gated, the BIST block falls from the densest in r05 to 1.6 mW/mm2. These
spots are small and sit under the 60 um top grid, so they add little to the
drop.

The fast grade
==============

A part of the fast grade runs clk_core at 8.0 ns (125 MHz). Sign-off's power and
IR checks stay at 8.62 ns, and we estimate the fast grade beside them on the
same routed netlist. ``make virus-activity-125`` runs the workload at
``+period_ns=8.0`` and takes the window from that run's own figures. ``make
virus-power-125`` reads that activity as ``make virus-power`` does, under
``constraints/idc_func125.sdc``, and writes the figures to
``$(BUILD)/power/fast/virus_power_125.tsv`` (``virus_power_125_mw`` and the
core, memory and pad parts). ``make ir-estimate-125`` scales sign-off's drops by
the ratio of the core power at 8.0 ns to that at 8.62 ns (``make virus-power``),
because the drop is linear in current, and checks the clock trees as ``make
ir-check`` does.

The 40 MHz mass-memory port sets the window, so it is about as long at either
period, and the core runs 6.9% more clock cycles in it (11,355 against
10,620). On release 2.2's routed netlist and sign-off's SPEF (run r15):

==========================  =========  =========
Figure                      8.62 ns    8.0 ns
==========================  =========  =========
window                      91,541 ns  90,841 ns
sequential, mW              4.254      4.397
combinational, mW           1.215      1.229
clock, mW                   3.479      3.681
memories (estimate), mW     11.761     11.316
pads, mW                    10.350     10.431
total, mW                   31.059     31.054
==========================  =========  =========

The 8.62 ns column reads 0.23 mW under sign-off's 31.29 mW for the same
netlist. Flops, clock tree and logic draw 0.36 mW more at 8.0 ns, as expected.

The memories' figure falls although they do the same work in the window. Their
Liberty gives the clock pin's energy under conditions on the enables, and the
timer takes the chance of a condition as the product of each enable's share of
the window, as if the enables were independent. Each share falls with the
shorter cycle, so the product falls faster than the clock rate rises. With the
memories' energy of the 8.62 ns run spread over the shorter window, they would
draw 11.85 mW and the chip about 31.59 mW, 0.53 mW more than at 8.62 ns. The
drop estimate (``make ir-estimate-125``) scales sign-off's drops by the core
power ratio of 0.996: VDD 1.43 mV and VSS 0.72 mV at the virus power, 0.149%
and 0.075% at 1.25 times, and 0.214% at the worst clock buffer at 1.25 times.
At the ratio of 1.022 that the corrected memory figure gives, every drop is
2.6% larger, far under the limits either way.

The grid and its sizing
=======================

The grid is laid out by ``flow/pdn.tcl``:

=========================  ===========================================================
Part                       Layout
=========================  ===========================================================
core ring                  TopMetal2 and TopMetal1, 10 um wide, 5 um apart, 6 um from
                           the core, strapped to the pad ring's supply rails on
                           the east and west sides, which join the six VDD and
                           six VSS core pads
pad straps                 one from each core supply pad's pin to its ring, in
                           pieces of at most 29 um (VDD TopMetal2, 58 um of
                           metal; VSS TopMetal2 on the east and west, TopMetal1
                           on the north and south, 28 to 49 um)
core straps                TopMetal1 and TopMetal2, 6 um wide, one pair every 60 um,
                           over the whole core and the memories; the TopMetal2
                           pairs start 19 um above the core's lower edge, so
                           that the top one keeps 5.24 um from the inner ring
cell rails                 Metal1, 0.44 um, on every row, with a via stack to
                           TopMetal1 at each strap
encoder band               Metal5, 1 um, every eight rows (30.24 um) between the
                           strip buffer pairs, tied to TopMetal1
memories                   Metal5 straps (3 um every 20 um) across the Metal4 supply
                           pins, or TopMetal1 straps on the turned memories
=========================  ===========================================================

The straps were sized on the top metals, which carry the current across the
core. At 1.25 times the virus power the core draws 33.0 mW, 28 mA. About 29
TopMetal2 straps of each net cross the core, so each carries about 1 mA. A
strap is 1,731 um long and 6 um wide, 288 squares, or 4.2 ohm at 0.0145
ohm/square. Fed from the ring at both ends with its load spread evenly, it
drops ``I R / 8``, about 0.5 mV (0.04%), before the TopMetal1 straps across it
share the load. The Metal1 rails carry only the current of a 60 um piece of
row. Even at 200 mW/mm2 that is a few tens of microamps through 18 ohm, well
under a millivolt. Most of the 2.3 mV that r09 shows on VDD at 1.25 times must
therefore lie in the ring, the pads' joints to it and the via stacks.

The ring keeps 6 um from the core. L1, L3 and OUT touch the core's edge with
4 um halos, and with the ring at 4 um the inner ring was cut beside them, so
the pad straps there ran on across the core and displaced top straps.

Supply pads
===========

In release 1.0 only the east and west pads had straps to the core ring, and
those were pdngen's narrow straps of both nets laid over every pad, which land
on the pad ring's rails rather than on a supply pad's own pin. Release 1.1 gives
each of the twelve core supply pads a strap of its own net (*The grid and its
sizing*). ``make pad-currents`` sums the wire currents of sign-off's drop
analysis across each pad's outline. The sense of a rail piece follows from the
voltages of the two pad-ring cells it joins. A strap's sense is not known, so
current that runs along a rail into a pad and out through its strap counts
twice, which puts the VSS sum of r11 4% over the load.

=====================  =====  ======  =========  ======  =========
Pad                    Side   r09 mA  on rails   r11 mA  on rails
=====================  =====  ======  =========  ======  =========
``u_pad_vdd_east_0``   east   4.61    4.61       1.65    1.08
``u_pad_vdd_east_1``   east   7.21    7.21       4.25    2.25
``u_pad_vdd_north_0``  north  1.37    1.37       5.47    0.45
``u_pad_vdd_south_0``  south  2.49    2.49       5.25    0.88
``u_pad_vdd_south_1``  south  0.50    0.50       2.87    0.09
``u_pad_vdd_west_0``   west   5.86    5.86       2.55    1.84
``u_pad_vss_east_0``   east   5.45    4.12       3.53    2.21
``u_pad_vss_east_1``   east   4.97    3.88       3.60    2.44
``u_pad_vss_north_0``  north  1.51    1.51       3.49    0.87
``u_pad_vss_south_0``  south  2.06    2.06       4.03    1.29
``u_pad_vss_south_1``  south  0.47    0.47       2.57    0.48
``u_pad_vss_west_0``   west   7.58    5.76       5.68    3.34
=====================  =====  ======  =========  ======  =========

By side, VDD's 22.0 mA came 11.8 mA from the east, 5.9 from the west, 3.0 from
the south and 1.4 from the north in r09. In r11 it comes 5.9 mA from the east,
2.6 from the west, 8.1 from the south and 5.5 from the north (22.04 mA in all). VSS moves from
10.4, 7.6, 2.5 and 1.5 mA to 7.1, 5.7, 6.6 and 3.5 mA. The load is now shared
between the sides. No pad carries more than 5.7 mA, where r09 had 7.6 mA on the
west VSS pad and 7.2 mA on an east VDD pad. The spread that remains follows the
load. SB0, SB2 and L1, which draw 41% of the core, stand in the west half and
along the north and south edges, so the south pads, nearest SB2 and SB3, carry
the most VDD. The worst drop fell from 0.154% to 0.137% on VDD and from 0.099%
to 0.074% on VSS (r09, r11). The ``on rails`` columns give what each pad sends
along the pad ring's rails, the rest goes through straps. In r09 the VDD pads
fed the core through the rails alone.

Decap
=====

Decap goes where the cells switch. The standard-cell rows are cut into tiles
of 50 um from the core's south-west corner, and each tile is to hold at least
ten times the capacitance that its cells switch in one core cycle of the virus
window,

.. code-block:: text

   C_sw = P / (VDD^2 f)

with ``P`` the tile's dynamic power (internal and switching) in the window,
``VDD`` 1.2 V and ``f`` 116 MHz. A cell belongs to the tile of its centre. In
every cycle the tile's cells draw the charge ``C_sw VDD`` within a fraction of
a nanosecond, long before the top straps can bring it from the pads, so it
comes from the capacitance around them. With decap ``C_d`` beside them the
local rail dips by about ``VDD C_sw / (C_sw + C_d)``, and ten times ``C_sw``
keeps that under VDD/11 (110 mV) before the quiet cells' own capacitance and
the grid's share are counted. For example, a tile at 28 mW/mm2 draws 70 uW,
switches 0.42 pF a cycle and asks for 4.2 pF.

A whole tile has 1,352 sites, which would hold 6.9 pF of ``sg13g2_decap_8``
alone, but its cells take half of them or more, so a busy tile cannot reach its
target. Hold repair runs once more after the detailed route (the ``eco``
stage) and needs free sites near the pins that it repairs. In a build of 2.0
before decap by tile, that repair took 161 cells and at most 36 sites of one
tile, so each tile keeps a reserve of 60 sites, room for 0.3 pF. Every tile is
filled but for its reserve. A hot tile thus gets at least ten times its
``C_sw`` where it has the room, and a quiet tile keeps the decap that the drop
map spread over the rows in 1.1, so the total does not fall.

============================  =====================================================
Setting                       Value
============================  =====================================================
tile                          50 um, from the core's south-west corner
ratio                         decap at least 10 times ``C_sw``
reserve                       60 free sites a tile
cells                         ``sg13g2_decap_8`` (7 sites, 35.5 fF) and
                              ``sg13g2_decap_4`` (4 sites, 17.9 fF) at the typical
                              corner (``make decap-capacitance``)
============================  =====================================================

The settings are kept in ``flow/decap_settings.tcl``, which the route stage
and the check both read.

Placement
---------

Decap is placed in the route stage, after its timing repair, antenna repair
and global route and before the detailed route. Placed after the detailed
route, it broke M1.b beside its neighbours. The space that the repairs' cells
leave goes to decap first, because it is placed after them.

The stage needs the activity of its own netlist, so ``make cts-activity``
writes the netlist of the clock-tree database, runs the testbench's
``workload`` on it in the simulator with the window taken from that same run,
as ``make virus-activity`` does on the routed netlist, and takes the power of
every instance at the typical corner in OpenROAD, with the wires estimated
from the placement. The table (``$(BUILD)/pnr/cts_power.tsv``) is an input of
the route stage, so the stage runs again when its content changes.

For each tile, ``flow/decap.tcl`` sums the power of the cells and their centre
of power, finds the free runs of sites (clear of memories, halos and the
channel blockages) and fills them with ``sg13g2_decap_8``, and a
``sg13g2_decap_4`` where four to six sites remain, nearest the centre of power
first, until only the reserve is left. The cells are legal by construction and
``check_placement`` confirms it. ``decap_tiles.tsv`` lists every tile with its
power, ``C_sw``, target, placed decap, free sites left and reserve.

The check
---------

``make decap-tiles`` reads the routed DEF and sign-off's power by instance
(``power/instances.tsv``). A tile fails where its decap is under ten times its
``C_sw`` while a ``sg13g2_decap_4`` would still fit in a run of its free sites
with the reserve left over. Fill cells count as free sites, and sites under a
memory, a halo or a blockage do not. The check prints the tiles of the spot
beside SB2 (the square from 470 to 590 um) and the total decap.
``make decap-tiles-selftest`` takes every decap cell out of a copy of the DEF,
which must leave more tiles failing, and gives it a power table of other
instances, which must fail.

Release 1.1 fails the check. Its 2.50 nF followed the slow-corner drop map of
VDD, worst spots first, and left 54 tiles under ten times with room to spare,
46 of them in the 200 um of rows just north of SB2 and SB3. Releases 2.0 and
2.1 pass it (r13, r14). From 2.1 the route stage fills each tile to four sites
under the reserve, because the last hold repair can leave a tile a few sites
freer than the route stage did.

======================================  ================  ================  ================
Figure                                  1.1 (r11)         2.0 (r13)         2.1 (r14)
======================================  ================  ================  ================
decap                                   2,498 pF          2,974 pF          3,040 pF
tiles with power                        517               531               511
at ten times or more                    300               355               422
under it, full to the reserve           163               176               89
under it with room (fails)              54                0                 0
9 tiles beside SB2                      4.13 pF, 1.6x     37.8 pF, 14.3x    36.5 pF, 21.1x
======================================  ================  ================  ================

The tile with the most power beside SB2 (485 to 535 um, 483.5 to 533.5 um)
switches 0.95 pF a cycle and still holds only 0.11 pF, with 62 free sites left,
because the cells at SB2's pins and the blockage of the channel between SB2 and
L1 fill it. Its neighbours hold 2.2 to 3.7 pF each. No check measures the
dynamic supply noise itself.

A grid this strong was kept because its cost is small. The 6 um top straps
take 20% of the two top layers, which carry no signals. The Metal5 straps over
the encoder band were planned where the plan expected the hot spot. The r09 map
puts some of the density elsewhere, but the drop is an order under the limit
everywhere, so no strap was added.
