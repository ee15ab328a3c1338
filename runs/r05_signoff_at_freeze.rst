==================================
r05: whole sign-off at RTL freeze
==================================

Sign-off ran whole on the chip of the fixed outline (r04, commit 07d7343),
``signoff run signoff/idc.toml -j 10 --record``, in 24 minutes, and the
project's own checks ran on the same build (``make own-checks``).

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 1663.000 2239.500 um, ...
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   OPEN  drc          3 of 12 items passed
   figures: setup_slack_ns=0.37187 hold_slack_ns=0.046719 power_mw=37.441 synth_cells=19120
            die_area_um2=5.2946e+06 core_area_um2=2.9966e+06 cell_area_um2=4.6221e+05

27 checks passed. routing and drc are open, each item on its row of
``signoff/pending``, and record failed only because its row had been left on
the list while this run wrote ``runs/signoff.csv``; the row is gone.

==============================  ============================  =====================
Figure                          Value                         Limit
==============================  ============================  =====================
setup slack, every mode/corner  +0.372 ns                     0
hold slack, every mode/corner   +0.047 ns                     0
static drop, virus power        VDD 0.17%, VSS 0.12%          1.6%
same at 1.25x (own check)       VDD 0.210%, VSS 0.150%        2%
clock buffers at 1.25x          0.347% (clkbuf_leaf_214)      1.5%
clk_mm insertion, slow          1.464 to 2.332 ns             3.5 ns
clk_mm insertion, fast          0.636 to 1.002 ns             3.5 ns
utilization                     51.94%                        52%
power in the virus window       37.44 mW (27.09 mW core)      reported
lines, branches covered         99.85%, 99.68%                90%
mutants caught                  27 of 30, 20 of 20            26, 14
==============================  ============================  =====================

The scan flush passed on the stitched and the routed netlists (8 chains, 827
cycles a pass), and the four-state run found every control output known after
reset.

The power-virus map puts the densest cells in the small SPI, register and BIST
blocks and in the encoder band, but the drop stays an order under its limit
everywhere, so no strap was added over the band beyond the planned Metal5 ones.

Open after this run: the density rules of the fill (Activ, GatPoly, Metal1 to
Metal5) and one TopMetal2 spacing at the core ring's pad connection, and the
routing check's count of the pads' own top metal.
