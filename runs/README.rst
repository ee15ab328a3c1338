====
Runs
====

Every run of the flow that decided something, with the commit it ran on. Slack
is at the slow corner in ``func`` with 5% OCV and 3% uncertainty; before the
clock tree the clocks are ideal, so hold is not yet meaningful. Area is the
standard-cell area without the macros and pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 687adda
     - synthesis
     - -0.33 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,234
     - 0.342
   * - `r02 <r02_first_placement.rst>`_
     - 4601ed8
     - detailed placement
     - +0.24
     - 0.00
     - -0.60 (ideal clocks)
     - 0 edges over 100%
     - not run
     - 19,149
     - 0.436
   * - `r03 <r03_first_signoff.rst>`_
     - 4f030cd
     - whole sign-off
     - +0.275
     - 0.00
     - +0.028
     - none
     - 39 density, 1 TM2.bR
     - 25,138
     - 0.463
   * - `r04 <r04_outline.rst>`_
     - 07d7343
     - filled GDS
     - +0.33 (flow)
     - 0.00
     - +0.18 (flow)
     - none
     - not run
     - 25,138
     - 0.462
   * - `r05 <r05_signoff_at_freeze.rst>`_
     - 07d7343
     - whole sign-off
     - +0.372
     - 0.00
     - +0.047
     - none
     - 29 density, 1 TM2.bR
     - 25,138
     - 0.462
   * - `r06 <r06_own_fill.rst>`_
     - 2ea23e4
     - drc and lvs on the filled GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,445 fill width and space, 1 TM2.bR
     - 25,138
     - 0.462
   * - `r07 <r07_ports_eco_gating.rst>`_
     - ada72fb
     - partial sign-off after the ports and ECO changes
     - +0.346
     - 0.00
     - +0.116
     - 4 Metal2 edges at global route, 0 after detailed route
     - not run
     - 25,629
     - 0.463
   * - `r08 <r08_closure_signoff.rst>`_
     - 87b5d1c
     - whole sign-off of the working build
     - +0.358
     - 0.00
     - +0.109
     - 4 Metal2 edges at global route, 0 after detailed route
     - 0
     - 25,503
     - 0.462
   * - `r09 <r09_release.rst>`_
     - 87b5d1c
     - release: whole sign-off from a clean checkout
     - +0.358
     - 0.00
     - +0.109
     - 4 Metal2 edges at global route, 0 after detailed route
     - 0
     - 25,503
     - 0.462
   * - `r10 <r10_spares_decap_straps.rst>`_
     - ce7ccc5, f3dc8d1
     - spares, decap and pad straps; whole sign-off of the working build
     - +0.508
     - 0.00
     - +0.099 to +0.119
     - 0 after detailed route
     - 12 slit markers, then 0
     - 25,805 and 480 spares
     - 0.474
   * - `r11 <r11_release_1_1.rst>`_
     - f3dc8d1
     - release 1.1: whole sign-off from a clean checkout
     - +0.508
     - 0.00
     - +0.119
     - 0 after detailed route
     - 0
     - 25,805 and 480 spares
     - 0.474
   * - `r12 <r12_release_1_2.rst>`_
     - 0271cf7
     - whole sign-off of 1.2, metal-only ECO
     - +0.508
     - 0.00
     - +0.119
     - none
     - 0
     - 26,285 (14 spares used)
     - 0.474
   * - `r13 <r13_release_2_0.rst>`_
     - 113ead8
     - release 2.0: whole sign-off of a new layout from a clean checkout
     - +0.452
     - 0.00
     - +0.121
     - 0 after detailed route
     - 0
     - 25,021 and 480 spares
     - 0.462
   * - `r14 <r14_release_2_1.rst>`_
     - 3820154
     - release 2.1: whole sign-off of a new layout with clock gating, from a clean checkout
     - +0.519
     - 0.00
     - +0.122
     - 0 after detailed route
     - 0
     - 22,649 and 480 spares
     - 0.445
   * - `r15 <r15_release_2_2.rst>`_
     - 9e92061
     - release 2.2: whole sign-off of a new layout for the fast grade at 125 MHz beside 116 MHz, from a clean checkout
     - +0.454 (func125), +0.776 (func)
     - 0.00
     - +0.125
     - 0 after detailed route
     - 0
     - 22,592 and 480 spares
     - 0.447
   * - `r15 <r15_release_2_2.rst>`_ (dry run)
     - 4f6f287
     - whole make signoff on a working build before the release: SIGNOFF FAIL on record alone (figures against 2.1's); own checks failed decap-tiles (four tiles with free sites) and timing-paths-modes (SPI output row), both mended, and bench-runs-125 and bench-netlist-125 (tb/pending)
     - +0.454 (func125)
     - 0.00
     - +0.121
     - 0 after detailed route
     - 0
     - not read
     - 0.447
   * - `r16 <r16_release_2_3.rst>`_
     - 01ad0e3
     - release 2.3: whole sign-off of a new layout with the mm port's stop at clk_mm edges and scan_en gated by test_mode, from a clean checkout
     - +0.499 (func125), +0.821 (func)
     - 0.00
     - +0.118
     - 0 after detailed route
     - 0
     - 23,210 placed, 480 of them spares
     - 0.448
   * - `r17 <r17_release_2_4.rst>`_
     - a0b24ab
     - release 2.4: whole sign-off of a new layout with strips kept after an output or pipeline reset cleared while clk_mm is stopped, from a clean checkout
     - +0.418 (func125), +0.740 (func)
     - 0.00
     - +0.124
     - 0 after detailed route
     - 0
     - 23,322 placed, 480 of them spares
     - 0.449
   * - `r18 <r18_release_2_5.rst>`_
     - 7592a98
     - release 2.5: whole sign-off of 2.4's design with the top TopMetal2 strap 5.24 um from the core ring (TM2.bR), from a clean checkout
     - +0.418 (func125), +0.740 (func)
     - 0.00
     - +0.124
     - 0 after detailed route
     - 0
     - 23,323 placed, 480 of them spares
     - 0.449
