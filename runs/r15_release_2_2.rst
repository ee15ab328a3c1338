===================================================================
r15: release 2.2, the fast grade at 125 MHz
===================================================================

Release 2.2 is a new layout of release 2.1's function on the same die, pad
ring, pins and ports, signed off with clk_core at 8.62 ns (``func``) and at
8.0 ns (``func125``, and ``bist`` for either grade). A clean clone of commit
9e92061, with the locked limits beside it and ``build/`` linked to an empty
cache folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10
THREADS=4``: the rebuild of 2.1 in a worktree of 3820154, synthesis, the layout
to GDS, the whole sign-off and every own check. ``signoff run --release`` on
the records commit 19a0c38, ``make handoff`` and the rebuilds of 2.0, 1.1 and
1.2 followed on the same build. A dry run of ``make signoff`` on an earlier
layout of the same code (4f6f287) came first, and what it found is below.

Release 2.1
===========

The rebuild of 2.1 that ``make signoff`` runs first gave its recorded MD5
(``eco/release_2v1.md5``), as did the first rebuild in the working tree:

.. code-block:: text

   pnr/final.def: OK

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       38 of 38 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          44 of 44 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 31 passed; not applicable: rebuilt, levels, record

.. code-block:: text

   figures: bench_segment_cycles=10622 bench_workload_cycles=43761
            synth_cells=16729 cell_area_um2=4.4704e+05 wire_length_um=1.7557e+06
            power_mw=31.293 period_ns=8.62 setup_slack_ns=0.45394
            hold_slack_ns=0.12493 timed_endpoints=61606 exceptions=23
            excepted_endpoints=916 max_delays_ns=8

The routed DEF has MD5 ee792b2b9a084f8d84d99ffa0406d685, equal to that of the
working build of the same sources in another checkout, so the layout repeats
at four threads. The fault ``gate_finishing_shut`` (the strip assembler's gate
with its test enable tied low in ``final.v``) made the scan flush fail, as it
must.

Constraints
===========

``func``, ``func125`` and ``bist`` source ``constraints/idc_functional.sdc``
with two parameters, the core period and the BIST select. The exceptions that
change with the period are the bounds: the four crossings' ``set_max_delay``
and the bounds of ``rst_n`` and ``irq``, now 8.0 ns (one period of the fast
grade) in every mode where they were 8.6 ns. The SPI budgets are 45% of each
mode's period by the limits and are no exception. The hold false paths of the
crossings, ``rst_n`` and ``irq``, and ``bist``'s false path from ``mm_ready``,
keep their reasons and do not depend on the period. Sign-off's ``exceptions``
check passed with 23 exceptions over 916 endpoints (2.1: 25 over 648).

Setup and hold by mode and corner
=================================

Worst slack of sign-off's reports in ns. The 2.1 column is 2.1's release
layout timed by sign-off under 2.2's constraints (``signoff run --only
slack,clocks`` on its build), so ``func125`` and ``bist`` are at 8.0 ns there
too. Setup counts the output budgets.

========  =======  ==============  ==============  ==============  ==============
Mode      Corner   Setup, 2.1      Setup, 2.2      Hold, 2.1       Hold, 2.2
========  =======  ==============  ==============  ==============  ==============
func      slow     +0.519          +0.776          +0.334          +0.335        
func      typ      +2.147          +2.267          +0.201          +0.203        
func      fast     +2.842          +2.906          +0.122          +0.125        
func125   slow     -0.082          +0.454          +0.334          +0.335        
func125   typ      +1.825          +1.945          +0.201          +0.203        
func125   fast     +2.519          +2.591          +0.122          +0.125        
bist      slow     -0.082          +0.460          +0.334          +0.335        
bist      typ      +1.825          +1.948          +0.201          +0.203        
bist      fast     +2.519          +2.592          +0.122          +0.125        
shift     slow     +4.799          +5.370          +0.166          +0.146        
shift     typ      +8.222          +8.511          +0.201          +0.203        
shift     fast     +9.961          +10.118         +0.122          +0.125        
========  =======  ==============  ==============  ==============  ==============

2.1 misses 8.0 ns by 0.082 ns on ``u_dwt.p1_level3`` to ``u_row2.s1_a[22]``,
the path that a flop alone behind its gate launches late, and its ``spi_miso``
has +0.261 ns. In 2.2 the worst setup at 8.0 ns is ``spi_miso`` (+0.454 ns),
then ``u_col2.out_high[5]`` to ``u_row2.s1_a[22]`` (+0.538 ns). Hold is worst at
the output memory's BIST data input in every mode (+0.125 ns at fast). The SPI
launch flop's clock is 0.415 ns ahead of the registers' mean at slow, 0.256 at
typical and 0.162 at fast, against 0.236 ns in 2.1.

Named paths
===========

The named paths of ``make timing-paths-modes``, setup at slow and the
``mm_ready`` hold at fast, in ns, on each release's own sign-off parasitics
(2.1 with 2.2's constraints):

=============================  =======  =======  =======  =======  =======  =======
Path                           func              func125           bist            
                               2.1      2.2      2.1      2.2      2.1      2.2    
=============================  =======  =======  =======  =======  =======  =======
clk_core register to register  +0.519   +1.139   -0.082   +0.537   -0.082   +0.537 
clk_pix register to register   +31.132  +31.606  +31.132  +31.606  +31.132  +31.606
clk_mm register to register    +11.550  +11.515  +11.550  +11.515  +11.550  +11.515
significance update            +5.125   +5.251   +4.523   +4.649   +4.523   +4.649 
strip buffer macro read        +1.052   +1.327   +0.450   +0.725   +0.450   +0.725 
strip read into encoder        +2.642   +2.547   +2.040   +1.946   +2.040   +1.946 
into u_sram_sig                +4.805   +3.381   +4.203   +2.779   +4.203   +2.779 
into u_sram_l1                 +2.247   +2.613   +1.645   +2.011   +1.645   +2.011 
into u_sram_l2                 +4.612   +3.883   +4.011   +3.282   +4.011   +3.282 
into u_sram_l3                 +3.345   +4.202   +2.744   +3.601   +2.744   +3.601 
into u_sram_sb0                +2.969   +2.883   +2.367   +2.282   +2.367   +2.282 
into u_sram_sb1                +1.819   +2.538   +1.218   +1.936   +1.218   +1.936 
into u_sram_sb2                +3.462   +4.142   +2.861   +3.541   +2.861   +3.541 
into u_sram_sb3                +4.516   +3.624   +3.914   +3.022   +3.914   +3.022 
read of u_sram_sig             +2.892   +3.422   +2.290   +2.821   +2.290   +2.821 
read of u_sram_l1              +1.803   +1.951   +1.202   +1.350   +1.202   +1.350 
read of u_sram_l2              +2.887   +3.246   +2.286   +2.644   +2.286   +2.644 
read of u_sram_l3              +2.845   +3.346   +2.243   +2.745   +2.243   +2.745 
read of u_sram_out             +16.825  +17.521  +16.825  +17.521  +0.335   +1.031 
read of u_sram_sb0             +1.226   +1.516   +0.624   +0.915   +0.624   +0.915 
read of u_sram_sb1             +1.506   +1.344   +0.905   +0.742   +0.905   +0.742 
read of u_sram_sb2             +1.052   +1.327   +0.450   +0.725   +0.450   +0.725 
read of u_sram_sb3             +1.639   +1.561   +1.037   +0.960   +1.037   +0.960 
SPI inputs                     +1.434   +1.078   +1.111   +0.755   +1.111   +0.749 
SPI output                     +0.584   +0.776   +0.261   +0.454   +0.261   +0.461 
packer shifter                 +2.244   +2.857   +1.643   +2.256   +1.643   +2.256 
mm_ready hold (hold)           +1.734   +1.606   +1.734   +1.606   +1.734   +1.620 
=============================  =======  =======  =======  =======  =======  =======

Every memory's read gains in all three modes but SB1's (-0.16 ns) and SB3's
(-0.08 ns). The worst read at 8.0 ns is SB2's (+0.725 ns), and the output
memory's read in ``bist`` rose from +0.335 to +1.031 ns with its new tap. The
writes into SIG, L2, SB0 and SB3 lose up to 1.4 ns and keep over 2.2 ns, and
the SPI inputs lose 0.36 ns and keep +0.75 ns. These losses were not traced,
since each path keeps more than its target.

Placed and tree-stage timing
============================

The first layout of the fast grade took 2.1's netlist flow with the new
constraints: synthesis, placement and stitching on ``func125``, and every repair
in ``func``, ``func125``, ``shift`` and ``bist``. Synthesis against 8.0 ns gives
16,758 cells and 2,339,483 um2 (2.1: 16,714 cells and 2,339,112 um2 against
8.62 ns), so the fast grade costs no area there. At placement ``func125`` read
-0.09 ns, on ``spi_miso`` alone (ideal clocks). After the tree, in ``func125``
at the slow corner on the placement estimate, the paths under 1 ns fell into
these classes:

==========================  ==========  ===============================================
Class                       Worst       Plan
==========================  ==========  ===============================================
SPI inputs                  +0.24 ns    their synchronizers' hold in ``shift``, padded
                                        in whole delay cells (three each, 1.95 ns at
                                        slow): take out or shorten the cells that
                                        hold does not need
SPI output                  -0.12 ns    the launch flop's lead to about 0.45 ns
gated and free branches     +0.12 ns    balance each gate against its flops' peers
                                        (pixel interface read pointer, transform
                                        ``issue`` to ``s1_a``)
memory reads                +0.63 ns    the memory taps, judged in ``func125`` and
                                        ``bist``
logic depth                 above 1 ns  none needed
==========================  ==========  ===============================================

The memory reads kept +0.63 ns and more after the tree, and the worst path of
logic depth had over 1 ns, so no class called for an RTL change. No register
stage changed, and ``make equivalence-1v2`` covers the whole netlist.

Gated and free branches
=======================

The tree stage balances each clock gate against its peers, the flops at the far
ends of its worst 50 setup paths each way within one clock (*Gated and free
branches* in the specification). In this layout 24 gates moved up the
tree, by one to four levels; the largest lateness was the output FIFO's read
side (0.89 ns for ``u_gate_head`` against its peers on clk_mm) and, among the
single-flop gates, ``u_bpe.u_header_gate`` (0.36 ns) and ``u_dwt.u_gate_p1``
(0.33 ns). No group joined another, so the gating keeps its saving. A first try
moved the gates ahead of the memory taps: the gates then took the trunk nets'
free fanout, L2's tap stopped one level up with hold at its inputs of -0.72 ns
at the slow corner, and the output memory's read-data gate moved 0.27 ns earlier
and took the read's setup in ``bist`` to +0.10 ns on the extraction. The gates
now come after the taps, and the gates of the memories' read data stay.

The skew of the paths under 1 ns of setup at the tree stage, launch clock
latency less capture clock latency with the derates, by class
(``cts_gating.rpt``):

===========  =====  ==========  =================  ==========================================
Class        Paths  Worst, ns   Skew, ns           Worst path
===========  =====  ==========  =================  ==========================================
gated-free   4      +0.058      0.000 to 0.231     ``u_pixel_if.rd_bin[2]`` to ``strip_abort``
gated-gated  27     +0.143      0.000 to 0.414     ``u_pixel_if.rd_bin[2]`` to ``column[9]``
free-gated   16     +0.596      0.449 to 0.833     ``u_row1.issue[0]`` to ``u_row1.s1_a[17]``
free-free    1      +0.635      0.168              ``u_sync_core.stage2`` to ``on_core``
===========  =====  ==========  =================  ==========================================

These are the tree stage's own figures on the placement estimate, at the slow
corners of ``func``, ``func125``, ``shift`` and ``bist``. At sign-off the worst
register path in ``func125`` is ``u_col2.out_high[5]`` to ``u_row2.s1_a[22]``
(+0.538 ns), and the pixel-interface paths are not among the worst.

Most of each figure is the 5% derate on the clock paths below their last shared
buffer (about 0.18 ns on paths whose clocks part near the root). The real
difference of arrival on the worst ``free-gated`` paths, ``u_row2.issue`` into
``s1_a``, is about 0.2 ns, with the gated capture flops early, which the
balancing does not move since it only takes late gates up the tree.

SPI output
==========

Three ways to meet +0.40 ns on ``spi_miso`` at 8.0 ns were tried at the tree
stage, each judged on the layout's own timer, which reads this path about
0.2 ns below sign-off because it takes the budget from the reference
register's early clock arrival:

====================================================  ============  ======================
Try                                                   Lead, slow    Output setup, flow
====================================================  ============  ======================
2.1's climb, buffer taps, lead capped at 0.4 ns       0.32 ns       -0.12 (tree), +0.26 (ECO)
flop driving the pad with no buffer                   0.32 ns       -0.54 (tree)
eight nets near the flop, one buffer of four sizes    0.43 ns       +0.21 (ECO), buf_1 tap
the same with two buffers in a row, no buf_1          0.42 ns       +0.26 (ECO), buf_4 + buf_8
====================================================  ============  ======================

The flop driving its pad itself is slow because the pad's input pin lies some
270 um beyond the core's last row, so the two inverters of synthesis stay. A
single ``sg13g2_buf_1`` tap led less but its slow edge cost the flop 0.08 ns of
clock-to-Q, and its slew would break sign-off's limit at the typical corner.
The gate balancing also moved the registers' mean arrival 0.09 ns earlier,
which the lead has to make good. Sign-off reads the output at +0.454 ns in
``func125`` and +0.460 ns in ``bist``, with the flop 0.415 ns ahead of the mean
at the slow corner and 0.162 ns at the fast one, inside the 0.5 ns window.

SPI inputs
==========

The SPI inputs' first synchronizer stages need hold in ``shift`` at the slow
corner, where the tester's inputs come 1 ns after the clock edge at the pad and
the clock reaches the flops 2.3 ns after it. Hold repair padded each with three
``sg13g2_dlygate4sd3_1`` (1.95 ns at slow) where 1.3 ns was needed, which left
``spi_cs_n`` +0.24 ns in ``func125``. The ECO stage now takes out a delay cell
that an end with under 1 ns of setup does not need, or makes it a shorter one:
on this layout 11 cells went (one at ``spi_cs_n``, the rest at the pixel
interface's read port) and two became ``sg13g2_dlygate4sd1_1`` (``spi_sck``,
``spi_mosi``). Sign-off reads the SPI inputs at +0.75 ns in ``func125``.

The first whole dry run of ``make signoff`` on that layout failed ``make
decap-tiles`` on four tiles of the pixel interface with 64 to 85 free sites:
the cells taken out had left their sites to no decap. Two ``sg13g2_decap_4`` now
take the sites of each cell taken out. The same dry run also stopped ``make
timing-paths-modes`` on the SPI output's row, whose report ends with the
output's external delay; that is now read as its margin.

Hold margins
============

``make hold-difference`` on the dry run's layout and parasitics, at fast-corner
endpoints within 0.3 ns of failing:

============================  ==========  ==========  =====================  ================
Timer                         Reference   Median      Largest                Margin (2.1)
============================  ==========  ==========  =====================  ================
placement estimate            sign-off    +0.006 ns   +0.259 ns (scan SCD)   0.106 (0.106)
global-route estimate         extraction  +0.003 ns   +0.179 ns              0.104 (0.105)
extraction                    sign-off    +0.001 ns   +0.030 ns (SB3 BIST)   0.130 (0.126)
============================  ==========  ==========  =====================  ================

The margins follow the specification's rule (*Repair margins*): the first two
take the target plus the median, the global-route one also the extraction's
median, and the last one the largest difference of its extraction.

VDD drop of release 2.1
=======================

2.1's VDD drop rose from 0.106% to 0.132%, but not at an unchanged spot. A run
of sign-off's IR check on 2.0's DEF repeated r13's 0.10567% (1.27 mV). The
worst point of 2.0 is ``_15569_`` at (665, 1202) um and that of 2.1 is
``_13099_`` at (829, 1066) um, 210 um apart. Both lie on a Metal1 rail that runs
past its last strap via. In 2.1 the rail at y = 1065.96 um starts at x = 825.6
um beside a macro and meets its first via stack at 872 um. On that stub the
VDD finger of a scan flop in the row below overlaps the finger of a
``sg13g2_decap_8`` above by 5 nm, and the drop solver meshes that overlap as a
strip 5 nm wide and 1.42 um long, 38.3 ohm, the stub's only link to the grid.
The DEF's rail is continuous, and the two releases' supply wiring is the same.
The 23 uA of the cells on the stub make a 0.88 mV step over the 0.70 mV just
past it. In 2.0 the same pattern carried 10 uA, a step of 0.38 mV. Everywhere
else the drop fell with the power:

=============================================  ==============  ==============
Figure                                         2.0 (r13)       2.1 (r14)
=============================================  ==============  ==============
core power in the drop analysis                26.9 mW         20.8 mW
VDD drop, median                               0.629 mV        0.465 mV
VDD drop, 99.9th percentile                    0.975 mV        0.782 mV
VDD drop, worst                                1.268 mV        1.587 mV
current of the cells on the stub               22.0 uA         23.5 uA
=============================================  ==============  ==============

The resistor networks were dumped with OpenROAD and compared by one-off
scripts that are not part of the project. Without the 5 nm strip the stub
would read about 0.70 mV, an estimate that was not checked by extraction. Both
meshes hold over 3,000 such Metal1 strips above 5 ohm, and which of them sit on
a stub was not checked. Sign-off's check was not changed.

Scan walk
=========

The walk still estimates each link's hold with the stitched link's load. In the
tree stage of this layout it found 22 links under the margin, and the timer 42.
At the end the scan inputs fed from a flop's ``Q`` hold 145 hold cells in 141
chains, 136 of them a single ``sg13g2_buf_1`` (2.1: 103 cells), most of them added by the later
repairs on the routed wires, where every new link's wire is known. A better
estimate in the walk decides only the links that the tree stage pads, and the
cells are the smallest buffer, so it was not mended.

The locked bench at 8.0 ns
==========================

Eleven of the twelve runs pass at ``+period_ns=8.0`` on the RTL and on the
routed netlist, each showing ``core clock 8.000 ns``. ``spi`` fails with nine
errors in ``truncated_timing`` (first: ``frame 2: irq rose at core edge 296445,
605 cycles after the last pixel, not 608``). That part of the run finds the
core cycle at which ``irq`` rises after the strip's last pixel in its first
frame and aims its accesses of later frames from it. At 8.62 ns ``clk_pix`` is
exactly four core periods, so the phase of the crossing repeats and so does the
edge. At 8.0 ns it moves from frame to frame by up to a pixel period. A copy of
the bench with ``clk_pix`` at 32.0 ns, four core periods, passed at 8.0 ns (a
scratch run, not kept). The bench is locked, so the miss stays in
``tb/pending``.
Cells and power by kind
=======================

``scripts/cell_kinds.py`` on both routed DEFs, with sign-off's power table of
each run (2.1's release run r14, 2.2's run here), at 116 MHz:

==========================  ========  ========  ==========  ==========
Kind                        2.1       2.2       2.1, mW     2.2, mW
==========================  ========  ========  ==========  ==========
logic gates                 9,586     9,566     0.609       0.656
buffers and inverters       6,164     6,276     0.553       0.567
flops                       4,196     4,196     4.440       4.418
hold and delay buffers      549       481       0.050       0.049
clock tree and gates        1,292     1,204     3.412       3.401
tie cells                   853       854       0.000       0.000
spare cells                 480       480       0.000       0.000
antenna diodes              9         15        0.000       0.000
decap                       89,714    89,551    0.068       0.068
plain fill                  19,229    19,046    0.000       0.000
memories                    9         9         11.783      11.783
pads                        332       332       10.355      10.350
total                                           31.270      31.293
==========================  ========  ========  ==========  ==========

The clock tree has 88 fewer cells, because the gates moved up the tree take
their clock from trunk nets and no longer need leaf buffers of their own. The
script's hold and delay buffers include repair buffers whose only loads are
hold ends; ``make hold-classes`` counts the cells by the pins at the end of
their chains (below).

Power at both grades
====================

======================================  ==========  ==========
Figure                                  116 MHz     125 MHz
======================================  ==========  ==========
sign-off power, virus window            31.29 mW    -
virus power, ``make virus-power``       31.06 mW    31.05 mW
of it flops, tree and logic             8.95 mW     9.31 mW
memories                                11.76 mW    11.32 mW
pads                                    10.35 mW    10.43 mW
======================================  ==========  ==========

The 125 MHz column is the virus run at 8.0 ns on the routed netlist, an
estimate beside sign-off's power, which stays on the requirements' load at
116 MHz. The memories read less at 125 MHz only because the timer multiplies
the enables' shares of the window in their clock-energy conditions; with the
nominal run's memory energy the chip reads about 31.59 mW (``doc/power.rst``).
Scaled from sign-off's solution by the core power ratio (0.996), the fast
grade's static drop is VDD 1.43 mV and VSS 0.72 mV, an estimate.

IR and decap
============

Sign-off's drop at the virus power: VDD 0.120% (1.44 mV at (826.6, 1073.0) um,
2.1: 0.132%), VSS 0.061% (2.1: 0.067%). The worst spot is again the Metal1
stub beside the macro at y = 1066 to 1074 um that *VDD drop of release 2.1*
describes. The worst clock buffer reads 0.214% at 1.25 times against 1.5%.
Decap: 3,034 pF (2.1: 3,040 pF). ``make decap-tiles``: 411 of the 505 tiles
with power hold ten times their switched capacitance, and the other 94 are full
to their reserve (2.1: 422 and 89). The SB2 tile with the most power keeps
0.29 pF (ratio 0.5).

Hold and delay cells
====================

``make hold-classes``, and ``make hold-classes-1v1`` against 1.1's rebuilt
layout (1,391 cells):

=================================  =======  =======
Cells protecting                   2.1      2.2
=================================  =======  =======
scan input from a flop's Q         103      145
scan input from other logic        -        20
SRAM input                         273      122
flop D straight from a flop's Q    -        57
flop D from logic or a pad         -        83
gate input                         -        54
all                                549      481
=================================  =======  =======

The 2.1 record kept only the scan and memory classes. The memory inputs carry
151 cells fewer, since no tap stops at the fanout rule any more (L2 and SB0
climb seven and five levels) and the two-port memory takes a tap. The scan
inputs carry 42 more, as the last repair's margin rose from 0.126 to 0.130 ns.

Utilization, DRC, LVS
=====================

``make utilization``: 51.23% functional, 51.44% with the spares (2.1: 51.16%),
with 22,592 cells and taps in 0.4407 mm2. DRC: no marker from 863 rules and
the density deck. LVS: 26 of 26. Routed wire 1.756 m (2.1: 1.742 m).

Own checks
==========

Every own check of ``make signoff`` passed but two: utilization, clk_mm
insertion (1.57 to 2.57 ns slow), clock-buffer IR, activity map, signal
layers, scan flush (827 cycles a pass), four-state check, the timed BIST at
8.0 and 8.62 ns at both corners (44 runs and four self-tests), virus activity
and power at both periods, the fast grade's drop estimate, the mutant proofs,
pad currents, decap report and tiles, hold classes, the named paths in every
mode and the spares report. ``make bench-runs-125`` and ``make
bench-netlist-125`` failed on the ``spi`` run alone (*The locked bench at
8.0 ns*, above), and ``tb/pending`` lists them. After the run, ``make
release-2v0-check``, ``make release-1v2-check`` (with 1.1), ``make
hold-classes-1v1`` and ``make handoff`` passed on the same build.

Release run
===========

``signoff run --release`` on the records commit 19a0c38, on the same build:

.. code-block:: text

   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the run above. The layout picture
(``doc/images/layout.png``, ``make doc-picture``) and the IR and activity maps
(``make ir-check activity-map SIGNOFF_OUT=build/signoff/release``) were drawn
from this build and its release run.

Not run
=======

``make hold-difference`` was run on the dry run's layout, which differs from the
release layout in the margins of the two later repairs and the decap in the sites
of trimmed delay cells (the tree-stage DEF is the same), and not again on the
release layout. The fast grade's virus power has no sign-off figure, by design; the
figures here are the project's own scripts on the routed netlist.

