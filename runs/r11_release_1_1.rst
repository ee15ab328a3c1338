====================================================
r11: release 1.1, rebuilt from a clean checkout
====================================================

A clean clone of commit f3dc8d1, with the locked limits beside it and
``build/`` linked to an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4``: synthesis, the layout to
GDS, the whole sign-off and every own check. Its routed DEF has the same
checksum as the last working build of r10. ``make handoff`` and ``signoff run
--release`` followed on the same build.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   ...
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   figures: synth_cells=19188 die_area_um2=5.2946e+06 core_area_um2=2.9966e+06
            cell_area_um2=4.7402e+05 wire_length_um=1.794e+06 power_mw=36.853
            setup_slack_ns=0.50796 hold_slack_ns=0.11887 timed_endpoints=46946
            exceptions=25 excepted_endpoints=664

``record`` wrote the figures to ``runs/signoff.csv``, which is committed from
this run, and the release run below compared them.

1.0 against 1.1
===============

==============================  ========================  ========================
Figure                          1.0 (r09)                 1.1 (r11)
==============================  ========================  ========================
setup, func slow                +0.358 (SPI output)       +0.508 (SPI output)
setup, bist slow                +0.358                    +0.510
setup, shift slow               +5.577                    +5.557
setup, fast (func, bist)        +2.746                    +2.796
hold, func fast                 +0.109                    +0.126
hold, bist fast                 +0.109                    +0.119
hold, shift fast                +0.109                    +0.126
hold, slow (every mode)         +0.212                    +0.338
IR, VDD                         0.154%                    0.137%
IR, VSS                         0.099%                    0.074%
IR, worst clock buffer, 1.25x   0.301%                    0.210%
worst pad current               7.58 mA (VSS west)        5.68 mA (VSS west)
VDD pads, W/E/S/N, mA           5.9 / 11.8 / 3.0 / 1.4    2.6 / 5.9 / 8.1 / 5.5
VSS pads, W/E/S/N, mA           7.6 / 10.4 / 2.5 / 1.5    5.7 / 7.1 / 6.6 / 3.5
power in the virus window       36.78 mW                  36.85 mW
utilization, functional         51.95%                    52.13%
utilization, with spares        51.95%                    52.34%
decap between VDD and VSS       none                      2.50 nF, 72,700 cells
DRC                             0 markers                 0 markers
LVS                             26 of 26                  26 of 26
==============================  ========================  ========================

Slack is in ns, the worst of each mode and corner. Setup rose by 0.150 ns at
the slow corner, because the SPI output's launch flop now takes its clock one
level up the tree; its path is still the worst of ``func``, and the worst
register-to-register path, in the transform, reads +0.520 ns. Hold rose by
0.010 ns, with the hold ECO on sign-off's corner capacitance and a 0.13 ns
margin (r10). The worst hold is now in ``bist`` at the fast corner, from the
output FIFO's write pointer into its synchronizer (+0.119 ns). Shift setup
fell by 20 ps on the tail of chain 1 to its scan output, with 5.56 ns left.

Cells by kind in the routed DEF:

==========================  ========  ========
Kind                        r09       r11
==========================  ========  ========
logic gates                 11,126    11,126
buffers and inverters       7,230     7,178
flops                       4,194     4,194
hold and delay buffers      936       1,391
clock tree and gates        1,152     1,052
tie cells                   852       852
spare cells                 0         480
antenna diodes              13        12
decap                       0         72,700
plain fill                  93,839    26,334
==========================  ========  ========

Named paths
===========

``make timing-paths`` on this run's parasitics, ``func`` mode, in ns:

.. code-block:: text

   path                           check       from                             to                                slack   launch  clk-Q   capture  setup
   clk_core register to register  slow setup  u_dwt.u_row1.issue[2]            u_dwt.u_row1.s1_a[18]             0.520   2.057   0.457   1.851    0.344
   clk_pix register to register   slow setup  u_pixel_if.fval_q                u_pixel_if.wr_bin[2]              30.486  1.238   0.396   1.067    0.363
   clk_mm register to register    slow setup  u_clock_mux.mm_req_2             u_clock_mux.on_mm (falling)       11.607  1.441   0.357   1.847    0.361
   significance update            slow setup  u_bpe.sig_tag2_plane[1]          u_bpe.u_block.family_sig[2]       4.950   2.083   0.506   1.759    0.369
   strip buffer macro read        slow setup  u_sram_sb2 macro                 u_sram_sb2.dout[7]                0.607   2.076   6.813   1.826    0.333
   strip read into encoder        slow setup  u_sram_sb2.dout[24]              u_bpe.u_size.sized_high_count[0]  3.346   2.070   0.980   1.755    0.342
   packer shifter                 slow setup  u_bpe.u_fifo.read_pointer[2]     u_packer.pending[4]               3.302   2.069   0.450   1.811    0.349
   mm_ready hold                  fast hold   mm_ready (input delay 2.000)     u_mm_if.mm_sync                   1.742   2.000   -       0.652    -0.097

The significance update, which the architecture fixes at one cycle, keeps
4.95 ns. The strip's 128-bit read is timed in two parts: the macro into its
capture flops (+0.607 ns, 6.81 ns of it the macro's access), and those flops
into the encoder (+3.35 ns). The largest cell on each path is in
``$(BUILD)/timing/paths.rpt`` with the full reports beside it. On release 1.0
(r09's parasitics) the same rows read +0.420, +30.525, +11.515, +4.793, +0.581,
+2.699, +3.265 and +1.761 ns.

Supply pads and decap
=====================

``make pad-currents`` on this run:

.. code-block:: text

   VDD pads 22.04 mA (west 2.55, east 5.90, south 8.12, north 5.47)
   VSS pads 22.91 mA (west 5.68, east 7.13, south 6.60, north 3.49)
   VDD load 22.00 mA at 1.2 V, the pads carry 100.2% of it
   VSS load 22.00 mA at 1.2 V, the pads carry 104.1% of it
   pad_currents: PASS

On r09 the same script read 11.82 mA from the east VDD pads and 1.37 mA from
the north one. Each pad's figure is in ``doc/power.rst`` (*Supply pads*), with
the drop maps of both runs described under *Where the drop is*.

``make decap-report``:

.. code-block:: text

   sg13g2_decap_4         4594    17.92     82.33
   sg13g2_decap_8        68106    35.48   2416.06
   total                 72700            2498.39
   sb2_hot_spot     470,470,590,590                      21      0.74
   encoder_hot_spot 1330,1030,1450,1150                 532     17.38
   decaps within 20 um of a clock tree cell: 25000, 819.40 pF

Own checks
==========

Every own check that ``make signoff`` runs passed on the same build. The timed
BIST reported each stuck bit as its own macro at both corners, with no timing
check outside the reset, synchronizer and BIST-read-clock classes, and its
self-test failed as it must. Its SDF step read setup 0.40 and hold 0.35 ns at
the slow corner and setup 2.75 and hold 0.12 ns at the fast one.

.. code-block:: text

   PASS utilization 52.13% functional, target 52% within 1 points
        utilization 52.34% with the spares
   PASS slow: 282 clock pins, insertion min 1.252 ns, max 2.104 ns (on_mm), limit 3.5 ns
   PASS fast: 282 clock pins, insertion min 0.563 ns, max 0.922 ns (on_mm), limit 3.5 ns
   PASS clock trees: 1057 cells, worst clkbuf_9_1__f__00564_ (sg13g2_buf_4) at (825.6, 1062.2) um,
        VDD 1.30 mV + VSS 0.72 mV = 0.210% at 1.25x, limit 1.5%
   PASS hottest units: u_clock_reset, u_spi, u_regs
   check_signal_layers: PASS, 449276 wire runs on Metal1 to Metal5; 20 ports on the pads' top metal
   flush_stitch: FLUSH PASS: 8 chains, 827 cycles a pass
   flush_final: FLUSH PASS: 8 chains, 827 cycles a pass
   XPROP PASS: spi_miso, irq, mm_valid, mm_sync and mm_data while valid known in 4000 cycles
   slow pass       BIST_NETLIST PASS cycles=36584 status=0x0010
   fast pass       BIST_NETLIST PASS cycles=36584 status=0x0010
   virus-activity: PASS, build/power/virus.saif
   mutant-proofs: PASS
   pad_currents: PASS
   decap_report: 72700 decaps, 2498.39 pF

Hand-off views
==============

``make handoff`` wrote, on the same build:

.. code-block:: text

   file                                    bytes  sha256
   idc_chip.gds                        118542432  b3b5e275111aeeb17c8cbbc41d20b901db918dbd34f6cdc2e272cef562a78759
   idc_chip.lef                           683822  bda2fe6ab0a41d59c2bd6f174711f785937a16f00f2cd7f75cea61c277ab2a00
   idc_chip.v                            6794512  477bdd0a98bfb941223a98dd726af1f31c86185e7bc039a2616f4445333e5951
   idc_chip_pg.v                         9981349  cdbe70bb19371dd5b9d4ec8d2ca4b579c9c9d88f00ff2d2af69cc94424666db4
   idc_func.sdc                            13651  01b61a28db09b963774036e06b80939a91d32381f5d3fa3cd57bd1dc58befe8a
   idc_shift.sdc                           13972  234b8aca11f920e526f4df60f35db956768a577b4cac2473a73a86c103fdc132
   idc_bist.sdc                            13731  9c9c77de41560fdb47c62541044ea177e163f0bca507555d594e17cb7c63320d
   idc_chip_slow_1p08V_125C.spef        41622416  80f5a51fc021fd1db7ae66781feadfb08cc3afb8b57610cc1950340cd0c6ba90
   idc_chip_typ_1p20V_25C.spef          41622413  6d5c9993026a6e824ebc8f53583d553adc2c5e67eb9c9d704ee6b19f83517829
   idc_chip_fast_1p32V_m40C.spef        41622416  403865c10fd3f1c54972729a17af04d31e493da259b9c1e90259ae3d269dd6f1
   idc_chip_slow_1p08V_125C.lib           102385  d5b159f2ccda94860c8a642d206a6338ffa1758238d7518211607f586dd9fd85
   idc_chip_typ_1p20V_25C.lib              98852  3c313d6fb091274a27a6470e192bc4c2676c5c8e25071f298ace6b36b470cd23
   idc_chip_fast_1p32V_m40C.lib            98852  e1bf39bab996e052a3ff7257a51fe9bcdd785d7fa704d7549117d2a01e96f4df

The netlists hold the 480 spare cells, and the GDS the decap and pad straps.

Release run
===========

``signoff run signoff/idc.toml --release -j 10`` on the same build, from a
checkout of commit 8bc782a, which adds these records and the recorded figures,
in 21 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked here
================

* The decap is placed by the static drop map, and no check measures the
  dynamic supply noise it is for (see ``doc/power.rst``, *Decap*).
* The timed BIST's SDF step reads setup 0.40 ns at the slow corner, 0.11 ns
  under sign-off's 0.508 ns, for the reasons in ``tb/netlist.mk``; at the fast
  corner its hold reads 0.12 ns against sign-off's 0.119 ns.
* CI (``bash .ci/run``) on a clean clone of 8bc782a, with an empty HOME,
  failed one step of ten: the placed-database check, because check_setup lists
  the spare flops, whose clock is tied low, as unclocked. Commit 573eee3 lets
  only the spare flops through, by their pattern, and fails on any other
  unclocked register (seen on a copy with one packer flop's clock cut). CI on a
  clean clone of 573eee3 then passed, 10 of 10, in 6.5 minutes. The check is
  not part of sign-off, and the release's build and figures are unchanged.
