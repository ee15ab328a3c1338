====================
r06: the project's fill
====================

The kit's fill script had left the Activ, GatPoly and Metal2 global densities
and 2 to 8 windows of 800 um on each of Metal1 to Metal5 under their minimum
(r05), because its Activ step did not finish on this die. ``flow/fill.py`` (commit
2ea23e4) puts Activ with GatPoly squares clear of every cell outline, and
Metal1 to Metal5 squares on a 5 um grid cut back at the wires. Sign-off's
``--only drc,lvs`` on that GDS:

.. code-block:: text

   PASS  lvs          26 of 26 items passed
   FAIL  drc          3 of 19 items passed (gds/wires, gds/cells, deck)
           fail rule/M2Fil.a1: 710 of 'Min. Metal2:filler width = 1.00'
           fail rule/M2Fil.b: 621 of 'Min. Metal2:filler space = 0.42'
           fail rule/M3Fil.a1: 70 of 'Min. Metal3:filler width = 1.00'
           fail rule/M3Fil.b: 24 of 'Min. Metal3:filler space = 0.42'
           fail rule/M4Fil.a1: 12 of 'Min. Metal4:filler width = 1.00'
           fail rule/M4Fil.b: 5 of 'Min. Metal4:filler space = 0.42'
           fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42'
           fail rule/TM2.bR: 1 of 'Min. space of TopMetal2 lines if, at least one
                line is wider than 2.5 um and the parallel run is more than 50.0 um
                is 5.0 um' at (395.12, 1338.25), listed as pending
           fail pending/rule/AFil.g, GFil.g, M2.j, M1Fil.h, M2Fil.h, M3Fil.h,
                M4Fil.h, M5Fil.h: nothing fails under the pending row, remove it

Of the 16 failing items, seven are new fill-shape markers, one is the TopMetal2
spacing at a pad connection of the core ring that was already pending, and
eight are pending rows of r05 (density and Metal2 spacing) under which nothing
failed any more. Every density rule and the Metal2 spacing of r05 were clean, so those rows
left ``signoff/pending``. The new markers come from squares cut back at the
wires, which leave slivers and notches. A version that keeps only whole squares
was written and filled the die in 23 minutes, single-threaded, but its DRC was
not run, so it was not committed. The fill's extra coupling is not seen by
sign-off's extraction, which reads the DEF.
