=================================================================
r13: release 2.0, a new mask set with the hold repair recovered
=================================================================

Release 2.0 is a new layout of release 1.2's function on release 1.1's die,
pad ring, pins and ports. A clean clone of commit 113ead8, with the locked
limits beside it and ``build/`` linked to an empty cache folder, ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4``: the rebuild of 1.1
in a worktree of 5551ba6, synthesis, the layout to GDS, the whole sign-off and
every own check. ``make release-1v2-check``, ``make hold-difference`` and
``make handoff`` followed on the same build, and ``signoff run --release`` on
the records commit.

Releases 1.1 and 1.2
====================

The rebuild of 1.1 that ``make signoff`` runs first, and the rebuild of 1.2
after it, gave the recorded checksums:

.. code-block:: text

   synth/idc_chip.v: OK
   pnr/final.def: OK
   pnr/final.def: OK
   eco/pnr/final.def: OK

The first line pair is r11's SHA-256 (``eco/base_1v1.sha256``), the third
1.1's MD5 and the last 1.2's MD5 (``eco/release.md5``).

Sign-off
========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  crossings    14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          34 of 34 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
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
            synth_cells=19177 die_area_um2=5.2946e+06 core_area_um2=2.9966e+06
            cell_area_um2=4.6247e+05 wire_length_um=1.8769e+06 power_mw=37.327
            period_ns=8.62 setup_slack_ns=0.45182 hold_slack_ns=0.12073
            timed_endpoints=46966 exceptions=25 excepted_endpoints=626
            max_delays_ns=8.6

The routed DEF has MD5 99a9befb5683a631dd513019ef0fd4be. It equals that of a
working build of commit 2d8ee71 and of a clean clone of 9528a5a, so the layout
repeats at four threads.

Hold recovery
=============

Release 1.1's routed DEF holds 1,391 hold and delay cells. Tracing each chain
of them to the pins at its end (``make hold-classes``) put 674 at memory inputs
and 399 at scan inputs fed from a flop's Q. Two causes lay in the flow, found
while measuring:

* Each scene of the last repair read only the SPEF of the corner with its own
  name, so the ``shift`` and ``bist`` scenes had no wires. They read hold misses
  of up to -0.66 ns at SB0's data inputs at slow, which sign-off never sees.
  With every scene on its corner's SPEF, the last repair of one build fell from
  1,108 to 544 cells (d3d98d5).
* The layout tool's hold repair pads ends that already meet the margin. On one
  build the last repair inserted 558 cells for 88 failing ends, and 58 with
  the tool's option to repair the failing ends only, with the same worst slack
  (tools/, 86200ff).

The clock tree stage removes the rest of the causes (``doc/plan.rst``, *Clock
tree and hold*): the memories and the SPI launch flop take their clock from
taps up the tree, flop pairs join a leaf, and the scan chains are walked again
by clock arrival. ``make hold-classes`` on this run, 1.1 as rebuilt:

==================================  ==============  ==============
Pins at the end of the chain        1.1 chains,     2.0 chains,
                                    cells           cells
==================================  ==============  ==============
scan input from a flop's Q          384, 399        18, 18
scan input from other logic         7, 15           4, 8
memory input                        291, 674        90, 155
flop D straight from a flop's Q     51, 70          48, 72
flop D from logic or a pad          29, 46          18, 34
flop reset or scan enable           1, 2            1, 1
gate input                          121, 185        29, 48
all                                 884, 1,391      208, 336
==================================  ==============  ==============

Of the memory cells, 111 stay on the two-port output memory (148 in 1.1),
whose read side keeps its delay cells. SIG falls from 199 to 19, L1 from 154
to 10, L2 from 94 to none, L3 from 48 to 10 and the strip buffers from 31 to 5.
The tree stage moved each memory's clock 0 to 8 levels up and the SPI launch
flop 2 (``pnr/clock_taps.txt``); 11 of 45 flop pairs on two leaves moved onto
one and 10 found no room; the scan walk left 40 hops to a later arrival.

Margins
-------

``make hold-difference`` on the build that set the margins, and on this run:

.. code-block:: text

   first build (hold margins set from it):
   hold-difference extraction: 19285 endpoints at fast under 0.3 ns, stage minus reference: max +0.026, 99% +0.008, 95% +0.004, median +0.001, min -0.008 ns
   hold-difference placement: 19285 endpoints at fast under 0.3 ns, stage minus reference: max +0.438, 99% +0.172, 95% +0.055, median +0.006, min -0.155 ns
   hold-difference global-route: 19287 endpoints at fast under 0.3 ns, stage minus reference: max +0.236, 99% +0.086, 95% +0.035, median +0.004, min -0.080 ns

   this run:
   hold-difference extraction: 19332 endpoints at fast under 0.3 ns, stage minus reference: max +0.029, 99% +0.009, 95% +0.004, median +0.001, min -0.006 ns
   hold-difference placement: 19332 endpoints at fast under 0.3 ns, stage minus reference: max +0.408, 99% +0.167, 95% +0.056, median +0.006, min -0.150 ns
   hold-difference global-route: 19182 endpoints at fast under 0.3 ns, stage minus reference: max +0.238, 99% +0.074, 95% +0.032, median +0.003, min -0.088 ns

The last repair's margin is 0.10 ns plus the first build's +0.026 ns, 0.126 ns.
This run reads +0.029 ns at the same kind of endpoint (SB0's data inputs), and
sign-off's worst hold is +0.121 ns, so the 0.10 ns target holds with 0.021 ns
to spare. The earlier repairs take 0.10 ns plus the median difference (0.106
and 0.105 ns), because their estimates read some endpoints up to 0.41 ns too
high and only the last repair can tell which.

1.1 against 2.0
===============

==============================  ========================  ========================
Figure                          1.1 (r11)                 2.0 (r13)
==============================  ========================  ========================
setup, func slow                +0.508 (SPI output)       +0.452 (transform)
setup, bist slow                +0.510                    +0.452
setup, shift slow               +5.557                    +5.733
setup, fast (func, bist)        +2.796                    +2.879
hold, func fast                 +0.126                    +0.121
hold, bist fast                 +0.119                    +0.121
hold, shift fast                +0.126                    +0.121
hold, slow (every mode)         +0.338                    +0.186 (shift), +0.310
hold and delay cells            1,391                     336
last repair's margin            0.13                      0.126
IR, VDD                         0.137%                    0.106%
IR, VSS                         0.074%                    0.074%
IR, worst clock buffer, 1.25x   0.210%                    0.202%
worst pad current               5.68 mA (VSS west)        5.79 mA (VSS west)
power in the virus window       36.85 mW                  37.33 mW
utilization, functional         52.13%                    51.74%
decap between VDD and VSS       2,498 pF                  2,974 pF
SB2 spot, 9 tiles               4.13 pF, 1.6 times        37.8 pF, 14.3 times
wire length                     1.794 m                   1.877 m
DRC                             0 markers                 0 markers
LVS                             26 of 26                  26 of 26
==============================  ========================  ========================

Slack is in ns, the worst of each mode and corner. The worst setup moved from
the SPI output to a transform path (``u_dwt.u_row2.issue[3]`` to
``s1_a[22]``), 0.068 ns closer to the limit than 1.1's worst and 0.022 ns over
the 0.43 ns target. Its launch clock arrives 0.25 ns after its capture clock;
no check traced why the transform's leaves spread further than in 1.1. The SPI
launch flop leads the registers' mean arrival by less than 0.4 ns at slow,
within the port registers' 0.5 ns. The SB2 figure is ``make decap-tiles``'s
nine tiles beside SB2, with 1.1's figure from the same check on r11's layout
and power.

Cells and power by kind
-----------------------

``scripts/cell_kinds.py`` on both routed DEFs, with sign-off's power table of
each run:

==========================  ========  ========  ==========  ==========
Kind                        1.1       2.0       1.1, mW     2.0, mW
==========================  ========  ========  ==========  ==========
logic gates                 11,126    11,148    0.646       0.705
buffers and inverters       7,178     7,313     0.593       0.887
flops                       4,194     4,196     8.862       8.862
hold and delay buffers      1,391     336       0.121       0.031
clock tree and gates        1,052     1,160     4.436       4.630
tie cells                   852       853       0.000       0.000
spare cells                 480       480       0.000       0.000
antenna diodes              12        15        0.000       0.000
decap                       72,700    87,933    0.056       0.066
plain fill                  26,334    20,386    0.000       0.000
memories                    9         9         11.783      11.783
pads                        332       332       10.356      10.363
total                                           36.853      37.327
==========================  ========  ========  ==========  ==========

The hold cells' power falls by 0.090 mW, but the chip's rises by 0.47 mW
(1.3%). The buffers and inverters gain 0.29 mW: the scan links walked by clock
arrival are longer (the wire grew by 83 mm), 170 of them got buffers, and a
scan link toggles with its flop's output in the functional modes too. The
clock tree gains 0.19 mW from the nine tap buffers and their wires. The two new
flops are 1.2's register bits.

Named paths
===========

``make timing-paths`` on this run's parasitics, ``func`` mode, with r11's
figures beside them, slack in ns:

=============================  ================================  =========  ======================
Path                           2.0 end points                    1.1 (r11)  2.0 (r13)
=============================  ================================  =========  ======================
clk_core register to register  u_dwt.u_row2 issue, s1_a          +0.520     +0.452
clk_pix register to register   u_pixel_if fval_q, wr_bin         +30.486    +30.487
clk_mm register to register    u_clock_mux mm_req_2, on_mm       +11.607    +10.932
significance update            u_bpe sig_tag2_plane, family_sig  +4.950     +4.834
strip buffer macro read        SB1 macro, dout                   +0.607     +0.791
strip read into encoder        SB0 dout, u_size                  +3.346     +2.487
packer shifter                 u_fifo read_pointer, pending      +3.302     +3.349
into SIG                       BIST enable                       (no row)   +5.120
into L1                        u_col1 s1_row                     (no row)   +1.827
into L2                        u_col2 middle                     (no row)   +3.012
into L3                        p0_level3                         (no row)   +3.326
into SB0                       BIST data                         (no row)   +3.287
into SB1, SB2, SB3             encoder read enable               (no row)   +4.446, +3.715, +4.658
mm_ready hold, fast            mm_ready to mm_sync               +1.742     +1.875
=============================  ================================  =========  ======================

The strip read from the memory gains 0.18 ns, from SB2's +0.607 in 1.1 to the
worst strip buffer's, SB1's, because the strip buffers' clocks now lead their
capture flops. The read into the encoder loses 0.86 ns; its clocks are 0.30 ns
apart against it as in 1.1 (0.32 ns), and its largest cell is now a repair
buffer of 0.72 ns, which was not traced further. Setup into the
memories, which the taps cost, stays above 1.8 ns. The shift and bist hold rows
are in ``$(BUILD)/timing/shift`` and ``bist``.

Own checks
==========

Every own check that ``make signoff`` runs passed on the same build, and the
self-tests of utilization, hold classes, decap tiles and named paths failed
on their bad inputs as they must.

.. code-block:: text

   PASS utilization 51.74% functional, at most 52%, 0.26 points below
        utilization 51.95% with the spares
   PASS slow: 282 clock pins, insertion min 1.254 ns, max 2.034 ns, limit 3.5 ns
   PASS fast: 282 clock pins, insertion min 0.545 ns, max 0.885 ns, limit 3.5 ns
   PASS clock trees: 1157 cells, worst clkbuf_11_15__f__00564_ (sg13g2_buf_4) at (659.0, 1202.0) um, VDD 1.27 mV + VSS 0.67 mV = 0.202% at 1.25x, limit 1.5%
   PASS hottest units: u_spi, u_clock_reset, u_packer
   check_signal_layers: PASS, 448446 wire runs on Metal1 to Metal5; 20 ports on the pads' top metal
   flush_stitch: FLUSH PASS: 8 chains, 827 cycles a pass
   flush_final: FLUSH PASS: 8 chains, 827 cycles a pass
   XPROP PASS: spi_miso, irq, mm_valid, mm_sync and mm_data while valid known in 4000 cycles
   slow pass       BIST_NETLIST PASS cycles=36584 status=0x0010 (exit 0 wall 39 s)
   fast pass       BIST_NETLIST PASS cycles=36584 status=0x0010 (exit 0 wall 38 s)
   virus-activity: PASS, build/power/virus.saif
   mutant-proofs: PASS
   VDD pads 22.43 mA (west 2.55, east 6.06, south 8.33, north 5.49)
   VSS pads 23.32 mA (west 5.79, east 7.08, south 6.87, north 3.57)
   VDD load 22.42 mA at 1.2 V, the pads carry 100.0% of it
   VSS load 22.42 mA at 1.2 V, the pads carry 104.0% of it
   pad_currents: PASS
   total                 87933            2973.99
   sb2_hot_spot     470,470,590,590                     412     13.84
   encoder_hot_spot 1330,1030,1450,1150                 566     18.43
        355 tiles at 10 times or more, 176 below it with no room beyond the reserve, 0 below it with room
        decap 2974.0 pF in 753 tiles, power 15.11 mW in the cells, C_sw 90.4 pF
   decap-tiles: PASS
   hold-classes: PASS, each of 336 hold and delay cells has a classified end
   spares: PASS, 0 used as listed and 360 left tied

What failed on the way
======================

* The first sign-off of a 2.0 build failed ``clocks``: the SPI launch flop,
  led until its output path had 0.6 ns at the tree stage, went six levels up,
  0.97 ns ahead of the registers' mean at slow (port skew, at most 0.5 ns), and
  its clock pin's slew read 151 ps (at most 150). Its lead is now bounded at
  0.4 ns and tap buffers stand halfway to their cell (2d8ee71).
* A clean clone of 9528a5a passed sign-off (30 checks) with the same layout,
  but its named paths stopped on a script fault in the new memory rows, which
  113ead8 mends; this run is the clean clone of the commit after it.
* Filling the tiles but for the reserve with the stock hold repair gave 816
  hold cells, because the repair padded ends that met the margin; with the
  tool hook the next build had 308.

Release run
===========

``signoff run signoff/idc.toml --release`` on the records commit a352739, on
the same build, compared the figures that this run wrote to
``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS idc: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run``) passed 13 of 13 on clean clones of 113ead8 and a352739.

Hand-off views
==============

``make handoff`` wrote 2.0's views on the same build:

.. code-block:: text

   file                                    bytes  sha256
   idc_chip.gds                        116565930  4dd90dd87fdafa12933a4cfb05c1c32700a74d81b7c96cd2fd68f80671533a20
   idc_chip.lef                           683347  62008810bcee537c529bb994f1cd26a126e390dd7853a4cf0740605f28f5a66b
   idc_chip.v                            7036576  1bdcbd484ea8db4f41040ac6ad58583feff5c3f11b80f60b8a97f38cb87fd476
   idc_chip_pg.v                        10422733  7f00a22e41dcdbc4c0f693bf588f2ae8363d387e4f4a6ef42066b1882b602bd7
   idc_func.sdc                            13661  6f26e8d12482f1828cf77233d981393b761fb0564ef7bffa9962dc15d0c0cd23
   idc_shift.sdc                           13972  234b8aca11f920e526f4df60f35db956768a577b4cac2473a73a86c103fdc132
   idc_bist.sdc                            13741  b981381469ccafdbe276ba047356a9ab71fc9cd048658682db533acaef85a164
   idc_chip_slow_1p08V_125C.spef        41914294  9d66d93ce4f217e882b12baf19c46b68e683824afd987f943fd180f598433a78
   idc_chip_typ_1p20V_25C.spef          41914291  0a0da59243f7a02b6edb71a6e21647ab7f3d0abaee191d0e6207702bf3277b44
   idc_chip_fast_1p32V_m40C.spef        41914294  99bbb7f1aa7a6388a63758a577d7f743bb953952b81c7806bd525f5804bc9d0f
   idc_chip_slow_1p08V_125C.lib           102493  5001edab37d00601535cd257197b9198f749274aaa7b02f041ee2623b770d326
   idc_chip_typ_1p20V_25C.lib              98780  ddae9e4a61c77bbee406408c220d35482cceb94a70809b0c5cdb10fd2b7725bc
   idc_chip_fast_1p32V_m40C.lib            98815  0ddb80b8d2ec7037fb57fc6d0a3022627f7f04007a8f06ae227a628a53884c37

