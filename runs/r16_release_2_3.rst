===================================================================
r16: release 2.3, the mm port's stop at clk_mm edges and scan_en's gate
===================================================================

Release 2.3 is a new layout of 2.2's function with two mends at the ports, on
the same die, pad ring, pins and ports, signed off in both speed grades. A
clean clone of commit 01ad0e3, with ``build/`` linked to an empty cache folder,
ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4
SIGNOFF_OUT=build/signoff/record``: the rebuild of 2.2 in a worktree of
9e92061, synthesis, the layout to GDS, the whole sign-off and every own check.
That clone lay outside the project's parent folder, so sign-off's ``lock``
found no lock to compare and reported not applicable. ``signoff run
--release`` on the records commit b7e7429 then ran from a clone inside the
parent folder, on the same build, with ``lock`` compared. ``make handoff``, the
rebuilds of 2.1, 2.0, 1.1 and 1.2 and ``make hold-classes-1v1`` followed on the
same build.

The two faults
==============

Both were seen at the chip's ports on 2.2's RTL.

An output or pipeline soft reset (``CTRL.OUT_RST``, ``CTRL.PIPE_RST``), and
BIST's hold of the output reset, were registered in clk_core (``out_hold``)
and cleared the clk_mm reset synchronizer ``u_sync_mm`` asynchronously. Its
output cleared ``mm_valid``, ``mm_sync`` and ``mm_data`` at a time set by
clk_core: with a half-word stalled on the port, a write of ``CTRL`` = 0x0004
made ``mm_valid`` fall and ``mm_data`` go to 0 16.9 ns after the last rising
clk_mm edge, inside the mass memory's window. No timing check related that
change to the board budget, because the crossing bound covers the
synchronizer's clear pin.

``scan_en`` went from its pad straight to every clock gate's test enable and,
after stitching, to every scan flop's enable. With ``test_mode`` at 0, a high
``scan_en`` opened every gate: on the RTL 40 half-words left the mm port with
no pixel input, ``SEGS`` counted segments never captured, and after 20 us
``LINES`` read back 0x0801.

The locked bench (7f2097b) adds a monitor that fails any change of the mm
outputs other than at a rising clk_mm edge while ``test_mode`` is 0 and
``rst_n`` is high, and ends the ``spi`` run by holding ``scan_en`` at 1 for
2 us with ``test_mode`` at 0. On 2.2's RTL the runs ``reset_out``,
``reset_pipe``, ``reset_stall`` and ``spi`` failed on them at 8.62 and 8.0 ns.

The mend (e37219e): ``out_hold`` reaches clk_mm through two flops of its own
(``u_out_run_mm``, cleared by the ``rst_n`` synchronizer of clk_mm), whose
output clears the port synchronously at the next clk_mm edge (``mm_stop`` in
``idc_mm_if``). The FIFO's read side is reset from the same flop just after a
clk_mm edge, and the write side enters reset only once the read side is seen
in reset (``u_out_rd_running``), so no pointer of a side in reset reaches a
side that runs. ``out_hold`` stays up until the read side has been seen in
reset, so a reset written and cleared while clk_mm is stopped still takes
effect. ``u_sync_mm`` now takes ``rst_n`` alone, so the separate ``rst_n``
synchronizer of clk_mm (``u_sync_mm_hard``) is gone. ``scan_en`` passes the
kit's AND cell ``u_scan_en_gate`` with ``test_mode`` beside the pads. The
clk_core to clk_pix bound's reason named a read pointer and a line count that
do not cross; it now names the pixel reset. After the mend the four runs pass
at 8.62 ns, and at 8.0 ns every run passes but ``spi``'s known
``truncated_timing`` misses.

Probes of the working build, outside the tree, measured the stop and the BIST
run: the port stopped at the fourth or fifth rising clk_mm edge after the
write's 24th rising ``spi_sck`` in the bench's reset runs, and eighteen
``bist`` runs (seeds 1 to 3, both periods) took 36,583 or 36,584 core cycles
from the start write's 24th rising ``spi_sck`` to ``STATUS.BIST_DONE``. The
specification and the interface give the edges counted from the clk_core edge
that registers the reset (third, or fourth where the first flop samples late),
which is the fourth to sixth from ``spi_sck``, and the BIST range 36,580 to
36,587.

Mutants and equivalence
=======================

Sign-off's mutants on the new RTL caught 28 of 30 and 20 of 20 in the control
logic. The strip assembler's gate survivor stands as before. The new survivor
(22) sticks the bypass input ``A1`` of ``u_sync_out_ram`` at 0; the proof
``tb/formal/reset_bypass_miter.sv`` shows it equal with ``test_mode`` at 0,
and the weakened proof with ``test_mode`` free fails. Sign-off's fault
``out_ram_bypass_low`` ties that pin low in ``final.v``, and the scan flush
then fails on chain 7 with 548 mismatches. 2.2's survivor at the same line, the
select of the clk_mm output synchronizer, is no longer drawn, and its proof is
gone.

The equivalence job of the synthesized netlist against release 1.2's golden
ended with no answer (exit 2) on 2.3's netlist, whose function differs at the
mm port's soft reset and at ``scan_en``; it stays for 2.0 to 2.2, outside CI.
``make equivalence-selftest`` sets ``LIMIT``'s reset value to 0x2001 in a copy
of ``rtl/`` and answered not equivalent (exit 1, 20 s), as it must.

Dry run
=======

A whole ``make signoff`` on the working build of e37219e's RTL (the same layout
inputs as 01ad0e3) passed frozen, equiv, antenna, rtl, grid, parasitics,
electrical, slack and corners, and failed crossings on one item (15 of 16):
the bist-only static entry lacked ``out_run_mm``, which reaches the read side's
reset synchronizer and the mm port's credit counter while BIST has the read
side on clk_core, and the reset entry still named it in the functional modes,
where nothing of it crosses. 01ad0e3 moved it to the bist entry (16 of 16 on
the same layout). The machine was then replaced, and the dry run's other
checks were not seen; the release run below ran all of them.

Release 2.2
===========

The rebuild of 2.2 that ``make signoff`` runs first gave its recorded MD5
(``eco/release_2v2.md5``):

.. code-block:: text

   pnr/final.def: OK

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      18 of 18 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  grid         11 of 11 items passed
   PASS  lvs          26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       38 of 38 items passed
   PASS  sdc          44 of 44 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 30 passed; not applicable: lock, rebuilt, levels, record

.. code-block:: text

   figures: bench_segment_cycles=10622 bench_workload_cycles=43761
            synth_cells=16787 cell_area_um2=4.4831e+05 wire_length_um=1.7369e+06
            power_mw=31.478 period_ns=8.62 setup_slack_ns=0.49884
            hold_slack_ns=0.11822 timed_endpoints=61633 exceptions=23
            excepted_endpoints=896 max_delays_ns=8

The routed DEF has MD5 a81d04849bcc3caca4d2c0fda67eb118. Both faults made the
scan flush fail, as they must (``FLUSH FAIL: 1 chains``).

Setup and hold by mode and corner
=================================

Worst slack of sign-off's reports in ns (2.2 from r15). Setup counts the
output budgets.

========  =======  ==============  ==============  ==============  ==============
Mode      Corner   Setup, 2.2      Setup, 2.3      Hold, 2.2       Hold, 2.3
========  =======  ==============  ==============  ==============  ==============
func      slow     +0.776          +0.821          +0.335          +0.285
func      typ      +2.267          +2.169          +0.203          +0.184
func      fast     +2.906          +2.809          +0.125          +0.118
func125   slow     +0.454          +0.499          +0.335          +0.285
func125   typ      +1.945          +1.878          +0.203          +0.184
func125   fast     +2.591          +2.518          +0.125          +0.118
bist      slow     +0.460          +0.503          +0.335          +0.285
bist      typ      +1.948          +1.878          +0.203          +0.184
bist      fast     +2.592          +2.518          +0.125          +0.118
shift     slow     +5.370          +4.676          +0.146          +0.198
shift     typ      +8.511          +8.124          +0.203          +0.184
shift     fast     +10.118         +9.900          +0.125          +0.118
========  =======  ==============  ==============  ==============  ==============

The worst setup is ``spi_miso`` at slow in ``func``, ``func125`` and ``bist``;
the worst register path at 8.0 ns is ``u_row2.issue[0]`` to
``u_row2.s1_a[21]`` (+0.527 ns), and at 8.62 ns ``on_core`` to
``u_bist.bist_fail`` (+1.063 ns). Hold is worst at SB2's data input
``A_DIN[53]`` from ``u_strip_asm.sb_wr_data[5]`` (+0.118 ns at fast). In
``shift`` the falling-edge tail flop ``on_core`` to ``mm_data[1]`` sets setup
(+4.676 ns), and ``scan_en`` into a transform flop's ``SCE`` sets hold at slow
(+0.198 ns). The SPI launch flop's clock leads the registers' mean by 0.473 ns
at slow, 0.305 at typical and 0.213 at fast (sign-off clocks; 2.2: 0.415,
0.256, 0.162), under the 0.5 ns limit.

Ports
=====

Worst slack at each port group over the three corners, read from sign-off's
timing tables (``timing/MODE/CORNER/sta.tsv``) by a script outside the tree;
the integration notes turn them into the board's margins.

============================  ======================  ======================
Ports                         func, func125, bist     shift
============================  ======================  ======================
pixel inputs, setup           +17.763 slow            +43.487 slow
pixel inputs, hold            +14.255 slow            +0.224 slow
``mm_ready``, setup           +5.641 slow             +42.141 slow
``mm_ready``, hold            +1.777 fast (named)     +0.644 slow
SPI inputs, setup             +1.034 slow (bist)      +43.669 slow
SPI inputs, hold              +4.182 fast             +0.382 slow
mm outputs, setup             +1.780 slow             +4.676 slow
mm outputs, hold              +1.797 fast             +1.797 fast
``spi_miso``, setup           +0.499 slow (func125)   +32.549 slow
``irq``, setup                +3.089 slow             +31.167 slow
``rst_n``, recovery or max    +4.072 slow             +16.643 slow
``rst_n``, removal            -                       +1.027 fast
``scan_en``, setup and hold   -                       +19.194, +0.198 slow
============================  ======================  ======================

The ``mm_ready`` hold in the functional modes is the named path of ``make
timing-paths-modes``, because sign-off's tables keep only the worst path at
each endpoint. In ``func`` the SPI inputs have +1.361 ns and ``spi_miso``
+0.821 ns. The clk_mm insertion from its pad (``make clk-mm-insertion``) is
1.354 to 2.159 ns at slow, 0.857 to 1.378 at typical and 0.568 to 0.918 at
fast (2.2: 1.57 to 2.57 and 0.66 to 1.05); the shortest at slow is the new
``u_out_run_mm.q``.

Named paths
===========

``make timing-paths-modes`` on the release parasitics, setup at slow, in ns:
the clk_core register path +1.063 (func) and +0.527 (func125, bist); the
worst memory read SB1's, +1.498 (func) and +0.897 (8.0 ns); the output
memory's read in ``bist`` +0.827; the worst write into a memory L1's, +2.279
and +1.677; the SPI inputs +1.361 and +1.039 (bist +1.034); the SPI output
+0.821, +0.499 and +0.503; the ``mm_ready`` hold +1.777 at fast in all three
modes and +0.777 in ``shift``. Every path keeps more than its target.

Power, IR and decap
===================

Sign-off's power in the virus window is 31.48 mW (2.2: 31.29), 21.12 mW in
the core and 10.35 mW in the pads. ``make virus-power`` gives 31.25 mW and
``make virus-power-125`` 31.26 mW, an estimate. The static drop is 0.151% on
VDD (1.81 mV, beside the pixel interface's gate ``u_gate_valid`` at (828, 1081)
um) and 0.062% on VSS; ``make ir-check`` reads 0.189% and 0.077% at 1.25 times,
and 0.249% at the worst clock-tree cell, that gate. ``make decap-tiles``: 3,031
pF, 419 of 514 tiles with power at ten times their switched capacitance, the
other 95 full to their reserve. ``make pad-currents``: the VDD pads carry
17.56 mA, 99.8% of the load.

Hold and delay cells
====================

``make hold-classes``: 418 cells in 282 chains (2.2: 481): 113 on scan inputs,
142 on memory inputs (125 of them at the output memory), 135 on flop data
inputs and 28 at clock-gate inputs.

Utilization, DRC, LVS
=====================

``make utilization``: 51.27% functional, 51.48% with the spares (2.2: 51.23%).
DRC: no marker. LVS: 26 of 26. Routed wire 1.737 m (2.2: 1.756 m).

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
passed, and the other eleven runs passed, with the segment at 11,358 and the
workload at 47,065 core cycles.

Release run
===========

``signoff run --release`` on the records commit b7e7429, from a clone inside
the project's parent folder, on the same build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 32 passed; not applicable: rebuilt, levels

Every other check passed as in the run above, with the same figures. The
layout picture (``doc/images/layout.png``, ``make doc-picture``), the pad
straps (``make doc-pad-picture``) and the IR and activity maps (``make ir-check
activity-map SIGNOFF_OUT=build/signoff/release``) were drawn from this build
and its release run. ``make handoff`` wrote the views of 2.3, and ``make
release-2v1-check``, ``make release-2v0-check``, ``make release-1v2-check``
(with 1.1) and ``make hold-classes-1v1`` ran after it on the same build
(each rebuild gave its recorded checksums: 2.1 and 2.0 their routed DEF, 1.1
its netlist and DEF, 1.2 its ECO DEF; 2.3 has 418 hold and delay cells against
1.1's 1,391).

A second build of the same layout inputs, ``make gds THREADS=4`` in another
checkout with its own cache folder, gave the same synthesized netlist and the
same routed DEF (MD5 a81d0484), so the layout repeats at four threads.

Not run
=======

``make hold-difference`` was not run on 2.3's layout; the repair margins are
those measured on 2.2's dry-run layout (r15). The metal-change scripts were not
run on this layout.
