======================================================
r10: spares, decap and pad straps on the working build
======================================================

The 1.1 layout was built in steps on the working build and judged by sign-off
runs of the layout, timing and logic checks (``signoff run --only``). Each step
below names what it changed, what sign-off then read and what followed. The
last build of this record is the one that commit f3dc8d1 gives, and the release
run r11 rebuilt it from a clean checkout.

Spares and decap
================

The spares stage put 30 clusters into the stitched placement, 480 cells, and
the legalizer moved the cells near them. The clock tree built after it differs
from r09's, and the first sign-off run read setup 45 ps lower than r09 on the
SPI output:

.. code-block:: text

   r09   u_core.u_spi.spi_miso$_DFFE_PN0P_/CLK   2.0041   required 6.5189   slack 0.3575
   r10a  u_core.u_spi.spi_miso$_DFFE_PN0P_/CLK   2.0765   required 6.5651   slack 0.3122

The launch flop's clock came 72 ps later, and the mean arrival that the SPI
budget counts from 46 ps later. The flop sits at its pad, at the end of a leaf,
so the clock tree stage now connects it to the input of its leaf buffer. Setup
rose to +0.504 ns, and the worst setup path is now inside the transform.

Decap was first placed at 1.5 nF, which the drop map of VDD sent to the north
half of the band, and then at 2.5 nF, which also reaches the rows beside SB2
and SB3. The eco stage still found room for its hold buffers, and the router
ended with no violation.

Pad straps
==========

Straps as wide as the pins (65 and 70 um) broke the kit's slit rule:

.. code-block:: text

   fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
   fail rule/Slt.c.TM2: 9 of 'Max. TopMetal2 width without requiring a slit = 30.00'

They are now pieces of at most 29 um, 5 um apart. A piece that ended 0.06 um
from a VSS core strap then gave the router a Metal Spacing marker on TopMetal1
(a notch within one net), so pieces keep 5 um from every core strap on their
layer. The TopVia2 arrays first overlapped pdngen's own vias on the ring (140
Cut Spacing and 70 Cut Short markers from the router) and now keep clear of
them. DRC then passed with density, 3 of 3 items.

Hold
====

With 2.5 nF of decap sign-off read hold +0.062 ns at the fast corner, and with
the earlier SPI clock +0.049 ns, from ``u_strip_asm.sb_wr_data[3]`` into SB3's
``A_DIN[3]``, where the eco stage had read 0.086 and 0.088 ns. The eco stage
timed the extracted wires at nominal capacitance, and sign-off takes 0.88 of it
at the fast corner. With the corners' capacitance in the eco stage and its
0.08 ns margin, sign-off read +0.097 ns. At a margin of 0.1 ns the whole
sign-off of the working build (commit ce7ccc5) passed, 30 checks, with setup
+0.508 and hold +0.099 ns, under release 1.0's +0.109 ns. Sign-off still reads
hold at the memories' pins a few ps below the stage's own figure, so the margin
went to 0.12 ns (+0.105 ns) and then 0.13 ns (+0.119 ns, 536 hold buffers
against 270 at 0.1 ns).

===============================  ========  =========  =========  ==========
Step                             Setup     Hold fast  Hold ECO   DRC
===============================  ========  =========  =========  ==========
r09, release 1.0                 +0.358    +0.109     0.124      0
spares, decap 1.5 nF, straps     +0.312    +0.104     0.101      12 slit
decap 2.5 nF, pieces             +0.311    +0.062     0.086      0
SPI clock one level up           +0.504    +0.049     0.088      not run
corner capacitance in the ECO    +0.504    +0.097     0.080      not run
ECO margin 0.1 ns                +0.508    +0.099     0.101      0
ECO margin 0.12 ns               +0.508    +0.105     0.109      not run
ECO margin 0.13 ns               +0.508    +0.119     0.127      see r11
===============================  ========  =========  =========  ==========

Setup and hold are sign-off's worst over every mode at the slow and fast
corners, in ns. "Hold ECO" is the eco stage's own figure after its repair.

Not checked here
================

The intermediate builds were judged by partial runs only. The whole sign-off,
the function checks and every own check ran on the last build and again in r11.
