=================================================================
r14: release 2.1, clock gating of the idle registers
=================================================================

Release 2.1 is a new layout of release 2.0's function on the same die, pad
ring, pins and ports. A clean clone of commit 3820154, with the locked limits
beside it and ``build/`` linked to an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4``: the rebuild of 2.0 in a
worktree of a352739, synthesis, the layout to GDS, the whole sign-off and every
own check. ``make release-1v2-check`` and ``make handoff`` followed on the same
build, and ``signoff run --release`` on the records commit. A first try that
gave ``--record`` and ``--release`` together was refused by sign-off before any
check ran ("write it in a run of your own").

Release 2.0
===========

The rebuild of 2.0 that ``make signoff`` runs first gave its recorded MD5
(``eco/release_2v0.md5``), and so did a build in a second worktree on the same
machine:

.. code-block:: text

   pnr/final.def: OK

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  placement    3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc          34 of 34 items passed
   PASS  grid         11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_segment_cycles=10622 bench_workload_cycles=43761
            bench_virus_start_ns=1.4435e+05 bench_virus_end_ns=2.3589e+05
            synth_cells=16685 die_area_um2=5.2946e+06 core_area_um2=2.9966e+06
            cell_area_um2=4.4519e+05 wire_length_um=1.7422e+06 power_mw=31.27
            period_ns=8.62 setup_slack_ns=0.51948 hold_slack_ns=0.12231
            timed_endpoints=47295 exceptions=25 excepted_endpoints=648
            max_delays_ns=8.6

The routed DEF has MD5 826ff81fb03a6d794b78d2b127efafe6. It equals that of a
working build of the same sources, so the layout repeats at four threads.

The budget
==========

``make gating-budget`` read 2.0's tree-stage virus power table and activity
(the rebuild above) and wrote ``runs/r14_gating_budget.tsv``. A group's
saving is its flops' idle clock power plus their leaf-buffer share (1.45 uW a
flop on a free branch), times one less the load rate, less the gate (1.91 uW).
The load rate is the most toggles of any bit over the window's 10,620 cycles.

========================================  ======  =======  ==========  ============
Decision, reason                          Groups  Flops    2.0, mW     Budget, mW
========================================  ======  =======  ==========  ============
gate, idle in the window                  36      292      1.455       1.145
gate, loads in the window                 90      982      4.472       3.315
free, no enable (loads every cycle)       198     348      1.581
free, loads in most cycles                5       29       0.174
free, synchronizer                        30      30       0.112
free, SPI oversampling, clock tap, mux    3       3        0.015
gated in 2.0                              172     2,512    1.050
========================================  ======  =======  ==========  ============

Of the 126 groups to gate, the RTL gated 124. ``mm_valid`` and ``mm_sync``
stay free, because their only enable is on in every cycle of the window. On
this run's tree stage (``make gating-measured``) the flops of the budgeted
groups draw 1.35 mW against 5.93 mW in 2.0, a fall of 4.58 mW at the flops
against a budget of 4.46 mW that also counts their leaf buffers.

Coverage and power by unit
--------------------------

Flops behind a gate, and the tree-stage virus power of the free ones:

=====================  =====  =============  =============  =============  =============
Unit                   Flops  Gated, 2.0     Gated, 2.1     Free, 2.0, mW  Free, 2.1, mW
=====================  =====  =============  =============  =============  =============
``u_bist``             62     62             62             0.000          0.000
``u_bpe``              631    310            501            1.586          0.693
``u_clock_reset``      33     0              0              0.123          0.124
``u_dwt``              2,048  1,640          1,962          2.039          0.447
``u_framer``           53     32             52             0.095          0.005
``u_mm_if``            52     0              50             0.123          0.004
``u_out_fifo``         258    0              196            0.521          0.181
``u_packer``           90     83             85             0.042          0.031
``u_pixel_if``         229    128            200            0.398          0.084
``u_regs``             57     33             49             0.119          0.040
``u_spi``              71     0              61             0.354          0.051
``u_strip_asm``        330    224            309            0.522          0.106
``u_strip_store``      282    0              257            1.887          0.126
all                    4,196  2,512 (59.9%)  3,784 (90.2%)  7.808          1.891
=====================  =====  =============  =============  =============  =============

``u_clock_reset`` holds the synchronizers and the clock mux, and stays free.

Cells and power by kind
=======================

``scripts/cell_kinds.py`` on both routed DEFs, with sign-off's power table of
each run:

==========================  ========  ========  ==========  ==========
Kind                        2.0       2.1       2.0, mW     2.1, mW
==========================  ========  ========  ==========  ==========
logic gates                 11,148    9,586     0.705       0.609
buffers and inverters       7,313     6,164     0.887       0.553
flops                       4,196     4,196     8.862       4.440
hold and delay buffers      336       549       0.031       0.050
clock tree and gates        1,160     1,292     4.630       3.412
tie cells                   853       853       0.000       0.000
spare cells                 480       480       0.000       0.000
antenna diodes              15        9         0.000       0.000
decap                       87,933    89,714    0.066       0.068
plain fill                  20,386    19,229    0.000       0.000
memories                    9         9         11.783      11.783
pads                        332       332       10.363      10.355
total                                           37.327      31.27
==========================  ========  ========  ==========  ==========

The flops' power halves, since 1,272 more of them stand still behind a gate in
the window, and the clock tree loses 1.22 mW with the leaf buffers below the
new gates, although it has 132 more cells (the gates and the trees behind them).
The logic gates and buffers lose the 2,492 cells that synthesis dropped with the
feedback multiplexers, and the buffers of 2.0's long scan links.

Scan links
==========

The walk by hold slack (``doc/plan.rst``, *Modes and test*), from the tree
stage's log and ``make hold-classes``:

==================================  ============  ============
Figure                              2.0 (r13)     2.1 (r14)
==================================  ============  ============
scan links by placement             138.0 mm      68.4 mm
hops over 200 um                    101           27
links under the margin, walk/timer  -             3 / 12
hold cells on scan inputs           18 + 8        97 + 6
routed wire                         1.877 m       1.742 m
==================================  ============  ============

The 2.0 figures of the first two rows were measured on a rebuild of 2.0, from
the flop locations of its tree-stage DEF. The walk leaves the new wire of a link out of its estimate,
and reads the launching flop's ``Q`` with the stitched link's load, so the
timer finds more links under the margin than the walk did. Hold repair pads
them.

Timing
======

Sign-off slack, worst of each mode and corner, in ns:

======  ================  ================
Mode    slow setup, hold  fast setup, hold
======  ================  ================
func    +0.519, +0.334       +2.842, +0.122
shift   +4.799, +0.166      +9.961, +0.122
bist    +0.519, +0.334       +2.842, +0.122
======  ================  ================

``make timing-paths`` on this run's parasitics, ``func`` mode, with r13's
figures beside them:

=============================  ==================================  =========  =========
Path                           2.1 end points                      2.0 (r13)  2.1 (r14)
=============================  ==================================  =========  =========
clk_core register to register  u_dwt p1_level3, u_row2.s1_a        +0.452     +0.519
clk_pix register to register   u_pixel_if wr_bin, wr_gray          +30.487    +31.132
clk_mm register to register    u_clock_mux mm_req_2, on_mm         +10.932    +11.550
significance update            u_bpe sig_tag2_plane, family_sig    +4.834     +5.125
strip buffer macro read        SB2 macro, dout                     +0.791     +1.052
strip read into encoder        SB2 dout, u_code                    +2.487     +2.642
packer shifter                 u_fifo read_pointer, pending        +3.349     +2.244
into SIG                       BIST data                           +5.120     +4.805
into L1                        u_col1 s1_row                       +1.827     +2.247
into L2                        BIST memory enable                  +3.012     +4.612
into L3                        BIST data                           +3.326     +3.345
into SB0                       BIST data                           +3.287     +2.969
into SB1, SB2, SB3             BIST data, read enable, lane        4.446,     1.819,
                                                                   3.715,     3.462,
                                                                   4.658      4.516
mm_ready hold, fast            mm_ready to mm_sync                 +1.875     +1.734
=============================  ==================================  =========  =========

Every named path keeps its target. The end points of 2.0's rows differ in some
rows (2.0's worst clk_core path ran from ``u_row2.issue``), since each row
takes its group's worst path. The packer's shifter loses 1.1 ns, the strip
read from the memory and into L1 and L2 gain, and the shift and bist hold rows
are in ``$(BUILD)/timing/shift`` and ``bist``.

The worst path is now ``u_dwt.p0_level3`` or ``p1_level3`` into
``u_row2.s1_a``. The launching flop sits alone behind its gate, so its clock
comes after the gate and a buffer, up to 0.77 ns after the capture's. 2.0's
worst path, ``u_row2.issue`` to ``s1_a``, captured in a gated flop clocked
0.25 ns before its free launch flop, because the tree builder's estimate of the
gated subtree is coarse; the same cause moves it between builds. A first build
of these sources with the tree stage's taps unchanged put three memory taps on
one trunk net, whose buffer then drove nine pins (sign-off's electrical check
failed in every mode), and once that was mended the new tree left this path at
+0.405 ns and the pixel interface's ``rd_bin`` to ``strip_abort`` at +0.420 ns.
The ECO stage now sizes cells on the extraction before its hold repair, which
took both above the target. The tree stage's report (``cts_gating.rpt``) gives
166 gates with the worst enable at +2.67 ns and the gates' clocks 0.27 to
0.88 ns ahead of their flops' mean.

The 0.72 ns repair buffer of 2.0's strip read into the encoder
(``rebuffer4076``) was a ``sg13g2_buf_2`` beside its driver after placement; the
tree stage's repair and legalization made it a ``sg13g2_buf_1`` 130 um away,
driving 0.12 pF. Its path kept 2.49 ns of setup, so nothing mended it.

IR and decap
============

================================  ==================  ==================
Figure                            2.0 (r13)           2.1 (r14)
================================  ==================  ==================
VDD drop at the virus power       0.106%              0.132%
VSS drop at the virus power       0.074%              0.067%
worst clock buffer at 1.25x       0.202%              0.182%
decap                             2,974 pF            3,040 pF
tiles at ten times / full         355 / 176           422 / 89
core utilization, functional      51.74%              51.16%
DRC                               0 markers           0 markers
LVS                               26 of 26            26 of 26
================================  ==================  ==================

The VDD drop rises although the power falls. Its worst point stays beside the
transform's first column (826, 1065 um), as in 2.0, and why it rose there was
not traced. A first layout of 2.1 failed ``make decap-tiles`` on one
tile that the last hold repair left with seven free sites beyond its reserve;
decap now fills to four sites under the reserve.

Release run
===========

``signoff run signoff/idc.toml -D build=build --release -j 10`` on the records
commit b03d818, in the same clone and build:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 31 passed; not applicable: rebuilt, levels, faults

The layout picture and the IR and activity maps in ``doc/images`` are drawn
from this run (``make doc-picture``, ``make ir-check`` and ``make activity-map``
with ``SIGNOFF_OUT`` on it).

Own checks
==========

Every own check that ``make signoff`` runs passed on this build but one.
``make mutant-proofs`` ended in ERROR: the strip assembler's proof ran past
its 600 s limit while the release run shared the machine (it had passed in
8.6 minutes on a quieter machine). Commit 9a50bc3 made that proof start both
copies from one state, after which ``make mutant-proofs`` passed on the same
build in 6 s and its self-test failed both weakened proofs. The rest:

.. code-block:: text

   utilization: PASS 51.16% functional, at most 52%, 0.84 points below
   clk-mm-insertion: PASS 1.383 to 2.245 ns slow, 0.600 to 0.944 ns fast, limit 3.5 ns
   ir-check: PASS VDD 1.59 mV (0.165% at 1.25x), VSS 0.80 mV (0.083%),
             clock trees 0.182% at 1.25x, limit 1.5%
   activity-map: PASS
   check_signal_layers: PASS, 410092 wire runs on Metal1 to Metal5
   flush_final: FLUSH PASS: 8 chains, 827 cycles a pass
   XPROP PASS: spi_miso, irq, mm_valid, mm_sync and mm_data while valid known
   bist-netlist: BIST_NETLIST PASS at slow and fast, each planted macro fault caught
   virus-activity: PASS
   pad_currents: PASS
   decap-tiles: PASS 422 tiles at ten times, 89 full to the reserve, 0 with room
   hold-classes: PASS, each of 549 hold and delay cells has a classified end
   spares: PASS, 0 used as listed and 360 left tied
   timing-paths-modes: every named path in func, shift and bist

``make release-1v2-check`` rebuilt 1.1 and 1.2 to their checksums, and ``make
handoff`` wrote 2.1's views (*Releases* in the README).

What was not run
================

``make hold-difference`` was not run on 2.1, so the repair margins are 2.0's.
The mutation run's draw changed with the RTL; its two survivors have new proofs
(``tb/README.rst``).
