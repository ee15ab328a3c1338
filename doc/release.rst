======================
Didsburo-IDC releases
======================

Release 2.5
===========

Release 2.5 is a new full mask set of 2.4's design with one mend in the core's
supply grid, in 2.4's two speed grades, signed off in run r18 with
``signoff/idc.toml``. Its RTL, constraints, testbench and every other layout
setting are 2.4's, and it keeps the die, pad ring, pads, pin order and ports
of 1.1 to 2.4, which sign-off's frozen check compares with 2.3's rebuilt DEF,
so it drops into the same board and package.

What changed
------------

* Layout, core grid: the TopMetal2 straps lie 1 um lower, starting 19 um above
  the core's lower edge. The top pair ends at the core's upper edge, and its
  VDD strap, which crosses that edge, now keeps 5.24 um from the 10 um inner
  VSS ring. The kit's rule TM2.bR asks for 5 um beside a line wider than 5 um
  over a run of more than 50 um. In 2.4 that strap ran 4.24 um from the ring
  over 1,686 um, one marker at (1175.12, 2018.62) um. The TopVia2 arrays move
  with the straps. The strap of the west VSS pad, whose pieces keep 5 um
  from the core straps' ends, has 48.5 um of metal where 2.4's had 49.0 um. The placement is 2.4's. The last hold
  repair, on the new extraction, added one buffer and gave some of its cells
  and wires other places and names, so the lower masks change as well.
* Check: ``make wide-space``, one of the own checks, checks TM2.bR on the
  chip's GDS. Sign-off's DRC passed 2.4, and the kit's deck run on its
  TopMetal2 table alone, deep and flat, printed no marker on 2.4's GDS
  either. The own check gives 2.4's marker and none on 2.5.

Figures
-------

=================================  ======================  ======================  ==============
Target                             2.4 (r17)               2.5 (r18)               Limit
=================================  ======================  ======================  ==============
setup, func125 and bist, 8.0 ns    +0.418 ns (spi_miso)    +0.418 ns (spi_miso)    at least +0.40
setup, func, 8.62 ns               +0.740 ns (spi_miso)    +0.740 ns (spi_miso)    at least +0.43
hold, every mode and corner        +0.124 ns               +0.124 ns               at least +0.10
hold and delay cells               503                     504                     at most 695
power in the virus window          31.26 mW                31.26 mW                at most 34.5
power at 125 MHz (estimate)        31.02 mW                31.02 mW                -
routed wire                        1.736 m                 1.736 m                 at most 1.794
core utilization, functional       51.29%                  51.29%                  at most 52%
IR, VDD                            0.187%                  0.187%                  1.6%
TM2.bR markers (``wide-space``)    1                       0                       none
=================================  ======================  ======================  ==============

The worst register path at 8.0 ns reads +0.515 ns (2.4: +0.518 ns). The worst
VDD point is 2.4's, at the clock buffer beside ``u_gate_valid``.

Release 2.4 stays buildable. ``make release-2v4-check`` rebuilds it in a
worktree of its release commit, a0b24ab, at four threads and compares its
routed DEF with MD5 5d042c4a. ``make release-2v3-check`` still runs in ``make
signoff``, because 2.3's DEF is the start of the frozen check, and the
earlier rebuilds are as before.

Known limits
------------

* Sign-off's DRC passed 2.4 with its TM2.bR fault, and the kit's deck, run on
  its TopMetal2 table alone, printed no marker on 2.4's GDS. ``make
  wide-space`` checks that one rule by its own reading of the kit's rule
  table. Whether the deck misses other recommended rules in the same way was
  not examined, and no other rule has an own check.
* The known limits of release 2.4 below stand, with the same figures.

Release 2.4
===========

Release 2.4 is a new full mask set with one mend at the output reset, in 2.3's
two speed grades, signed off in run r17 with ``signoff/idc.toml``. It keeps the
die, pad ring, pads, pin order and ports of 1.1 to 2.3, which sign-off's frozen
check compares with 2.3's rebuilt DEF, so it drops into the same board and
package. The testbench is the locked one, whose ``reset_out`` run ends with a
reset written and cleared while clk_mm is stopped.

What changed
------------

* RTL, output reset: the framer abandons its segment only while the reset is
  requested (``CTRL.OUT_RST``, ``CTRL.PIPE_RST`` or BIST running, registered in
  clk_core as ``out_abandon``). Once the write that clears the bit has taken
  effect, a strip is kept: while the reset still waits for clk_mm to reach the
  output FIFO's read side, the framer holds its FIFO write as a full FIFO does,
  and the segment leaves the port after the flush, starting with its header.
  In 2.3 the framer abandoned every segment until the read side had been seen
  in reset, so with clk_mm stopped a strip captured after the clearing write
  was coded and lost, with nothing counted. The stop at a rising clk_mm edge,
  the flush of both sides of the FIFO and the restart at a header are as in
  2.3.
* Sign-off: the start of ``[frozen]`` is 2.3's routed DEF, rebuilt by ``make
  release-2v3-check``.
* Layout: 2.3's flow and settings, run anew on the changed netlist; the scan
  chains hold 4,199 flops (``out_req`` is new) in a new order (the integration
  notes' *Scan test*).

Figures
-------

=================================  ======================  ======================  ==============
Target                             2.3 (r16)               2.4 (r17)               Limit
=================================  ======================  ======================  ==============
setup, func125 and bist, 8.0 ns    +0.499 ns (spi_miso)    +0.418 ns (spi_miso)    at least +0.40
setup, func, 8.62 ns               +0.821 ns (spi_miso)    +0.740 ns (spi_miso)    at least +0.43
hold, every mode and corner        +0.118 ns               +0.124 ns               at least +0.10
hold and delay cells               418                     503                     at most 695
power in the virus window          31.48 mW                31.26 mW                at most 34.5
power at 125 MHz (estimate)        31.26 mW                31.02 mW                -
routed wire                        1.737 m                 1.736 m                 at most 1.794
core utilization, functional       51.27%                  51.29%                  at most 52%
IR, VDD                            0.151%                  0.187%                  1.6%
=================================  ======================  ======================  ==============

The worst VDD point of 2.4 lies at (829, 1043) um, at a clock buffer beside the
pixel interface's gate ``u_gate_valid``, where 2.3's worst point also lay, and
reads 2.24 mV at the virus power.

Release 2.3 stays buildable. ``make release-2v3-check`` rebuilds it in a
worktree of its release commit, 01ad0e3, at four threads and compares its
routed DEF with MD5 a81d0484. ``make signoff`` runs it, because 2.3's DEF is the
start of the frozen check. ``make release-2v2-check``, ``release-2v1-check``,
``release-2v0-check``, ``release-1v1-check`` and ``release-1v2-check`` rebuild
the earlier releases as before.

Known limits
------------

* The locked bench's ``spi`` run still fails at 8.0 ns in ``truncated_timing``,
  for the bench's reason given under release 2.2, and is listed in
  ``tb/pending``.
* The SPI output keeps +0.018 ns over its 0.40 ns target at 8.0 ns, less than
  2.3's +0.099 ns: the tree stage's choice of the SPI launch flop's tap is made
  on the layout timer's figure, which reads this output about 0.1 ns low.
* The mm outputs keep +0.88 ns over the specification's output budget, against
  2.3's +1.78 ns, because the repair left two small inverters between
  ``mm_data[2]``'s flop and its pad. What the integration notes give as left to
  the board and memory falls from 18.03 ns to 17.13 ns (*Board timing*).
* The known limits of release 2.3 below stand, but for the figures that the
  table above replaces.

Release 2.3
===========

Release 2.3 is a new full mask set with two mends at the ports, in 2.2's two
speed grades, signed off in run r16 with ``signoff/idc.toml``. It keeps the
die, pad ring, pads, pin order and ports of 1.1 to 2.2, which sign-off's frozen
check compares with 2.2's rebuilt DEF, so it drops into the same board and
package. The testbench is the locked one, with a monitor of the mass-memory
port's edges and a check of ``scan_en`` with ``test_mode`` at 0.

What changed
------------

* RTL, mass-memory port: an output or pipeline reset, or BIST's hold of the
  output reset, reaches clk_mm through two clk_mm flops (``u_out_run_mm``)
  and clears ``mm_valid``, ``mm_sync`` and ``mm_data`` synchronously at a
  rising clk_mm edge, the fourth to sixth after the write's 24th rising
  ``spi_sck``. Up to 2.2 such a reset cleared the clk_mm reset synchronizer
  asynchronously from a clk_core flop, so the outputs fell between clk_mm edges,
  inside the memory's window. Only ``rst_n`` now clears the port between edges.
  The FIFO's read side enters reset just after a clk_mm edge, and its write side
  once the read side is seen in reset (``u_out_rd_running``), so the stream
  still restarts at a header.
* RTL, scan: ``scan_en`` passes an AND with ``test_mode`` beside the pads
  (``u_scan_en_gate``). Up to 2.2, ``scan_en`` at 1 with ``test_mode`` at 0
  opened every clock gate and, in the netlist, shifted every chain.
* Constraints: the clk_core to clk_pix bound's reason names the pixel reset,
  the only signal that crosses there. The crossings list names the new
  synchronizers.
* Layout: 2.2's flow and settings, run anew on the changed netlist; the scan chains hold
  4,198 flops in a new order (the integration notes' *Scan test*).
* Checks: sign-off's fault ``out_ram_bypass_low`` and a proof of the new
  mutant survivor (``tb/README.rst``), and ``make equivalence-selftest``, which
  shows that the equivalence job of the stitched netlist catches a changed
  reset value. ``make equivalence-1v2`` compared 2.0 to 2.2 with 1.2's golden;
  2.3 changes the function, so it no longer applies and left CI.

Figures
-------

=================================  ======================  ======================  ==============
Target                             2.2 (r15)               2.3 (r16)               Limit
=================================  ======================  ======================  ==============
setup, func125 and bist, 8.0 ns    +0.454 ns (spi_miso)    +0.499 ns (spi_miso)    at least +0.40
setup, func, 8.62 ns               +0.776 ns (spi_miso)    +0.821 ns (spi_miso)    at least +0.43
hold, every mode and corner        +0.125 ns               +0.118 ns               at least +0.10
hold and delay cells               481                     418                     at most 695
power in the virus window          31.29 mW                31.48 mW                at most 34.5
power at 125 MHz (estimate)        31.05 mW                31.26 mW                -
routed wire                        1.756 m                 1.737 m                 at most 1.794
core utilization, functional       51.23%                  51.27%                  at most 52%
IR, VDD                            0.120%                  0.151%                  1.6%
=================================  ======================  ======================  ==============

The worst VDD point of 2.3 lies at (828, 1081) um, beside the pixel
interface's gate ``u_gate_valid``, and reads 1.81 mV at the virus power.

Release 2.2 stays buildable. ``make release-2v2-check`` rebuilds it in a
worktree of its release commit, 9e92061, at four threads and compares its
routed DEF with MD5 ee792b2b. ``make signoff`` runs it, because 2.2's DEF is the
start of the frozen check. ``make release-2v1-check``, ``release-2v0-check``,
``release-1v1-check`` and ``release-1v2-check`` rebuild the earlier releases as
before.

Known limits
------------

* The locked bench's ``spi`` run still fails at 8.0 ns in ``truncated_timing``,
  for the bench's reason given under release 2.2, and is listed in
  ``tb/pending``. Its new ``scan_en`` part passes at both periods.
* The read side's reset now asserts on a clear arc of the output FIFO that
  starts at a clk_mm edge and that the timer does not time; it has a full
  clk_mm period, 25 ns, to settle before the next edge samples it.
* The port stops at the fourth to sixth clk_mm edge after the write, by the
  phase of the two clocks; the bench's runs saw the fourth and the fifth.
* The known limits of release 2.2 below stand, but for the figures that the
  table above replaces.

Release 2.2
===========

Release 2.2 is a new full mask set with 2.1's function, in two speed grades,
signed off in run r15 with ``signoff/idc.toml``. The same layout signs off with
clk_core at the nominal 8.62 ns (116 MHz) and at 8.0 ns (125 MHz), and parts
that pass a 125 MHz screen are the fast grade. It keeps the die, pad ring,
pads, pin order and ports of 1.1, 2.0 and 2.1, which sign-off's frozen check
compares with 2.1's rebuilt DEF, so it drops into the same board and package.
The testbench is the locked one, and ``make equivalence-1v2`` proves the
synthesized netlist equal to 1.2's golden RTL. No register moved across logic,
so the proof covers the whole netlist.

What changed
------------

* Constraints: the mode ``func125``, and ``bist`` at 8.0 ns, all from one
  functional file with the core period and the BIST select as its parameters.
  Crossings, ``rst_n`` and ``irq`` are bounded to 8.0 ns in every mode.
* Synthesis, placement and scan stitching time ``func125``, and every repair
  works in all four modes at both corners.
* Tree stage: each clock gate is balanced against the flops that exchange data
  with it, the two-port memory's read clock takes a tap, the SPI output's launch
  flop leads the registers' mean arrival by about 0.42 ns at the slow corner, and
  ``cts_gating.rpt`` gives the skew and class of every path under 1 ns.
* ECO stage: delay cells that hold does not need on paths with under 1 ns of
  setup are taken out or shortened, and decap takes their sites.
* Hold repair margins from ``make hold-difference`` on this layout (0.106,
  0.104 and 0.130 ns).
* RTL: none. Placement, sizing and the tree closed every path, so no register
  stage changed.

Figures
-------

=================================  ======================  ======================  ==============
Target                             2.1 (r14)               2.2 (r15)               Limit
=================================  ======================  ======================  ==============
setup, func125 and bist, 8.0 ns    -0.082 ns (transform)   +0.454 ns (spi_miso)    at least +0.40
setup, func, 8.62 ns               +0.519 ns (transform)   +0.776 ns (spi_miso)    at least +0.43
hold, every mode and corner        +0.122 ns               +0.125 ns               at least +0.10
hold and delay cells               549                     481                     at most 695
power in the virus window          31.27 mW                31.29 mW                at most 34.5
power at 125 MHz (estimate)        -                       31.05 mW                -
routed wire                        1.742 m                 1.756 m                 at most 1.794
core utilization, functional       51.16%                  51.23%                  at most 52%
IR, VDD                            0.132%                  0.120%                  1.6%
=================================  ======================  ======================  ==============

The 2.1 column's ``func125`` and ``bist`` figures are 2.1's layout timed by
sign-off under 2.2's constraints. The power at 125 MHz is the timer's figure on
the virus run at 8.0 ns, which the memories' clock-energy model holds down; with
the memories' energy of the nominal run it reads about 31.59 mW
(``doc/power.rst``).

Release 2.1 stays buildable. ``make release-2v1-check`` rebuilds it in a
worktree of its release commit, 3820154, at four threads and compares its
routed DEF with MD5 826ff81f. ``make signoff`` runs it, because 2.1's DEF is the
start of the frozen check. ``make release-2v0-check``, ``release-1v1-check``
and ``release-1v2-check`` rebuild 2.0, 1.1 and 1.2 as before.

Known limits
------------

* The locked bench's ``spi`` run fails at 8.0 ns, on the RTL and on the
  netlist, in ``truncated_timing``, which expects ``irq`` to rise on the same
  core cycle after the strip's last pixel in every frame. That holds only where
  ``clk_pix`` is a whole number of core periods, as at 8.62 ns. It is listed in
  ``tb/pending``, and the other eleven runs pass at 8.0 ns.
* The timer's model of the memories' clock energy multiplies the enables'
  shares of the window, so the fast grade's virus power reads the same as the
  nominal one (``doc/power.rst``). With the memories' energy of the nominal run
  the estimate is about 0.5 mW higher.
* The layout's timer reads the SPI output about 0.2 ns worse than sign-off,
  because it takes the budget from the reference register's early clock
  arrival, so the tap is chosen on a pessimistic figure.
* The SPI output's flop drives its pad through the two inverters of synthesis,
  not directly as the design review asked, because the direct drive over the
  270 um to the pad's pin was slower.
* The scan walk still estimates a link's hold with the stitched link's load
  (22 links under the margin by its estimate, 42 by the timer, in the tree
  stage). It is not mended: the scan inputs' 145 hold cells are 136
  ``sg13g2_buf_1`` in 141 chains, most of them added by the later repairs on
  the routed wires, so the walk's estimate decides only a part of them.

Release 2.1
===========

Release 2.1 is a new full mask set with 2.0's function, signed off in run r14
with ``signoff/idc.toml``. It keeps the die, pad ring, pads, pin order and
ports of 1.1 and 2.0, which sign-off's frozen check compares with 2.0's
rebuilt DEF, so it drops into the same board and package. The testbench is the
locked one, and ``make equivalence-1v2`` proves the synthesized netlist equal
to 1.2's golden RTL, with each clock gate taken as the enable of its flops.

The release takes back power. 83 new clock gates put the register groups that
sit idle or load seldom in the virus window on gated clocks, chosen group by
group from 2.0's tree-stage power table (``make gating-budget``,
``runs/r14_gating_budget.tsv``). The gates are written in the RTL behind the
clock-gate wrapper, because synthesis takes no enable of a register clocked
behind the BIST clock mux, which every core register is (*Clock gating* in the
specification). The scan chains are walked again after the tree by the hold
slack of each link rather than by clock arrival, which halves the scan links
(*Modes and test*). Every target of the specification is unchanged.

What changed
------------

* RTL: 166 clock gates (83 new), 3,784 of the 4,196 flops behind a gate (90.2%,
  against 59.9% in 2.0). Each gated process drops its enable, and synthesis
  drops the feedback multiplexers (19,206 cells to 16,714).
* Flops on free clocks, with the reason for each group, are listed in the
  specification. ``spi_miso`` and the memories' clock pins keep their taps up
  the tree.
* Tree stage: the scan walk by hold slack, a tap stops below a net that already
  drives eight pins, and ``cts_gating.rpt`` reports the gate enables and the
  setup between gated and free branches.
* Route stage: decap fills to four sites under the reserve, because the last
  hold repair can free a few sites in a tile.
* ECO stage: setup is repaired on the extraction by sizing alone before the
  hold repair.

Figures
-------

=================================  ======================  ======================  ==============
Target                             2.0 (r13)               2.1 (r14)               Limit
=================================  ======================  ======================  ==============
power in the virus window          37.33 mW                31.27 mW                at most 34.5
setup, every mode and corner       +0.452 ns (transform)   +0.519 ns (transform)   at least +0.43
hold, every mode and corner        +0.121 ns               +0.122 ns               at least +0.10
hold and delay cells               336                     549                     at most 695
routed wire                        1.877 m                 1.742 m                 at most 1.794
core utilization, functional       51.74%                  51.16%                  at most 52%
flops behind a gate                2,512 (59.9%)           3,784 (90.2%)           throughout
IR, VDD                            0.106%                  0.132%                  1.6%
=================================  ======================  ======================  ==============

The power falls by 6.06 mW (16%), from 37.33 to 31.27 mW. Flops draw 4.44 mW
against 8.86 mW, the clock tree 3.41 mW against 4.63 mW, and the buffers 0.55 mW against 0.89 mW, as the
shorter scan links toggle less wire (run r14, *Cells and power by kind*).

Release 2.0 stays buildable. ``make release-2v0-check`` rebuilds it in a
worktree of its release commit, a352739, with that commit's make at four
threads and compares its routed DEF with MD5 99a9befb. ``make signoff`` runs it,
because 2.0's DEF is the start of the frozen check. ``make release-1v1-check``
and ``make release-1v2-check`` rebuild 1.1 and 1.2 as before.

Known limits
------------

* The tree builder balances gated branches against free ones coarsely. 2.1's
  worst setup paths cross between them: a flop alone behind its gate is clocked
  late by the gate and its own buffer, and a gate over many flops can clock them
  early (*Gated and free branches*).
* The scan walk estimates a link's hold from the stitched link's load and
  slew; the timer finds more links under the margin than the walk estimated,
  and hold repair pads them (103 cells on scan inputs, against 18 in 2.0).
* The budget's load rate is a lower bound of each enable's rate, read from the
  outputs that toggle, so its saving is an upper bound for groups that load in
  the window (``runs/r14_gating_budget.tsv``).
* ``mm_valid`` and ``mm_sync`` stay on a free clock, because their only enable
  is on in every cycle of the window.
* The two-port memory keeps its delay cells (111), and L2 and SB0 stop a tap
  level lower than the hold rule alone would take them, so their inputs carry
  more hold cells than in 2.0.

Release 2.0
===========

Release 2.0 is a new full mask set of release 1.2's chip, signed off in run r13
with ``signoff/idc.toml``. It keeps release 1.1's die, pad ring, pads, pin
order and ports, which sign-off's frozen check compares with 1.1's rebuilt
DEF, so it drops into the board and package of 1.1 and 1.2. The function is
1.2's. The change of 1.2 (``STATUS[2]``, TRUNCATED, and ``IRQ_EN[2]``) now
stands in ``rtl/`` and ``tb/``, the testbench equals the locked one, and ``make
equivalence-1v2`` proves the synthesized netlist equal to 1.2's golden RTL
(commit 5551ba6 with its patch). The single-port memory wrapper now writes the
memory's port list once, and synthesis gives the same netlist, byte for byte.

The layout takes back the cells, area and power that 1.1 spent on hold repair
by removing their causes, and puts decap where the power virus switches most.
Every target of the specification is unchanged. All figures of this section
are from r13, with 1.1's layout as rebuilt by ``make release-1v1-check``.

Hold recovery
-------------

Release 1.1's routed layout has 1,391 hold and delay cells. Two of their
causes lay in the flow:

* A SPEF read for one corner reached only the scene of that name, so the
  ``shift`` and ``bist`` scenes of the last repair timed every net without
  wires. They read hold misses of up to -0.66 ns at the memories' data inputs,
  which sign-off never sees. Every scene now reads the extraction of its own
  corner, which cut that repair from 1,108 to 544 cells on one build.
* The layout tool's hold repair also pads endpoints that already meet the
  margin. With its option to repair only the endpoints that miss, the last
  repair of one build took 58 cells for 88 failing endpoints where it had taken
  558, at the same worst slack.

The others lay in the clock tree and the margins, and the clock tree stage now
removes them (specification, *Clock tree and hold*):

* Each single-port memory's clock pins move up the tree on a tap buffer until
  hold into the memory meets the repair margin at both corners, and the SPI
  output's launch flop is led the same way.
* A flop fed straight from another flop on a later leaf of the same clock gate
  joins that flop's leaf where there is room.
* The scan chains are walked again after the tree, each hop within a leaf or to
  a flop clocked no more than 5 ps later.
* Each repair's margin is 0.10 ns plus what its timer reads above sign-off,
  0.126 ns for the last repair where 1.1 used 0.13 ns.

``make hold-classes`` counts the cells by the pins at the end of their chains,
each chain once under the first class that it reaches, and ``make
hold-classes-1v1`` sets the count beside 1.1's rebuilt layout:

==================================  =============  =============
Cells protecting                    1.1, chains    2.0, chains
                                    and cells      and cells
==================================  =============  =============
scan input fed from a flop's Q      384, 399       18, 18
scan input fed from other logic     7, 15          4, 8
memory input                        291, 674       90, 155
flop D straight from a flop's Q     51, 70         48, 72
flop D from logic or a pad          29, 46         18, 34
flop reset or scan enable           1, 2           1, 1
gate input                          121, 185       29, 48
all                                 884, 1,391     208, 336
==================================  =============  =============

By memory, the cells fall from 199 to 19 at SIG, 154 to 10 at L1, 94 to none
at L2, 48 to 10 at L3 and 31 to 5 at the four strip buffers. The output memory
keeps 111 of its 148, on its read side's ``B`` pins and its write side, which
stay as in 1.1.

The tree stage led the memories and the SPI launch flop as below, with its
placement estimate (``clock_taps.txt``, in ns):

=====================  ======  ==========  ==========  ============  =============
Cell                   Levels  Hold fast   Hold slow   Setup in,     Setup out,
                                                       slow          slow
=====================  ======  ==========  ==========  ============  =============
L1                     7       +0.124      +0.320      2.98          1.64
L2                     8       +0.175      +0.396      2.99          3.12
L3                     4       +0.148      +0.401      3.79          2.72
SB0                    2       +0.139      +0.349      3.68          0.84
SB1                    0       +0.202      +0.431      3.54          0.79
SB2                    2       +0.220      +0.391      3.90          0.67
SB3                    3       +0.139      +0.485      3.93          1.15
SIG                    6       +0.147      +0.251      5.29          2.89
SPI launch flop        2       +0.304      +0.803      2.95          0.29
=====================  ======  ==========  ==========  ============  =============

Every memory met both targets, SB1 on its own leaf. The SPI launch flop stops
two levels up, because a third would lead the registers' mean arrival by
0.44 ns at slow, and a port register may lead it by 0.5 ns; its output setup is
judged by sign-off, not by this estimate. Of 45 flop pairs on two leaves, 24
needed no move, because the capturing flop was not clocked later or an earlier
move had joined the two, 11 moved onto one leaf and 10 found no room. The new
scan order has 40 hops to a later arrival, where no flop within 5 ps was left.

Decap by tile
-------------

Decap is placed tile by tile before the detailed route, at least ten times the
capacitance that each 50 um tile switches per core cycle in the virus window,
as far as the tile's free sites allow less a reserve for the last hold repair
(*Power and IR drop*, *Decap*). The route stage placed 2,976 pF against a
target of 923 pF. Of 527 tiles with power at that stage, 349 reached ten times
and 178 were held back by room. ``make decap-tiles`` checks each tile on the
routed layout with sign-off's power: on 2.0, 355 of 531 tiles reach ten times
and the other 176 are full to their reserve, and on 1.1 it fails 54 tiles.

Figures
-------

=================================  ======================  ======================  ==============
Target                             1.2 (r12)               2.0 (r13)               Limit
=================================  ======================  ======================  ==============
setup, every mode and corner       +0.508 ns (SPI output)  +0.452 ns (transform)   at least +0.43
hold, every mode and corner        +0.119 ns               +0.121 ns               at least +0.10
hold and delay cells               1,391                   336                     at most 695
core utilization, functional       52.13%                  51.74%                  at most 52%
decap                              2,498 pF                2,974 pF                reported
IR, VDD                            0.137%                  0.106%                  1.6%
power in the virus window          36.86 mW                37.33 mW                reported
=================================  ======================  ======================  ==============

The utilization falls 0.26 points below the 52% that the outline was sized
for, because the outline is 1.1's and the cells and taps fall from 25,805 to
25,021. The spares are the same 480 cells. Power rises by 0.47 mW although the
hold cells' share falls from 0.121 to 0.031 mW: the scan links walked by clock
arrival are longer and toggle with their flops in the functional modes, and the
tap buffers add to the clock tree (run r13, *Cells and power by kind*).

Releases 1.1 and 1.2 stay buildable. ``make release-1v1-check`` and ``make
release-1v2-check`` rebuild them in a worktree of commit 5551ba6 with that
commit's make at four threads and compare their routed DEFs with the recorded
checksums. ``make signoff`` runs the first, because 1.1's DEF is the start of
the frozen check.

Known limits
------------

* The output memory's read side keeps its delay cells, the most of any memory.
* The estimates of the first two repairs read hold up to 0.44 and 0.24 ns too
  high at long memory data inputs. Only the last repair sees those endpoints.
* The decap is placed from the activity after the clock tree with estimated
  wires, while the check reads sign-off's power of the routed chip. No check
  measures the dynamic supply noise.
* Worst setup is +0.452 ns, 0.022 ns over the target, on a transform path
  whose launch clock arrives 0.25 ns after its capture clock.
* Power in the virus window is 0.47 mW above 1.2's, from the longer scan
  links and the clock taps.
* The scan chains are 2.0's own, in order and in length per chain, so a test
  program of 1.2 does not apply (integration notes, *Scan test*).
* The limits of the README's open section that concern the function, the
  benches and the memories' abstract views still hold.

Release 1.2
===========

Release 1.2 is the chip of commit 0271cf7, signed off in run r12
(``runs/r12_release_1_2.rst``). It adds ``STATUS[2]`` (TRUNCATED) and
``IRQ_EN[2]`` (interface, *STATUS* and *IRQ_EN*) as a change in metal alone on
release 1.1's layout, so a controller that polls the registers or takes ``irq``
learns of a segment cut at ``LIMIT``. Nothing else in the chip changes.

* The RTL and bench change is ``eco/status_truncated.patch``, applied by make
  to a copy of ``rtl/``, ``tb/`` and ``design.json``. The frozen sources still
  build 1.1, whose netlist and routed DEF carry r11's checksums.
* The ECO uses 14 spares: two flops, three NAND2, two AND2, two MUX2, two
  inverters, an OR2, an AOI21 and an OAI21, in clusters 12, 26 and 27.
  ``STATUS[2]`` sits on a clk_core leaf 176 um from the register file, because
  no nearer leaf had room under the fanout limit. No cell is added, moved or
  resized, and no hold or antenna repair runs.
* 44 nets change: 30 routed anew, 14 kept and extended. The masks to remake
  are Metal2, Via1, Via2, Metal3, Via3, Metal4 and Via4.
* Chains 2 and 3 each gain a flop, so a scan load takes 628 shift cycles.

==================================  ==========================  ==========================  ==============
Target                              1.1 (r11)                   1.2 (r12)                   Limit
==================================  ==========================  ==========================  ==============
setup, every mode and corner        +0.508 ns                   +0.508 ns                   0
hold, every mode and corner         +0.119 ns                   +0.119 ns                   0
new paths, setup and hold           none                        +6.10 ns, +0.215 ns         0
static drop at the virus power      VDD 0.137%                  VDD 0.137%                  1.6%
clock buffers at 1.25 times         0.210%                      0.210%                      1.5%
power in the virus window           36.85 mW                    36.86 mW                    reported
spare cells used                    none                        14 of 480                   reported
DRC, LVS                            0 markers, 26 of 26         0 markers, 26 of 26         clean
==================================  ==========================  ==========================  ==============

Known limits of 1.2 are the README's open section. Software notes are in the
integration notes (*Release 1.2 for software*). A transaction whose
``spi_cs_n`` falls before the third clk_core edge after ``rst_n`` is ignored,
as in 1.1; the interface now says so.

Release 1.1
===========

Release 1.1 is the chip of commit f3dc8d1, rebuilt from a clean checkout and
signed off whole in run r11 (``runs/r11_release_1_1.rst``). It is a new build
of the frozen RTL of 1.0 with these changes to the layout:

* 480 spare cells in 30 clusters, on a 250 um grid and beside the framer,
  packer, settings registers and mm interface, for changes in metal alone
  (specification, *Spare cells and decap*);
* 2.5 nF of decap in the rows, placed before the detailed route (*Power and IR
  drop*, *Decap*);
* a strap from each of the twelve core supply pads to the core ring, which
  shares the load between the four sides (*Power and IR drop*, *Supply pads*);
* the SPI output's launch flop clocked one tree level early, and the hold ECO
  timed at sign-off's corner capacitance with a 0.13 ns margin.

The timed BIST's SDF is now written at sign-off's corner capacitance on the
built tree and the ``bist`` constraints, and the run records name the worst
register-to-register paths (``make timing-paths``). The SPI tasks of the
gate-level benches and the single-port memory model each exist once, and the
equivalence target is ``make equivalence``.

Every figure of the table is from r09 for 1.0 and from r11 for 1.1.

==================================  ==========================  ==========================  ==============
Target                              1.0 (r09)                   1.1 (r11)                   Limit
==================================  ==========================  ==========================  ==============
setup, every mode and corner        +0.358 ns                   +0.508 ns                   0
hold, every mode and corner         +0.109 ns                   +0.119 ns                   0
segment time                        10,622 core cycles          10,622 core cycles          16,384
workload run                        43,761 core cycles          43,761 core cycles          under 50,000
static drop at the virus power      VDD 0.154%, VSS 0.099%      VDD 0.137%, VSS 0.074%      1.6%
clock buffers at 1.25 times         0.301%                      0.210%                      1.5%
largest supply pad current          7.58 mA                     5.68 mA                     reported
clk_mm insertion, slow              1.21 to 2.00 ns             1.25 to 2.10 ns             3.5 ns
core utilization                    51.95%                      52.13%, 52.34% with spares  52%
spare cells                         none                        480 in 30 clusters          1 to 2%
decap                               none                        2.50 nF                     reported
power in the virus window           36.78 mW                    36.85 mW                    reported
DRC, LVS                            0 markers, 26 of 26         0 markers, 26 of 26         clean
coverage                            100%, 100%                  100%, 100%                  90%
mutants caught                      27 of 30, 20 of 20          27 of 30, 20 of 20          26, 14
==================================  ==========================  ==========================  ==============

Setup rose by 0.150 ns (+0.358 to +0.508 ns) because the SPI output's launch flop now takes its clock
one level up the tree, and the worst setup path is inside the transform. Hold
rose by 0.010 ns (+0.109 to +0.119 ns) with the ECO's corner capacitance and wider margin. The known
limits of 1.1 are those of the README's open section. Those of 1.0 below still
hold, but for the north and south pads, which now have straps of their own, and
the timed BIST, whose corners now differ in their wire capacitance as sign-off's
do.

Release 1.0
===========

Release 1.0 is the chip of commit 87b5d1c, rebuilt from a clean checkout and
signed off whole in run r09 (``runs/r09_release.rst``). Later commits change
documents and run records, and move two repeated pieces of the layout scripts
into procedures. The layout then rebuilds the same ``final.def`` and
``final.v``, byte for byte.

Contents
--------

The repository holds the RTL and its testbench, the bit-exact model, the
constraints for ``func``, ``shift`` and ``bist``, the layout flow from the
synthesized netlist to the filled GDS with its ECO stage, the sign-off
configuration and the project's own checks. ``make signoff`` rebuilds and
judges it, and ``make handoff`` writes the views that chip integration takes:

=========================  ==================================================
File in ``build/handoff``  Contents
=========================  ==================================================
``idc_chip.gds``           filled layout with seal ring
``idc_chip.lef``           abstract of the chip, pins on the pads' Metal5
``idc_chip.v``             routed netlist
``idc_chip_pg.v``          routed netlist with supply pins
``idc_chip_*.spef``        parasitics at the slow, typical and fast corners
``idc_*.sdc``              constraints of each mode, written by the timer
``idc_chip_*.lib``         timing models at the three corners
``manifest.txt``           size and SHA-256 of each file
=========================  ==================================================

None of these is committed. The manifest of the release build is in the run
record.

Figures
-------

Every figure is from r09 unless another run is named.

==================================  ====================================  ======================
Target                              Result                                Limit
==================================  ====================================  ======================
setup, every mode and corner        +0.358 ns (SPI output, func, slow)    0
hold, every mode and corner         +0.109 ns (memory pin, fast)          0
segment time                        10,622 core cycles                    16,384
workload run                        43,761 core cycles                    under 50,000
static drop at the virus power      VDD 0.154%, VSS 0.099%                1.6%
same at 1.25 times                  VDD 0.192%, VSS 0.123%                2%
clock buffers at 1.25 times         0.301% (``clkbuf_leaf_1__00564_``)    1.5%
clk_mm insertion                    1.21 to 2.00 ns slow                  3.5 ns
core utilization                    51.95%                                52%
die area                            5,294,601 um2                         5,294,601 um2
power in the virus window           36.78 mW, 26.42 mW of it in the core  reported
DRC, LVS                            0 markers, 26 of 26 items             clean
coverage                            100% of lines and branches            90%
mutants caught                      27 of 30 and 20 of 20                 26, 14
==================================  ====================================  ======================

Memory BIST passes on all nine macros on the routed netlist at zero delay in
sign-off and with SDF at the slow and fast corners (``make bist-netlist``), and
a stuck bit put into each macro in turn is reported as that macro. The power
and drop figures of the memories rest on their abstract views and typical-only
Liberty, so they are estimates.

Known limits
------------

* The three mutant survivors are proved to change no output under assumptions
  that ``tb/README.rst`` lists, not killed by a test.
* The scan flush runs without delays and checks one bit per falling-edge tail
  flop per capture. No ATPG patterns exist.
* The timed BIST run uses one extraction for both corners.
* The timing models leave out the 5% OCV on clock-to-output, which the
  integrator applies with ``set_timing_derate``.
* Metal2 fill stands at 35.9% against its 35% minimum.
* The north and south supply pads reach the core ring through the pad ring's
  own rails, not through straps of their own.

Open items
----------

None. ``signoff/pending`` is empty.
