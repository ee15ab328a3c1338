=====================================================================
r18: release 2.5, the top TopMetal2 strap 5 um from the core ring
=====================================================================

Release 2.5 is release 2.4's design with one mend in the core's supply grid,
on the same die, pad ring, pins and ports, signed off in both speed grades. A
clean clone of commit 7592a98 inside the project's parent folder, with
``build/`` linked to an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4
SIGNOFF_OUT=build/signoff/record``: the rebuild of 2.3 in a worktree of
01ad0e3, synthesis, the layout to GDS, the whole sign-off and every own check.
``signoff run --release`` on the records commit then ran from the same clone
and build.

TM2.bR on 2.4 and 2.5
=====================

On 2.4's GDS (commit 0cc7ff8, rebuilt here to its DEF MD5 5d042c4a), the
kit's rule TM2.bR is broken once, at (1175.12, 2018.62) um: the top VDD strap
of the core grid on TopMetal2 (6 um, y 2010.5 to 2016.5 um, x 332.12 to
2018.12 um) runs 4.24 um from the inner VSS ring (10 um, from y 2020.74 um)
over 1,686 um, where the rule asks for 5 um beside a line wider than 5 um over
a run of more than 50 um. Sign-off's DRC passed that layout (r17). The kit's
deck, run here on 2.4's GDS with its TopMetal2 table alone (``run_drc.py
--table=topmetal2``, recommended rules on), printed no marker in deep mode or
in flat mode; a space check of the merged TopMetal2 with the rule's
projection, run in KLayout outside the tree, gave the one marker.

In 2.5 (201f5e4) the TopMetal2 straps start 19 um above the core's lower edge.
The top VDD strap ends 0.76 um above the core's upper edge, 5.24 um from the
ring. The TopMetal1 straps, the ring and every other grid setting are 2.4's.
The kit's deck on the TopMetal2 table alone prints no marker on 2.5's GDS
either.

``make wide-space`` (33b1435) runs ``scripts/wide_space.py`` on the chip's
GDS, with the rule's values read from the kit's rule table; it is one of
``make own-checks``. On 2.4's GDS it gives the one marker above (4.240 um
apart, facing over 1,686 um) and fails. On 2.5's it passes. ``make
wide-space-selftest`` on 2.5's GDS: an 80 um window of the north core edge
passes, the same window with the outer ring moved 1 um down gives one marker
at 4.000 um, and a missing file fails. A hand-drawn layout of four pairs gave
a marker only for the 6 um line 4 um beside a 2 um line over 100 um, not for
two 4 um lines 4 um apart, a 5 um space or a 40 um run.

What moved
==========

Against 2.4 (``make release-2v4-check`` rebuilt it in the working build, DEF
MD5 5d042c4a, ``pnr/final.def: OK``), every stage's DEF up to the route stage
is the same once the supply nets and via definitions are left out: the
placement, the clock tree, the scan chains (``scan_chains.txt``), the taps and
the detailed route. The ECO stage's last hold repair, on the new extraction,
inserted 179 hold buffers where 2.4's inserted 178, in one filler's place, and
some of its cells and wires took other names and places. So every mask can
differ from 2.4's, and 2.5 is a full mask set. The synthesized netlist is
2.4's (SHA-256 4e07a8d9). The routed DEF has MD5
a18c96fe9291129047f8e944c19232c1, the same in the working build and in the
clean clone, so the layout repeats at four threads.

Before the release run, the working build ran ``signoff run --only
slack,electrical,ir`` into its own folder: all three passed, setup +0.418 ns,
hold +0.124 ns, VDD drop 0.187%.

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  grid         11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        84 of 84 items passed
   PASS  rtl          6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       38 of 38 items passed
   PASS  sdc          44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       23 of 23 items passed
   PASS  lvs          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 31 passed; not applicable: rebuilt, levels, record

.. code-block:: text

   figures: bench_segment_cycles=10622 bench_workload_cycles=43761
            synth_cells=16731 cell_area_um2=4.4898e+05 wire_length_um=1.7363e+06
            power_mw=31.257 period_ns=8.62 setup_slack_ns=0.41796
            hold_slack_ns=0.12425 timed_endpoints=61646 exceptions=23
            excepted_endpoints=900 max_delays_ns=8

Both faults made the scan flush fail, as they must. The mutants are those of
2.4: 28 of 30 and 20 of 20 caught, with the same two survivors; line and
branch coverage 100%.

Setup and hold
==============

Worst slack of sign-off's reports in ns, at the same places as in r17 and with
the same values to the third decimal, but for the worst register path at
8.0 ns:

========  =======  ==============  ==============
Mode      Corner   Setup, 2.5      Hold, 2.5
========  =======  ==============  ==============
func      slow     +0.740          +0.291
func      typ      +2.148          +0.186
func      fast     +2.789          +0.124
func125   slow     +0.418          +0.291
func125   typ      +1.857          +0.186
func125   fast     +2.498          +0.124
bist      slow     +0.427          +0.291
bist      typ      +1.857          +0.186
bist      fast     +2.498          +0.124
shift     slow     +5.600          +0.192
shift     typ      +8.700          +0.186
shift     fast     +10.296         +0.124
========  =======  ==============  ==============

The worst setup is ``spi_miso`` at slow in ``func``, ``func125`` and ``bist``
(the ECO stage's timer read +0.307 ns at 8.0 ns, r17 +0.308). The worst
register path at 8.0 ns is ``u_row2.issue[3]`` to ``u_row2.s1_a[22]``,
+0.515 ns (r17: +0.518), and at 8.62 ns ``on_core`` to
``u_bist.bist_macro[3]``, +1.005 ns. Hold is worst at L1's ``A_DIN[52]``
(+0.124 ns at fast). The SPI launch flop leads the registers' mean by 0.390 ns
at slow and 0.226 ns at typical (sign-off clocks). The worst slack of each port
group, read from sign-off's timing tables by a script outside the tree, is
r17's to the third decimal, so the slack table of the integration notes'
*Board timing* holds as it stands. ``make clk-mm-insertion``: 1.466 to 2.316 ns at slow, 0.922 to
1.466 at typical, 0.611 to 0.967 at fast.

Power, IR and decap
===================

Sign-off's power in the virus window is 31.26 mW, 20.90 mW in the core and
10.36 mW in the pads. The static drop is 0.187% on VDD (2.24 mV at the clock
buffer ``clkbuf_leaf_33__00565_``, (828.9, 1042.8) um, 2.4's spot) and 0.059%
on VSS. ``make ir-check``: 0.234% and 0.074% at 1.25 times, 0.299% at the worst
clock-tree cell. ``make virus-power`` and ``make virus-power-125`` give
31.02 mW each, an estimate. ``make decap-tiles``: 3,030 pF, 428 of 518 tiles
with power at ten times their switched capacitance, the other 90 full to their
reserve. ``make pad-currents``: the VDD pads carry 17.37 mA, 100.2% of the
load. All as in r17.

Hold and delay cells
====================

``make hold-classes``: 504 cells in 360 chains (2.4: 503 in 359): 131 on scan
inputs, 233 on memory inputs (113 of them at the output memory), 96 on flop
data inputs and 44 at gate inputs. The one more cell is on a scan input, where
114 ``sg13g2_buf_1`` stand (2.4: 113).

Utilization, DRC, LVS
=====================

``make utilization``: 51.29% functional. DRC: no marker, LVS: 26 of 26. Routed
wire 1.736 m. ``make wide-space``: no TM2.bR marker over 275 TopMetal2
polygons.

Own checks
==========

Every own check of ``make signoff`` passed but two: utilization, clk_mm
insertion, clock-buffer IR, the activity map, signal layers, the scan flush of
the stitched and the routed netlist (828 cycles a pass), the four-state check,
the timed BIST at 8.0 and 8.62 ns at both corners (cycles 36,585 at 8.0 ns and
36,584 at 8.62 ns, each fault macro reported first), virus activity and power
at both periods, the fast grade's drop estimate, the mutant proofs, pad
currents, the decap report and tiles, hold classes, the named paths in every
mode (the figures of r17, but the register path at 8.0 ns, +0.515 ns), the
spares report (360 left tied) and the new ``make wide-space``. ``make
bench-runs-125`` and ``make bench-netlist-125`` failed on the ``spi`` run alone,
with eight misses in ``truncated_timing`` (``tb/pending``); the other eleven
runs passed, with the segment at 11,358 and the workload at 47,065 core
cycles.

Release run
===========

``signoff run --release`` on the records commit c510658, from the same clone
and build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 32 passed; not applicable: rebuilt, levels

Every other check passed as in the run above, with the same figures; it noted
that the kit's extra rules were not run, as in a release of over 10,000
cells. The IR and activity maps (``make ir-check activity-map
SIGNOFF_OUT=build/signoff/release``) were drawn from this build and its
release run, and the layout picture and pad straps (``make doc-picture
doc-pad-picture``) from the working build, whose routed DEF has the same MD5.
``make handoff`` wrote the views of 2.5 in the same clone (its GDS has SHA-256
5e6c18352221d9912b9a7bbbeccae280d6918eed70d4e60d93c4cdb89b0bf2ff).

In the working build, ``make release-2v4-check`` rebuilt 2.4 from a0b24ab to
its MD5 (``pnr/final.def: OK``) and ``make release-2v4-check-selftest`` caught
a moved cell.

CI, ``bash .ci/run`` on a clean clone of c510658 with an empty ``HOME``,
passed 12 of 12 steps.

Not run
=======

``make hold-difference`` was not run on 2.5's layout; the repair margins are
those measured on 2.2's dry-run layout (r15). The metal-change scripts were not
run on this layout. Whether the kit's deck misses other recommended rules as
it missed TM2.bR here was not examined.
