===========================================================================
r17: release 2.4, strips kept after a reset cleared while clk_mm is stopped
===========================================================================

Release 2.4 is a new layout of 2.3 with one RTL mend at the output reset, on
the same die, pad ring, pins and ports, signed off in both speed grades. A
clean clone of commit a0b24ab inside the project's parent folder, with
``build/`` linked to an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4
SIGNOFF_OUT=build/signoff/record``: the rebuild of 2.3 in a worktree of
01ad0e3, synthesis, the layout to GDS, the whole sign-off and every own check.
``signoff run --release`` on the records commit then ran from the same clone
and build.

The fault
=========

Seen at the chip's ports on 2.3's RTL, with clk_mm stopped: a write of
``CTRL`` = 0x0004 (``OUT_RST``) and, about 10 us later, of 0x0000, then one
strip of 8 lines. When clk_mm ran again, the strip's segment never left the
port, ``SEGS`` did not count it and ``STATUS.OVERRUN`` stayed 0. The same
happened with ``PIPE_RST``.

Cause: ``out_hold`` in ``idc_clock_reset`` keeps the output reset up after
``CTRL`` is cleared until the FIFO's read side is seen in reset, which takes
clk_mm edges. ``out_clear`` (``out_hold``, or the FIFO's write side in reset)
stayed 1, and the framer abandoned every segment while ``out_clear`` was 1: it
went to ``S_END`` from ``S_IDLE``, ``S_HEAD0`` and ``S_HEAD1``, wrote nothing
and ended the encoder's segment.

The locked bench (its ``reset_out`` run now ends with that case) timed out
waiting for the strip on 2.3's RTL at 8.62 and 8.0 ns.

The mend (0ee919f): ``out_abandon``, a clk_core register of the request itself
(``CTRL.OUT_RST``, ``CTRL.PIPE_RST`` or BIST running), decides when the framer
abandons its segment. ``out_hold``, the flush of both sides of the FIFO and the
stop at a rising clk_mm edge are as in 2.3. While ``out_clear`` is 1 and the
request has ended, the framer only holds its FIFO write, as a full FIFO does,
so the encoder waits, and the segment leaves after the flush, starting with
its header. ``out_clear`` is 1 whenever ``out_abandon`` is, since both
registers take the request at the same edge and ``out_hold`` also keeps it.
After the mend every run of the locked bench passes at 8.62 ns, and at 8.0 ns
every run but ``spi``'s known ``truncated_timing`` misses.

A probe outside the tree, the locked bench with ``CTRL.PIPE_RST`` in place of
``CTRL.OUT_RST`` in that case and the frame index expected at 0, timed out in
the same way on 2.3's RTL at 8.62 and 8.0 ns and passed on the mended RTL at
both periods. It is not part of the bench.

Release 2.3 is now the start of sign-off's ``[frozen]``: ``make
release-2v3-check`` rebuilds it from 01ad0e3 at four threads and compares its
routed DEF with r16's MD5 (``eco/release_2v3.md5``). ``make signoff`` runs it
first; its rebuild gave ``pnr/final.def: OK``.

Dry run
=======

Before the release run, the working build of the same layout inputs ran
``signoff run --only slack,electrical`` (both passed, setup +0.418 ns, hold
+0.124 ns) and then a whole ``make signoff-run`` into its own folder. Every
check passed but ``record``, 18 of 19: ``excepted_endpoints`` read 900 against
2.3's recorded 896, as the new register makes expected; the release run's
``--record`` wrote the new figures. ``make own-checks`` was then started without
``SIGNOFF_OUT``, so the checks that read sign-off's outputs (IR, activity, virus
power, pad currents, decap tiles, the named paths) stopped for want of them,
and ``make clk-mm-insertion`` passed on wires estimated from placement, which it
then took in place of a missing extraction (1.733 to 2.647 ns at slow; 1.466 to
2.317 ns on the extraction). Those figures are not used, and the check now
fails without the extraction (2bb6da6). The other checks passed when run again
on the dry run's folder, and the release run below ran all of them on its own
outputs.

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  crossings    16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       38 of 38 items passed
   PASS  sdc          44 of 44 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 31 passed; not applicable: rebuilt, levels, record

.. code-block:: text

   figures: bench_segment_cycles=10622 bench_workload_cycles=43761
            synth_cells=16731 cell_area_um2=4.4898e+05 wire_length_um=1.7362e+06
            power_mw=31.257 period_ns=8.62 setup_slack_ns=0.41796
            hold_slack_ns=0.12424 timed_endpoints=61646 exceptions=23
            excepted_endpoints=900 max_delays_ns=8

The routed DEF has MD5 5d042c4a5416f85e0791ff89fb42f9ed, and the synthesized
netlist SHA-256 4e07a8d945885623e8590fb811229118f16fae2549468745030c8f4dfb96ccd9.
The design has one register more than 2.3 (``out_req``, 4,199), and four more
excepted endpoints (900). Both faults made the scan flush fail, as they must
(``FLUSH FAIL: 1 chains``). The mutants are those of 2.3: 28 of 30 and 20 of
20 caught, with the same two survivors.

Setup and hold by mode and corner
=================================

Worst slack of sign-off's reports in ns (2.3 from r16). Setup counts the
output budgets.

========  =======  ==============  ==============  ==============  ==============
Mode      Corner   Setup, 2.3      Setup, 2.4      Hold, 2.3       Hold, 2.4
========  =======  ==============  ==============  ==============  ==============
func      slow     +0.821          +0.740          +0.285          +0.292
func      typ      +2.169          +2.148          +0.184          +0.186
func      fast     +2.809          +2.789          +0.118          +0.124
func125   slow     +0.499          +0.418          +0.285          +0.292
func125   typ      +1.878          +1.857          +0.184          +0.186
func125   fast     +2.518          +2.498          +0.118          +0.124
bist      slow     +0.503          +0.427          +0.285          +0.292
bist      typ      +1.878          +1.857          +0.184          +0.186
bist      fast     +2.518          +2.498          +0.118          +0.124
shift     slow     +4.676          +5.599          +0.198          +0.192
shift     typ      +8.124          +8.700          +0.184          +0.186
shift     fast     +9.900          +10.296         +0.118          +0.124
========  =======  ==============  ==============  ==============  ==============

The worst setup is ``spi_miso`` at slow in ``func``, ``func125`` and ``bist``;
the worst register path at 8.0 ns is ``u_row2.issue[3]`` to
``u_row2.s1_a[22]`` (+0.518 ns), and at 8.62 ns ``on_core`` to
``u_bist.bist_macro[3]`` (+1.005 ns). Hold is worst at L1's data input
``A_DIN[52]`` from ``u_col1.s2_x4[0]`` (+0.124 ns at fast). In ``shift`` the
falling-edge tail flop ``on_mm`` to ``mm_data[7]`` sets setup (+5.599 ns), and
``mm_ready`` into ``mm_valid`` sets hold at slow (+0.192 ns). The SPI launch
flop's clock leads the registers' mean by 0.390 ns at slow, 0.226 at typical
and 0.138 at fast (sign-off clocks; 2.3: 0.473, 0.305, 0.213), under the
0.5 ns limit.

The SPI output lost 0.08 ns against 2.3. Synthesis of the changed RTL gave
another netlist (16,731 cells against 16,787), and the tree stage chose
another tap for the SPI launch flop (``pnr/spi_lead.txt``): at the tree stage
the best tap under the 0.5 ns lead gave ``spi_miso`` +0.125 ns by the layout
timer's pessimistic figure, against +0.190 ns in 2.3. The mm outputs lost
0.90 ns at ``mm_data[2]``: its flop's clock comes 0.13 ns later, and the two
inverters of the repair between its scan mux and its pad are of size 1 and 2,
where 2.3 had 4 and 8, which adds 0.59 ns before the pad and 0.17 ns in the pad
through the slower slew. Setup repair does not size up a path that keeps its
margin. Both keep their targets; no change was made for them.

Ports
=====

Worst slack at each port group over the three corners, read from sign-off's
timing tables (``timing/MODE/CORNER/sta.tsv``) by a script outside the tree;
the integration notes turn them into the board's margins.

============================  ======================  ======================
Ports                         func, func125, bist     shift
============================  ======================  ======================
pixel inputs, setup           +17.794 slow            +43.694 slow
pixel inputs, hold            +14.279 slow            +0.237 slow
``mm_ready``, setup           +6.325 slow             +42.825 slow
``mm_ready``, hold            +1.606 fast (named)     +0.192 slow
SPI inputs, setup             +1.085 slow (bist)      +43.502 slow
SPI inputs, hold              +4.079 fast             +0.400 slow
mm outputs, setup             +0.881 slow             +5.599 slow
mm outputs, hold              +1.843 fast             +1.843 fast
``spi_miso``, setup           +0.418 slow (func125)   +32.690 slow
``irq``, setup                +2.991 slow             +31.485 slow
``rst_n``, recovery or max    +4.065 slow             +17.600 slow
``rst_n``, removal            -                       +1.040 fast
``scan_en``, setup and hold   -                       +19.233, +0.284 slow
============================  ======================  ======================

The ``mm_ready`` hold in the functional modes is the named path of ``make
timing-paths-modes``, because sign-off's tables keep only the worst path at
each endpoint. In ``func`` the SPI inputs have +1.417 ns and ``spi_miso``
+0.740 ns. The clk_mm insertion from its pad (``make clk-mm-insertion``) is
1.466 to 2.317 ns at slow, 0.923 to 1.466 at typical and 0.611 to 0.967 at
fast (2.3: 1.354 to 2.159, 0.857 to 1.378 and 0.568 to 0.918).

Named paths
===========

``make timing-paths-modes`` on the release parasitics, setup at slow, in ns:
the clk_core register path +1.005 (func) and +0.518 (func125, bist); the
worst memory read SB2's, +1.399 (func) and +0.797 (8.0 ns); the output
memory's read in ``bist`` +0.675; the worst write into a memory L1's, +2.570
and +1.968; the SPI inputs +1.417 and +1.095 (bist +1.085); the SPI output
+0.740, +0.418 and +0.427; the ``mm_ready`` hold +1.606 at fast in all three
modes and +0.606 in ``shift``. Every path keeps more than its target.

Power, IR and decap
===================

Sign-off's power in the virus window is 31.26 mW (2.3: 31.48), 20.90 mW in
the core and 10.36 mW in the pads. ``make virus-power`` gives 31.02 mW and
``make virus-power-125`` 31.02 mW, an estimate. The static drop is 0.187% on
VDD (2.24 mV, at the clock buffer ``clkbuf_leaf_33__00565_`` at (829, 1043)
um, the spot beside the pixel interface's gate ``u_gate_valid`` that 2.3's
worst point also marked) and 0.059% on VSS; ``make ir-check`` reads 0.234% and
0.074% at 1.25 times, and 0.299% at the worst clock-tree cell, that buffer.
``make decap-tiles``: 3,030 pF, 428 of 518 tiles with power at ten times their
switched capacitance, the other 90 full to their reserve. ``make
pad-currents``: the VDD pads carry 17.37 mA, 100.2% of the load.

Hold and delay cells
====================

``make hold-classes``: 503 cells in 359 chains (2.3: 418): 130 on scan inputs,
233 on memory inputs (113 of them at the output memory), 96 on flop data
inputs and 44 at gate inputs.

Utilization, DRC, LVS
=====================

``make utilization``: 51.29% functional (2.3: 51.27%). DRC: no marker. LVS:
26 of 26. Routed wire 1.736 m (2.3: 1.737 m).

Own checks
==========

Every own check of ``make signoff`` passed but two: utilization, clk_mm
insertion, clock-buffer IR, the activity map, signal layers, the scan flush of
the stitched and the routed netlist (828 cycles a pass), the four-state check,
the timed BIST at 8.0 and 8.62 ns at both corners (cycles 36,585 at 8.0 ns and
36,584 at 8.62 ns, each fault macro reported first), virus activity and power
at both periods, the fast grade's drop estimate, the mutant proofs, pad
currents, the decap report and tiles, hold classes, the named paths in every
mode and the spares report (360 left tied). ``make bench-runs-125`` and ``make
bench-netlist-125`` failed on the ``spi`` run alone, with eight misses in
``truncated_timing`` (``tb/pending``); its own parts and its ``scan_en`` check
passed, and the other eleven runs passed, ``reset_out`` with its new case among
them, with the segment at 11,358 and the workload at 47,065 core cycles.

Release run
===========

``signoff run --release`` on the records commit 53c4d13, from the same clone
and build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 32 passed; not applicable: rebuilt, levels

Every other check passed as in the run above, with the same figures. The
layout picture (``doc/images/layout.png``, ``make doc-picture``), the pad
straps (``make doc-pad-picture``) and the IR and activity maps (``make ir-check
activity-map SIGNOFF_OUT=build/signoff/release``) were drawn from this build
and its release run. ``make handoff`` wrote the views of 2.4. On the same
build, ``make release-2v2-check``, ``make release-2v1-check``, ``make
release-2v0-check`` and ``make release-1v2-check`` (with 1.1) each gave their
recorded checksums (2.2, 2.1 and 2.0 their routed DEF, 1.1 its netlist and
DEF, 1.2 its ECO DEF), and ``make hold-classes-1v1`` counted 503 hold and
delay cells in 2.4 against 1.1's 1,391.

The working build of the same commit, in the project's own checkout with its
own cache folder, gave the same synthesized netlist and the same routed DEF
(MD5 5d042c4a), so the layout repeats at four threads. CI, ``bash .ci/run`` on
a clean clone of a0b24ab with an empty ``HOME``, passed 12 of 12 steps.

Not run
=======

``make hold-difference`` was not run on 2.4's layout; the repair margins are
those measured on 2.2's dry-run layout (r15). The metal-change scripts were not
run on this layout.
