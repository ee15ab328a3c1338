==================
Integration notes
==================

Didsburo-IDC is delivered as a complete padded die, so integration is at the
board and package level. These notes give what the board, the package and the
test floor need beyond the port table of the *Didsburo-IDC interface* document.

Supplies
========

============  =======  ===========================================================
Net           Pads     Notes
============  =======  ===========================================================
VDD           6        core supply, 1.2 V nominal, 1.08 V at the slow corner
VSS           6        core ground
IOVDD         4        pad ring supply, 3.3 V
IOVSS         4        pad ring ground
============  =======  ===========================================================

Each side has at least one core VDD and one core VSS pad. The core ring joins
all twelve, so the core grid is fed from every side. Static drop is signed off
at 1.25 times the power-virus power, so the package may not add more than the
margin left by the figures in the README.

Clocks
======

The three clocks are asynchronous and may start in any order. ``clk_pix`` is
forwarded by the detector with its data and is timed with 15 ns of input delay.
``clk_mm`` is system-synchronous with the mass memory. The board and the mass
memory controller must give 16.25 ns of output and input delay against
``clk_mm`` at the chip's pad, with a minimum input delay of 2.0 ns and at most
5 pF on each ``mm_*`` output. The chip's own clk_mm insertion is kept within
3.5 ns of its pad.

Reset
=====

Hold ``rst_n`` low for at least 200 ns with all three clocks running. The chip
comes out of reset with capture disarmed until the next rising ``pix_fval``, so
the detector may be mid-frame at release.

Test access
===========

=================  =============================================================
Pin                Use in test
=================  =============================================================
``test_mode``      1 for scan. Bypasses the reset synchronizers and the BIST
                   clock mux. Tie to 0 on the flight board.
``scan_en``        1 shifts the chains. Tie to 0 on the flight board.
``pix_data[7:0]``  scan inputs of chains 0 to 7
``mm_data[7:0]``   scan outputs of chains 0 to 7 while ``test_mode`` is 1
=================  =============================================================

Chains 0 to 5 are clocked by clk_core, chain 6 by clk_pix and chain 7 by clk_mm.
Shift runs all three clocks at 20 MHz. Memory BIST needs only SPI and the core
clock: set ``CTRL.PIPE_RST`` and ``CTRL.OUT_RST``, write 1 to ``BIST``, and poll
``STATUS`` for ``BIST_DONE``.
