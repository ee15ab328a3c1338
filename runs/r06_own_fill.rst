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
   FAIL  drc          3 of 19 items passed
           fail rule/M2Fil.a1: 710 of 'Min. Metal2:filler width = 1.00'
           fail rule/M2Fil.b: 621 of 'Min. Metal2:filler space = 0.42'
           fail rule/M3Fil.a1: 70 ...   M3Fil.b: 24 ...   M4Fil.a1: 12 ...
           M4Fil.b: 5 ...   M5Fil.b: 3 ...

Every density rule and the TopMetal2 spacing of r05 were clean, so those rows
left ``signoff/pending``. The new markers come from squares cut back at the
wires, which leave slivers and notches. A version that keeps only whole squares
was written and filled the die in 23 minutes, single-threaded, but its DRC was
not run, so it was not committed. The fill's extra coupling is not seen by
sign-off's extraction, which reads the DEF.
