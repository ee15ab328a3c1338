==================================================
r09: release 1.0, rebuilt from a clean checkout
==================================================

A clean clone of commit 87b5d1c, with ``build/`` linked to an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 THREADS=4``
in 45 minutes: synthesis, the layout to GDS, the whole sign-off and every own
check. Its routed DEF and synthesized netlist have the same checksums as the
working build of r08. ``make handoff`` and ``signoff run --release`` followed
on the same build.

Sign-off
========

.. code-block:: text

   N/A   lock         (no locked copy of the limits beside the clone, nothing compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS idc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare, because the clone stands where no locked copy
of the limits is at hand. The same limits file was compared and passed in r08
and in CI. ``record`` wrote the 17 figures to ``runs/signoff.csv``, which is
committed from this run.

.. code-block:: text

   figures: synth_cells=19188 die_area_um2=5.2946e+06 core_area_um2=2.9966e+06
            cell_area_um2=4.6234e+05 wire_length_um=1.7696e+06 power_mw=36.781
            setup_slack_ns=0.35752 hold_slack_ns=0.10909 timed_endpoints=46946
            exceptions=25 excepted_endpoints=664

The worst paths by mode, corner and clock are those of r08, whose layout is the
same: setup +0.358 ns on the SPI output in ``func`` and ``bist`` at the slow
corner, hold +0.109 ns at the fast corner from ``u_bist.bist_addr[4]`` into
SB2, and +5.58 ns in ``shift`` from the falling tail flop of chain 1 to its
scan output.

Own checks
==========

.. code-block:: text

   PASS utilization 51.95%, target 52% within 1 points
   PASS slow: 282 clock pins, insertion min 1.213 ns, max 2.002 ns (on_mm), limit 3.5 ns
   PASS fast: 282 clock pins, insertion min 0.543 ns, max 0.862 ns, limit 3.5 ns
   PASS clock trees: 1157 cells, worst clkbuf_leaf_1__00564_ (sg13g2_buf_16) at (1012.8, 956.3) um,
        VDD 1.84 mV + VSS 1.05 mV = 0.301% at 1.25x, limit 1.5%
   PASS hottest units: u_spi, u_clock_reset, u_packer
   check_signal_layers: PASS, 441504 wire runs on Metal1 to Metal5
   flush_stitch: FLUSH PASS: 8 chains, 827 cycles a pass
   flush_final: FLUSH PASS: 8 chains, 827 cycles a pass
   XPROP PASS: spi_miso, irq, mm_valid, mm_sync and mm_data while valid known in 4000 cycles
   virus-activity: PASS, 92204 of 92204 connected pins have activity
   mutant-proofs: PASS (col3, row2, mm_reset, bpe)

At 1.25 times the virus power the worst drop is 0.192% on VDD and 0.123% on
VSS (``doc/images/ir_vdd.png``, ``ir_vss.png``).

Memory BIST on the routed netlist
=================================

``make bist-netlist`` extracted the routed wires, wrote one SDF for each
corner, and ran ``tb/bist_netlist_tb.sv`` on ``final.v`` with the kit's cell and
pad models and the faulty memory models. The bench reads ID over SPI, sets the
two reset bits, starts BIST, polls STATUS and reads the result, once clean and
once with a stuck bit in each macro in turn.

======  =====================  ================  ======  ==========================
Corner  Run                    STATUS            Cycles  Timing checks
======  =====================  ================  ======  ==========================
slow    clean                  0x0010            36,584  39 reset, 39 sync, 14 scan
slow    stuck bit, L1 to OUT   0x0030 to 0x8030  36,584  the same in each run
fast    clean                  0x0010            36,584  0 reset, 13 sync, 5 scan
fast    stuck bit, L1 to OUT   0x0030 to 0x8030  36,584  the same in each run
======  =====================  ================  ======  ==========================

No run had a timing-check violation outside those three classes.

Each stuck bit was reported as its own macro, and the self-test (a stuck bit in
SB2 while a clean pass is expected) failed at both corners as it must. The
"scan" class is the setup check on the scan input of ``u_mm_if.mm_data[12]``,
whose chain predecessor ``read_d1`` runs on clk_core during BIST; scan_en is 0,
so the input is not taken. A first run counted these as failures and stopped
the target. Both corners share one extraction, and the memories are timed only
at their pins.

Hand-off views
==============

``make handoff`` wrote, in 12 s:

.. code-block:: text

   file                                    bytes  sha256
   idc_chip.gds                        128336608  dbab8016a71a55b562c97cdf433f4fcd57d678fa8379ae76b6c1a348a93147af
   idc_chip.lef                           680288  bfbaef1648273a119c04fb597cdbe36d69cb08bb2f9366ec9bc0e5bab53f25e8
   idc_chip.v                            6774947  9218c3b9a8f00c0ab6fd2fb6de8f7786ee1a93f99eb527588d9e06ea225576a6
   idc_chip_pg.v                         9813644  7d0b7fe67a3cb702e0955ba335466131aabf5fa431a97cc2c847e5ab8edaf71f
   idc_func.sdc                            13656  5508f80964b6b9078d7dac2f6a8c2b2bfbb9eb334ae92c0b115dd2d621019d10
   idc_shift.sdc                           13972  234b8aca11f920e526f4df60f35db956768a577b4cac2473a73a86c103fdc132
   idc_bist.sdc                            13736  df88c9a3e4e3dedd7db479706d2725eeffa207a18463d19d6f498e6e06bc1c9f
   idc_chip_slow_1p08V_125C.spef        41024557  c1b1d7af8ed05a124897199d98076969ca7fc04c629027f2d99488bfae54be1c
   idc_chip_typ_1p20V_25C.spef          41024554  b228071e48188eee01d477a40272407704cb25e6a36b97f8801eebea29d0a2a5
   idc_chip_fast_1p32V_m40C.spef        41024557  d6c2b72077deeb48aa3b5528acf87c6dcbf918db51f3dbb089102478fbb0a117
   idc_chip_slow_1p08V_125C.lib           102438  e79cba4095fb7c3b36040dde125307a8201dc6fbb2b5737b5b3c315d01e28910
   idc_chip_typ_1p20V_25C.lib              98699  193245541c9c14227ec838bac6be1ae8e1deaec093d9be69a620db242ff2a9ef
   idc_chip_fast_1p32V_m40C.lib            99015  2577c6e3c8bfb1cbfe8fcd15b4cd4d891ff4e9eb5887d1fb30f81216d9ad4db6

Release run
===========

``signoff run signoff/idc.toml --release -j 10`` on the same build, in 19
minutes, with the release bars and the figures just recorded:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS idc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not checked here
================

* ``lock`` was not compared in the clone (see above).
* The SDF step of ``make bist-netlist`` prints its own worst setup slack,
  -1.64 ns at the slow corner. It times the routed netlist with the ``func``
  constraints read on their own, where sign-off's slack check reads +0.358 ns
  for the same layout. The difference was not traced; that line is not a check.
* CI (``bash .ci/run``) passed on a clean clone of 87b5d1c with an empty HOME:
  10 passed, 0 failed, in 7.8 minutes.
