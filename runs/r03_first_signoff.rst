===============================
r03: first whole sign-off run
===============================

The layout flow took the stitched chip through the clock trees, routing, fill
and the GDS with the kit's seal ring and metal fill, and sign-off then ran whole
on it (``signoff run signoff/idc.toml -j 10``, 25.5 minutes). The RTL and the
layout were those of commit 4f030cd, with the bench as committed in d6e4015.

Result
======

26 checks passed, and crossings, routing, drc and record failed:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          22 of 22 items passed
   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1472 crossings with no [[crossing]] entry
   FAIL  routing      5 of 6 items passed
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 1740.000 2338.500 um, ...
   FAIL  drc          3 of 12 items passed
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           ...
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...'
   figures: setup_slack_ns=0.27534 hold_slack_ns=0.02828 power_mw=37.853 synth_cells=19120

========================  ==============================================
Figure                    Value
========================  ==============================================
setup slack, worst mode   +0.275 ns
hold slack, worst mode    +0.028 ns
power in the virus window 37.85 mW (27.5 mW of core cells and macros)
static drop               0.15% on VDD, 0.14% on VSS, against 1.6%
die, core                 5.76 mm2, 3.348 mm2
cell area                 0.463 mm2
wire length               1.83 m
========================  ==============================================

Diagnosis and fixes
===================

Crossings: the first run had no entries for the crossings inside the chip. The
drafts were read one by one and each got its scheme and reason in
``signoff/idc.toml``: the Gray pointers and the clock mux's enable as
synchronizers, the soft resets as resets, the pixel FIFO entries as qualified,
BIST's idle signals and the held mm port during BIST as static, and the clock
mux's request term as other, with the reason that its two inputs change in
turn. ``--only crossings`` then passed 14 of 14.

Routing: the only shapes above Metal5 are the 44 signal ports, which sit on the
pad cells' own TopMetal2 bond pads. The project's signal-layer check finds no
signal wire or via above Metal5 in the routed DEF, so the row stands as a fault
of the check for a padded die.

DRC: the density rules fail because the kit's fill ran without its Activ and
poly step, which did not end on this die, and the metal fill leaves Metal1 to
Metal5 short in 800 um windows over the memories. One TopMetal2 connection from
a west supply pad runs across the core 4.84 um from a grid strap, against
5.0 um. Both are layout work, listed in ``signoff/pending``.

Not yet run at this point: the project's own checks of clk_mm insertion,
clock-buffer IR and utilization, which came next.
