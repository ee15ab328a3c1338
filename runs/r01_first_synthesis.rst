=====================================
r01: first synthesis and the lane count
=====================================

The first synthesis of the whole chip (commit 687adda, ``make synth``) gave
19,234 cells, 18,169 of them logic cells as sign-off counts them (buffers and
ties aside), and 4,194 registers. The standard-cell area is 0.342 mm2 beside
1.094 mm2 of macros.

=====================  ========  ==========  ====================
Unit group             Cells     Registers   Note
=====================  ========  ==========  ====================
transform              9,447     2,029       ten row contexts
encoder, packer,       3,559     779
framer
the rest               about     about
                       6,200     1,400
=====================  ========  ==========  ====================

The plan sizes the chip at 31,000 cells and lets the lane count move between 6
and 8 to come near it. Fewer lanes only take cells away, so 8 is already the
nearest setting. The encoder is also built for 8 lanes alone: at 6 or 7 a word
of eight coefficients would take two cycles, which doubles a segment to 16,384
read cycles at ``D = 15`` and splits the four-coefficient groups. No other
setting was synthesized. The chip stays at ``LANES = 8`` with 19,234 cells,
about 38% under the plan's estimate. We do not pad the design to reach the
estimate.

The synthesis tool's own estimate missed the clk_mm clock by 0.33 ns on
``rst_n`` into the BIST clock mux's reset, a path that the timer, with the
constraints' 8.6 ns bound, gives 7.7 ns of slack. We read that as a quirk of the
estimate. It also showed that the reset bypass of ``idc_reset_sync`` was built
from gates that left ``rst_n`` live in functional mode, so the bypass is now a
kit mux cell (commit 4601ed8).
