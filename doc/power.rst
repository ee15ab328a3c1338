==================
Power and IR drop
==================

Didsburo-IDC runs from one core supply of 1.2 V (VDD, VSS) and a pad-ring
supply (IOVDD, IOVSS). The core draws most in the power virus, the stretch of
the workload in which the transform, the encoder, the packer and the memories
all run at once. This note gives the virus's power, the static IR drop it
causes and the grid that carries it. Every figure names the run it comes from.
Run r05 (``runs/r05_signoff_at_freeze.rst``) is the whole sign-off of the
routed layout of commit 07d7343, and the own checks named below ran on the same
layout.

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
window start                144,352 ns              r05
window end                  235,893 ns              r05
window length               91,541 ns, 10,620       r05
                            core cycles
segment time                10,622 core cycles      r05
workload run                43,761 core cycles      r05
energy in the window        3,427 nJ                r05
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
clock                       4.37       clock-tree buffers, clock gates and muxes
logic, sequential           9.28       flops, including their clock pins
logic, combinational        1.65       gates, repair and hold buffers
memories (estimate)         11.78      the nine SRAM macros
pads                        10.35      20 output pads into 5 pF, 24 input pads
total                       37.44      core 27.09, pads 10.35
==========================  =========  ==========================================

All figures are from run r05 (``power_mw`` and the group figures of its
report). Leakage is 0.008 mW of the total. The memories' figure is an estimate,
because the kit's memory Liberty gives each pin's energy as one value for every
slew and load, and only at the typical corner that the check uses. The output
pads take 10.31 mW of the pads' 10.35 mW, most of it on the 16 data lines
into the board's 5 pF.

By block, with each memory and each clock-tree cell counted in the block it
sits in (``make activity-map`` on the r05 power table):

==============  =====  ==============  ==================================
Block           mW     mW/mm2          Memories in it, mW (estimate)
==============  =====  ==============  ==================================
u_strip_store   11.04  17.2            SB0 4.06, SB2 4.05, SB1 and SB3
                                       0.05 each
u_dwt           7.38   14.3            L1 2.82, L2 0.19, L3 0.04
u_bpe           2.94   24.6            SIG 0.06
u_out_fifo      1.43   8.0             OUT 0.45
u_strip_asm     0.89   26.8
u_pixel_if      0.80   35.5
u_bist          0.56   75.3
u_spi           0.55   70.3
u_packer        0.47   49.2
u_regs          0.41   68.5
u_clock_reset   0.20   63.1
u_framer        0.19   35.8
u_mm_if         0.18   36.2
other           0.06
core            27.09
==============  =====  ==============  ==================================

In the window the first strip is coded out of SB0 and SB2, and SB1 and SB3,
which take the second strip, draw only 0.05 mW each. SB0, SB2 and L1 alone take
10.9 mW, 40% of the core.

The power can be repeated outside sign-off. ``make virus-activity`` runs the
workload on ``$(BUILD)/pnr/final.v`` in the simulator, takes the window from
that run's own figures and writes its activity as SAIF into ``$(BUILD)/power``.
``make virus-power`` reads it in the timer with the typical Liberty and the
SPEF of sign-off's parasitics (``SIGNOFF_OUT=``). On the r05 layout this gives
37.36 mW, 0.08 mW (0.22%) under r05. Clock, sequential and pad power agree
to 0.01%. The difference lies on the memories' read data. The kit's memory
Liberty times the read data from the clock edge, so the timer takes those
outputs for register outputs, sets their activity itself and drops the
simulated one. It finds no activity there, which loses 0.02 mW in the memories
and 0.06 mW in the buffers behind them. The simulator is four-state, and a net
at X counts as low and not toggling.

Static IR drop
==============

Sign-off solves each core rail for the virus power of the core, 27.1 mW, with
the current fed in at the core supply pads. The pads' own current is left out.
The drop is linear in current, so the specification's 2% at 1.25 times the
virus power is a limit of 1.6% at the virus power, and 1.5% at every clock
buffer is 1.2%. ``make ir-check`` scales sign-off's voltage maps by 1.25 and
traces the clock trees.

============================  ================  ==========================  ======  =====
Point                         At virus power    At 1.25 times               Limit   Run
============================  ================  ==========================  ======  =====
VDD, worst                    2.02 mV, 0.17%    0.210%                      2%      r05
VSS, worst                    1.44 mV, 0.12%    0.150%                      2%      r05
clock buffer, worst           3.33 mV, 0.28%    0.347%                      1.5%    r05
============================  ================  ==========================  ======  =====

The worst clock buffer is ``clkbuf_leaf_214__00564_`` (``sg13g2_buf_4``), a
leaf of clk_core at (515.5, 514.1) um, with 1.89 mV on VDD and 1.44 mV on VSS
at the virus power. The worst of clk_pix is ``clkbuf_leaf_6__00633_`` at 0.305%,
and the worst of clk_mm is the BIST clock mux's output gate
``u_core.u_clock_reset.u_clock_mux.u_join`` at 0.309% (all r05, 963 tree cells
checked). The solver sees each memory through its abstract, as supply pins
with the memory's current drawn at them, so the drop at and inside the memories
is an estimate.

Where the drop is
-----------------

The maps are ``ir_VDD.png`` and ``ir_VSS.png`` (copied into ``doc/images`` as
``ir_vdd.png`` and ``ir_vss.png``), and the power density is ``activity.png``,
all drawn from r05.

The drop follows the way to the supply pads more than the power density. VDD
is fed at two pads on the east side, two on the south, one on the north and one
at the north end of the west side. The west half of the core lies farthest
from them and holds the transform with L1 and the west ends of the busy strip
buffers, so the worst VDD point is there, at (827.5, 1428.8) um between L2 and
SIG. VSS has its west pad mid-side and one south pad near the west end, and its
worst point lies in the south-west corner at (499.4, 517.9) um, beside SB2.
The clock tree's worst leaf and one of the hottest spots of the map sit there
too. The east side, with OUT and the mm port, is the best fed.

The densest power is not where the drop is. The small blocks under the north
pads (BIST, SPI, registers and the clock and reset block) draw 60 to 75 mW/mm2,
and the hottest 60 um spots reach about 60 mW/mm2, beside SB2 at (530, 530) um
and in the middle of the band at (1210, 1150) um (r05, ``make activity-map``). These spots are small and sit under
the 60 um top grid, so they add little to the drop.

The grid and its sizing
=======================

The grid is laid out by ``flow/pdn.tcl``:

=========================  ===========================================================
Part                       Layout
=========================  ===========================================================
core ring                  TopMetal2 and TopMetal1, 10 um wide, 5 um apart, joined to
                           the six VDD and six VSS core pads
core straps                TopMetal1 and TopMetal2, 6 um wide, one pair every 60 um,
                           over the whole core and the memories
cell rails                 Metal1, 0.44 um, on every row, with a via stack to
                           TopMetal1 at each strap
encoder band               Metal5, 1 um, every eight rows (30.24 um) between the
                           strip buffer pairs, tied to TopMetal1
memories                   Metal5 straps (3 um every 20 um) across the Metal4 supply
                           pins, or TopMetal1 straps on the turned memories
=========================  ===========================================================

The straps were sized on the top metals, which carry the current across the
core. At 1.25 times the virus power the core draws 33.9 mW, 28 mA. About 29
TopMetal2 straps of each net cross the core, so each carries about 1 mA. A
strap is 1,731 um long and 6 um wide, 288 squares, or 4.2 ohm at 0.0145
ohm/square. Fed from the ring at both ends with its load spread evenly, it
drops ``I R / 8``, about 0.5 mV (0.04%), before the TopMetal1 straps across it
share the load. The Metal1 rails carry only the current of a 60 um piece of
row. Even at 200 mW/mm2 that is a few tens of microamps through 18 ohm, well
under a millivolt. Most of the 2.5 mV that r05 shows at 1.25 times must
therefore lie in the ring, the pads' joints to it and the via stacks.

A grid this strong was kept because its cost is small. The 6 um top straps
take 20% of the two top layers, which carry no signals. The Metal5 straps over
the encoder band were planned where the plan expected the hot spot. The r05 map
puts the density elsewhere, but the drop is an order under the limit
everywhere, so no strap was added after r05.
