===========================
Didsburo-IDC specification
===========================

Didsburo-IDC compresses the 512 x 512 frames of a staring detector on a
satellite payload. Pixels arrive on the west side with their own clock, pass
through a three-level integer 9/7 wavelet transform, are gathered into strips of
eight rows and are coded bit plane by bit plane. The coded segments leave on the
east and south sides to the payload's mass memory at 40 MHz. The chip is built in
IHP SG13G2 with 64 pads, about 31,000 standard cells and nine SRAM macros. It is
signed off flat as one level, ``idc``. The top module ``idc_chip`` holds the pad
ring and the core ``idc_core``. A hierarchy would buy nothing at this size and
would split the IR budget between the levels, since their drops add, so the
sign-off timing is already flat timing.

This document is the specification. The ports and registers, with what is seen
at them, are in the *Didsburo-IDC interface* document. The reference model in
``model/`` implements every numbered rule below bit for bit.

Data flow
=========

.. code-block:: text

   pix_* --> idc_pixel_if --> idc_dwt --> idc_strip_asm --> idc_strip_store
             (clk_pix|core)   (L1,L2,L3)                    (SB0..SB3)
                                                                 |
   mm_* <-- idc_mm_if <-- idc_out_fifo <-- idc_framer <-- idc_packer <-- idc_bpe
            (clk_mm)      (2P macro)                                    (SIG)

   spi_* <--> idc_spi <--> idc_regs      idc_bist      idc_clock_reset

============================  ===============  ==================================================  ==================
Unit                          Clock            Job                                                 Memories
============================  ===============  ==================================================  ==================
``idc_pixel_if``              clk_pix, core    capture, framing check, 8-entry Gray FIFO           flops
``idc_dwt``                   clk_core         column then row lifting, three levels                L1, L2, L3
``idc_strip_asm``             clk_core         sign-magnitude, block address, depth                writes SB
``idc_strip_store``           clk_core         two strip buffers, capture flops at every macro     SB0 to SB3
``idc_bpe``                   clk_core         sizing pass and one coding pass a plane              SIG
``idc_packer``                clk_core         joins variable-length codes into 32-bit words       flops
``idc_framer``                clk_core         header, byte count, truncation                      flops
``idc_out_fifo``              core, clk_mm     Gray-pointer FIFO on the two-port macro             OUT
``idc_mm_if``                 clk_mm           16-bit valid/ready port with sync marker            flops
``idc_spi``, ``idc_regs``     clk_core         SPI mode 0 slave, oversampled, and registers        flops
``idc_bist``                  clk_core         March C- of each macro through its BIST port        none
``idc_clock_reset``           all              reset synchronizers, soft resets, BIST clock mux    none
============================  ===============  ==================================================  ==================

The memories are the kit's single-port macros with a BIST port, except the
output FIFO, which is the two-port one.

======  ====================================  ==========================================
Name    Macro                                 Use
======  ====================================  ==========================================
L1      ``RM_IHPSG13_1P_512x64_c2_bm_bist``   level-1 column state, one word a column
L2      ``RM_IHPSG13_1P_256x64_c2_bm_bist``   level-2 column state
L3      ``RM_IHPSG13_1P_256x32_c2_bm_bist``   level-3 column state
SB0-3   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   strip A in SB0 and SB2, strip B in SB1 and SB3
SIG     ``RM_IHPSG13_1P_64x64_c2_bm_bist``    group lengths of each block of the strip in coding
OUT     ``RM_IHPSG13_2P_512x32_c2_bm_bist``   output FIFO, written at clk_core, read at clk_mm
======  ====================================  ==========================================

Frames, lines and strips
========================

A line is always 512 pixels of 12 bits. A frame has LINES lines, 8 to 512 in
steps of eight (register ``LINES``, 512 after reset), so it is cut into
``LINES/8`` strips of eight rows each. Strip ``s`` holds frame rows ``8s`` to
``8s+7``. A pixel is captured at each rising ``clk_pix`` edge at which
``pix_fval`` and ``pix_lval`` are both 1. A line ends when ``pix_lval`` falls.
A frame starts at a rising edge of ``pix_fval`` and ends when it falls. Lines must
be separated by at least one ``clk_pix`` cycle with ``pix_lval`` low, and frames
by at least four cycles with ``pix_fval`` low.

``LINES`` is read when a frame starts, so a write during a frame takes effect at
the next one. A framing error is any of the following:

1. a line of more or fewer than 512 pixels;
2. ``pix_fval`` falling before the frame's last line has ended;
3. a line starting after the frame's last line, while ``pix_fval`` is still high.

In cases 1 and 2 the strip in progress is dropped: it is never coded, and the
segment index is not used. In case 3 every strip of the frame was complete and is
sent, and only the extra lines are ignored. In every case ``STATUS.FRAME_ERR`` is
set and capture stops until the next rising edge of ``pix_fval``, which starts a
new frame with the next frame index.

Transform
=========

We transform each strip on its own. Strip confinement keeps a strip's
coefficients independent of its neighbours, so every segment decodes alone, and
the strip store holds exactly one strip per buffer. A full-frame column
transform would make the level-1 coefficients wait about 24 rows for their
level-3 parents, some 12,000 coefficients in flight against the 8,192 that the
strip store holds.

One-dimensional lifting
-----------------------

Let ``x[0..N-1]`` be a sequence of even length ``N >= 2``. Out-of-range samples
are taken by whole-sample symmetric extension with period ``2N-2``: for an index
``i``, let ``m = i mod (2N-2)`` (taken non-negative); the sample is ``x[m]`` when
``m < N`` and ``x[2N-2-m]`` otherwise. For ``N = 8`` this gives
``x[-2] = x[2]``, ``x[8] = x[6]`` and ``x[10] = x[4]``.

The high-pass and low-pass outputs, ``j = 0 .. N/2-1``, are:

.. code-block:: text

   H[j] = x[2j+1] - floor((9*(x[2j] + x[2j+2]) - (x[2j-2] + x[2j+4]) + 8) / 16)
   L[j] = x[2j]   - floor((-(H[j-1] + H[j]) + 2) / 4),      with H[-1] = H[0]

``floor`` rounds toward minus infinity (an arithmetic right shift). All
arithmetic is exact: the hardware is sized so that no intermediate value wraps
for any input, and the widths are derived in `Transform widths`_.

Two dimensions and three levels
-------------------------------

Each level takes an ``R x W`` array. The columns are transformed first: each
column gives ``R/2`` low rows and ``R/2`` high rows. Then every one of those rows
is transformed along its length. The four subbands of a level, each
``R/2 x W/2``, are:

=========  ===========  ===========  ==================================
Subband    Column pass  Row pass     Use
=========  ===========  ===========  ==================================
LL         low          low          input of the next level
HL         low          high         family 0 (horizontal detail)
LH         high         low          family 1 (vertical detail)
HH         high         high         family 2 (diagonal detail)
=========  ===========  ===========  ==================================

Level 1 takes the strip's raw pixels, 8 x 512, unsigned (0 to 4095, no offset).
Level 2 takes LL1 (4 x 256) and level 3 takes LL2 (2 x 128). LL3 is 1 x 64. Each
of the 4,096 output coefficients is then converted to sign and magnitude with
15 magnitude bits. No input can exceed that. The largest gain of any
coefficient over the pixels is 6.73 (an HH2 coefficient, the sum of the
magnitudes of its weights), so a magnitude never exceeds about 13,800 for pixels
from 0 to 4095, and the worst-case pattern found by search gives ``D = 14``.
The chip therefore has no saturation logic.

Transform widths
----------------

The bounds below follow from the lifting equations with every input at its
worst sign, for pixels from 0 to 4095. The high-pass step can gain 2.25 times
its input range and the low-pass step 2.125 times.

=======================  =======================  ========================
Value                    Bound                    Two's complement width
=======================  =======================  ========================
level-1 inputs           0 to 4095                13 bits
level-1 outputs          below 2^15               16 bits
level-2 outputs          below 2^17               18 bits
level-3 outputs          below 2^20               21 bits
=======================  =======================  ========================

The sums inside a lifting step are wider than its output (``9*(a+b)`` needs
four more bits than ``a``), and the transform unit sizes each from these
bounds.

Blocks
======

A strip is coded as 64 blocks of 64 coefficients. Block ``b`` (0 to 63) is the
spatial tree under LL3 column ``b``:

* the DC coefficient ``LL3[0][b]``;
* three parents ``P0 = HL3[0][b]``, ``P1 = LH3[0][b]``, ``P2 = HH3[0][b]``;
* three children groups ``C0``, ``C1``, ``C2`` of level 2, from HL2, LH2 and
  HH2, each the 2 x 2 square at rows 0 to 1 and columns ``2b`` to ``2b+1``;
* twelve grandchildren groups of level 1. Family ``f`` (HL1, LH1 or HH1) has a
  4 x 4 square at rows 0 to 3 and columns ``4b`` to ``4b+3``, cut into four
  2 x 2 groups ``G(4f+q)``: ``q = 0`` is rows 0 to 1, columns 0 to 1 of the
  square, ``q = 1`` rows 0 to 1, columns 2 to 3, ``q = 2`` rows 2 to 3,
  columns 0 to 1, and ``q = 3`` rows 2 to 3, columns 2 to 3.

Inside every 2 x 2 group the order is row 0 column 0, row 0 column 1, row 1
column 0, row 1 column 1. A block is kept as eight words of eight coefficients.
The lane is the coefficient's place in its word.

======  ========================================  =========================
Word    Lanes 0 to 3                              Lanes 4 to 7
======  ========================================  =========================
0       DC, P0, P1, P2 (group Q)                  C0
1       C1                                        C2
2       G0                                        G1
3       G2                                        G3
4       G4                                        G5
5       G6                                        G7
6       G8                                        G9
7       G10                                       G11
======  ========================================  =========================

So a block has 16 groups of four: Q, C0 to C2 and G0 to G11. Family ``f``
(``f`` = 0, 1, 2) is the five groups ``Cf``, ``G(4f)`` to ``G(4f+3)``. Group Q
belongs to no family.

The strip store keeps lanes 0 to 3 of a word in the north macro and lanes 4 to 7
in the south macro, at address ``8*b + word``. Lane ``k`` is bits ``16k+15 ..
16k`` of the north macro word for ``k`` below 4, and bits ``16(k-4)+15 ..
16(k-4)`` of the south one otherwise, so the 128-bit read is ``{south, north}``.
A coefficient is stored as ``{sign, magnitude[14:0]}``.

Bit-plane code
==============

Definitions
-----------

* ``bitlen(m)`` is the number of bits of the magnitude ``m``: 0 for 0, 1 for 1,
  2 for 2 and 3, and so on up to 15.
* The segment bit depth ``D`` is the bitlen of the largest magnitude in the
  strip (0 to 15). The assembler finds it while it writes the strip.
* A group's length ``Lg`` is the largest bitlen of its four coefficients. A
  family's length ``Lf`` is the largest ``Lg`` of its five groups.
* At bit plane ``p`` a group is significant when ``Lg > p``, and a family when
  ``Lf > p``. A coefficient becomes significant at plane ``bitlen(m) - 1``.

The code is fixed, not adaptive. It has no block or segment flag, and a segment
with ``D = 0`` has no coded bits.

Order of a coding pass
----------------------

There are ``D`` passes, for planes ``p = D-1`` down to 0. Each pass visits the
blocks in order 0 to 63, and each block emits, in this order:

1. Group Q.
2. For family 0: its family flag, then group C0 if the family is significant.
3. The same for family 1 with C1.
4. The same for family 2 with C2.
5. Groups G0 to G11 in order, each only if its family is significant.

A family flag is emitted only while the family is not yet significant at the
plane above, that is when ``Lf <= p+1``. Its value is 1 when ``Lf > p``, so the
last flag that a family sends is its 1.

A group is emitted as follows. If the group was not significant at the plane
above (``Lg <= p+1``, always true for group Q at plane ``D-1``), a group flag
with the value ``Lg > p`` comes first, and the group stops there if that flag is
0. Then, for each of its four coefficients in order, the bit ``p`` of the
magnitude follows, and, if that bit is the coefficient's first 1
(``bitlen(m) = p+1``), the sign follows it (1 for negative).

A group inside a family starts to send its flag at the plane where its family
becomes significant, and group Q at plane ``D-1``.

Example: a block whose coefficients are all zero but ``P1 = -5`` (bitlen 3), in
a segment with ``D = 4``. Plane 3 emits ``0`` (Q flag) and ``0 0 0`` (the three
family flags). Plane 2 emits ``1`` (Q flag), then ``0 0 1 1 0`` (the bits of
DC, P0 and P1, the sign of P1, the bit of P2), then ``0 0 0``. Plane 1 emits
``0 0 0 0`` and plane 0 emits ``0 0 1 0`` for the Q bits, each followed by
``0 0 0`` for the families. That is 27 bits, as the closed form below gives.

Segment length
--------------

The sizing pass computes the coded length of a segment in bits before any pass
runs, from ``D``, the group lengths and the count of nonzero coefficients
``n(g)`` of each group. With ``flags(T, L) = T - L + 1`` for ``L >= 1`` and
``flags(T, 0) = T``:

.. code-block:: text

   bits = sum over blocks of
            flags(D, Lg(Q)) + 4*Lg(Q) + n(Q)
          + sum over families f of
              flags(D, Lf)
              + (if Lf >= 1) sum over the five groups g of f of
                    flags(Lf, Lg(g)) + 4*Lg(g) + n(g)

Each coefficient of a significant group sends one bit a plane from the plane
where its group turns significant down to 0, which is ``Lg`` bits, plus a sign
if it is nonzero. Each flag is sent once a plane from the plane where the flag
above it turns significant (or ``D-1``) down to the plane where it turns
significant itself. The bench compares this figure with the bits emitted on
natural, noise, sparse and all-zero segments, and the model does the same in its
own unit test.

The segment's byte count is ``coded = ceil(bits / 8)``. With truncation enabled
(``CTRL.TRUNC``) and ``coded`` above the byte limit ``LIMIT``, the count is
``LIMIT`` and the truncated flag is set. Otherwise the count is ``coded``.
``CTRL.TRUNC`` and ``LIMIT`` are latched when the sizing pass of a segment ends,
so a write in mid-segment applies from the next one. The encoder stops as soon
as the count's bytes are out.

Segment format
==============

A segment is a two-word header followed by ``ceil(count / 4)`` data words.
The bit stream is packed most significant bit first: the first coded bit is bit
31 of the first data word. Bits after the last coded bit in the last byte, and
bytes after ``count`` in the last word, are 0. A segment with a count of 0 has no
data words.

=======  ========  ==================================================================
Word     Bits      Field
=======  ========  ==================================================================
H0       31:16     sync pattern, ``0x1ACF``
H0       15:8      frame index, counted from 0 after the pipeline reset, modulo 256
H0       7:2       strip index ``s`` in the frame
H0       1         first strip of the frame (``s = 0``)
H0       0         last strip of the frame (``s = LINES/8 - 1``)
H1       31:28     segment bit depth ``D``
H1       27        truncated
H1       26        skipped: the strip before this one in the frame was dropped by an overrun
H1       25:16     zero
H1       15:0      byte count
=======  ========  ==================================================================

The frame index counts frames whose capture started, whether or not all their
strips were sent. The skipped flag marks the gap where it lies, in strip order:
it is set on the segment of the strip that follows a strip of the same frame
dropped by an overrun. A drop of a frame's last strips is flagged by no segment,
which the H0 flags show. A strip dropped by a framing error ends its frame, so
the flag never carries over to the next frame.

Timing of a segment
===================

The encoder takes eight coefficients a cycle (``LANES = 8``). The sizing pass
reads the 512 words of the strip once, and each coding pass reads them again,
so a segment of depth ``D`` takes ``512 * (D + 1)`` read cycles plus the
pipeline's few cycles. Pixels give at most ``D = 14``, so that is at most 7,680
cycles, and 8,192 for the ``D = 15`` that the format allows. Its strip arrives in 16,384 core
cycles (8 lines of 512 pixels at four core cycles a pixel), so the encoder has
half of that time spare.

The output port moves 16 bits a 25 ns cycle, 80 MB/s. Incompressible noise
codes to about 13 bits a coefficient (``D = 13``), 6,600 bytes a segment, which
the port drains in about 83 us (9,600 core cycles). The packer stalls the encoder while
the output FIFO is full.

The fast grade codes no faster in practice. Its coding passes take 7,680 cycles
in 61 us against 66 us at 116 MHz, but the 40 MHz port still drains a noise
segment in about 91 us, so the same segment counts more core cycles. The
workload run at 8.0 ns measures 11,358 segment cycles and 47,065 workload
cycles, against 10,622 and 43,761 at 8.62 ns and the limits of 16,384 and
50,000.

If the encoder still holds a strip buffer when the assembler needs it for a new
strip, the new strip is dropped, its segment index is skipped, ``STATUS.OVERRUN``
is set, and the segment of the next strip of that frame that is not dropped
carries the skipped flag.
The output never holds a partial segment for that reason.

Clocks
======

=========  =============  ====================  =========================================
Clock      Port           Period                Domain
=========  =============  ====================  =========================================
clk_core   ``clk_core``   8.62 ns (116 MHz),    everything but the two below
                          8.0 ns (125 MHz) in
                          the fast grade
clk_pix    ``clk_pix``    34.48 ns (29 MHz)     pixel capture, pixel FIFO write side
clk_mm     ``clk_mm``     25.0 ns (40 MHz)      output FIFO read side, mm port
=========  =============  ====================  =========================================

Each period may lie within 100 ppm of its nominal value (clk_core of its
grade's), and no clock may run faster than that. All three clocks must run while
``rst_n`` is held and while BIST runs. At other times ``clk_pix`` may stop while
``pix_fval`` is low between frames, and ``clk_mm`` may stop at any time: the mm
port then holds, the output FIFO fills and stalls the encoder, and the chip
carries on when the clock runs again. An output or pipeline reset written
while ``clk_mm`` is stopped reaches the mm port once ``clk_mm`` runs, and a
strip captured after the write that clears it is kept and sent once ``clk_mm``
runs. A pixel reset released while ``clk_pix`` is stopped ends once ``clk_pix``
runs.

From release 2.2 the same chip comes in two grades. Parts that pass a 125 MHz
screen are the fast grade and run clk_core at 8.0 ns, and the others run it at
the nominal 8.62 ns. The pixel and mass-memory clocks are the same in both.
125 MHz is as fast as the memories allow: a single-port macro reads in 6.4 to
6.6 ns at the slow corner, and 8.0 ns less the 3% uncertainty and a 5% margin
leaves 7.36 ns for the read, the capture flop's setup and the clock difference
between macro and flop, which the memories' clock taps provide.

The three clocks are asynchronous. Data crosses them only through the pixel
FIFO, the output FIFO, two-flop synchronizers for SPI and quasi-static control
and pulse synchronizers for events. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps. The crossings are bounded to one core period of the fast
grade, 8.0 ns, in every mode.

The kit's two-port Liberty times ``B_DOUT`` from ``B_CLK`` only. While BIST runs,
``idc_clock_mux`` therefore puts clk_core on the output macro's read side
(``B_CLK``, ``B_BIST_CLK`` and the read side's capture flops), and clk_mm at all
other times. Its select is the BIST select gated off by ``test_mode``. The mux is
glitch free and switches only while the read side is held in reset.

Resets
======

``rst_n`` asserts asynchronously everywhere and is released in each domain by
its own two-flop synchronizer. It must be held low for at least 200 ns with all
three clocks running, which covers three cycles of the slowest clock.

Three soft resets are bits of ``CTRL``. Each is held for as long as its bit is 1,
and one SPI write to set it and another to clear it always keep it longer than
its minimum of four ``clk_pix`` cycles (138 ns). The registers and the SPI slave
are reset only by ``rst_n``.

============  ==============================================================  =================================
Reset         Clears                                                           Implies
============  ==============================================================  =================================
pixel         capture and the FIFO's write side (clk_pix), the FIFO's read    nothing
              side, the transform's and the assembler's partial strip
pipeline      transform, assembler, strip buffers, encoder, packer, framer,   pixel and output resets
              the frame index and the segment counter
output        the output FIFO on both sides and the mm port                   nothing
============  ==============================================================  =================================

After the pixel or the pipeline reset is released, capture waits for the next
rising ``pix_fval``. A partial strip is dropped and the frame that was cut is
never completed. A pixel or pipeline reset that starts while ``STATUS.IN_FRAME``
is 1 sets ``STATUS.FRAME_ERR``, and one that starts between frames does not. A
strip counts as complete once the transform has taken its last pixel, and a
complete strip is still coded and sent after a pixel reset alone. At the ports:
a strip whose last pixel was captured at least three clk_pix cycles (104 ns)
before the 24th rising ``spi_sck`` of the write that sets ``CTRL.PIX_RST`` is
complete; one whose last pixel was captured later may be sent or dropped.

No port accepts a transfer while the logic behind it is in reset. While the
pixel reset is held no pixel is captured. The output reset stops the framer at
once: while its bit is 1 the framer writes nothing and drops the segment in
hand, so the stream always restarts at a header. The reset ends with the write
that clears the bit. The framer then writes nothing until the FIFO has been
flushed on both sides, which takes clk_mm edges, and a segment that starts in
the meantime waits as it would for a full FIFO and is sent after the flush. It
reaches the mm port
through two clk_mm flops, so the port's outputs change only at rising clk_mm
edges: ``mm_valid``, ``mm_sync`` and ``mm_data`` go to 0 at the third rising
clk_mm edge after the clk_core edge that registers the reset (the fourth when the
first flop sees it one edge late), and ``mm_valid`` stays 0 until the reset is
released. Until that edge the port works as usual, so a half-word on the port
may still be taken. The FIFO's read side enters reset just after the edge
before, and its write side once the read side is seen in reset. The mm side
parses headers by byte count from an empty FIFO, so each reset that can cut a
segment flushes the FIFO on both sides.

While BIST runs, the hardware holds the pipeline and output resets whatever the
register bits say, until BIST has ended and the clock mux has returned the read
side to clk_mm.

Modes and test
==============

The modes are ``func``, ``func125``, ``shift`` and ``bist``. ``func125`` is
``func`` with clk_core at 8.0 ns, the fast grade. Scan is full, in eight chains.
Their inputs are ``pix_data[7:0]`` and their outputs ``mm_data[7:0]``. Chains 0 to
5 are in clk_core, chain 6 in clk_pix and chain 7 in clk_mm, so no chain crosses
a clock. With ``test_mode`` = 1:

* the reset synchronizers pass ``rst_n`` straight through;
* every clock gate is opened by ``scan_en``, and every scan flop shifts with it;
* the BIST clock select is 0, so the output macro's read side runs on clk_mm;
* ``mm_data[7:0]`` carry the scan outputs.

``scan_en`` reaches the core through an AND gate with ``test_mode`` beside the
pads (``u_scan_en_gate``), and the scan inputs pass such a gate at stitching,
so with ``test_mode`` = 0 the core reads neither and a high ``scan_en`` changes
nothing.

In ``shift`` all three clocks run at 20 MHz and only ``test_mode = 1`` is held by
case analysis, so ``scan_en`` and ``rst_n`` are timed inputs and the mode covers
both shift and capture.

The chains are stitched by placement, before the clock tree exists, so a hop can
run from a flop to one that is clocked later and lose hold by as much as the
tree's skew. The clock tree stage therefore walks every chain again once the
tree is built. A chain keeps its flops, its clock, its falling-edge tail and
therefore its length. Release 2.0 allowed a hop only to a flop on the same leaf
or clocked at most 5 ps later, and jumped to the latest arrival where none was
left, so 101 hops ran over 200 um and carried 53 mm of its 138 mm of links.

From release 2.1 the rule is the link's hold slack itself. The walk starts at
the flop nearest the chain's scan input pad, and each hop goes to the nearest
remaining flop whose link holds by the tree stage's repair margin (0.106 ns) in
``shift`` at the fast corner, whether that flop is clocked earlier or later. The
slack is read from the timer: the early arrival at the launching flop's ``Q``,
less the required time at the next flop's ``SCD``, plus the clock pessimism that
the two clock paths share. The new link's wire is left out, which only
understates the slack. Where the nearest flop that holds lies more than 100 um
away, the hop takes the flop within 100 um whose link has the most slack and
leaves the deficit to hold repair, because a hold cell costs far less wire than
a long hop. Only where no flop is left within 100 um does the walk go further,
to the nearest flop that holds, or else to the one with the most slack. A second
pass then moves runs of one to three flops next to a nearer neighbour where that
shortens the chain and every new link holds. A chain with a rising-edge tail
ends at the earliest flop that the stitching's rule lets end a chain, but never
at the SPI output's launch flop, whose load counts against the port budget.
Since no chain crosses a clock, no lockup latch is needed.

The stitched order stays in ``chains.txt``, which the floorplan check traces.
The order of the routed netlist is ``scan_chains.txt``, written by the clock
tree stage, and the scan flush of the routed netlist and the timed BIST run read
that file.

BIST is started and read through SPI and runs on the board's core clock, at
116 MHz or at 125 MHz in the fast grade. It runs March C- on
each macro in turn (L1, L2, L3, SB0, SB1, SB2, SB3, SIG, OUT) through the
macro's own BIST port, with solid backgrounds of all zeros and all ones:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A start is accepted only while ``CTRL.PIPE_RST`` and ``CTRL.OUT_RST`` are both 1.
Otherwise it sets ``STATUS.BIST_REFUSED``. A start while BIST runs also sets
``STATUS.BIST_REFUSED`` and leaves the running test alone. Memory enables are
held low for one cycle around every change of a macro's BIST enable.

``func``, ``func125`` and ``bist`` are one constraint file,
``constraints/idc_functional.sdc``, with the core period and the BIST select as
its only parameters. ``bist`` holds the select at 1 and is timed at 8.0 ns,
which also covers BIST at 116 MHz, because setup, the clock mux's half-cycle
paths and the SPI budgets only tighten with the shorter period and hold does not
depend on it. ``func`` and ``func125`` hold the select at 0. The layout names
its timing scenes by mode and corner (``fast`` is ``func`` at the fast corner,
``func125_fast`` the fast grade there), so no mode may be called ``fast``.

Pads and floorplan
==================

Each side has 16 pads, listed here in their order along the side (west and east
from south to north, north and south from west to east).

=======  ========================================================================================
Side     Pads
=======  ========================================================================================
West     ``pix_data[0..5]``, VSS, ``pix_data[6..11]``, VDD, ``pix_lval``, ``pix_fval``
North    ``clk_pix``, ``test_mode``, ``scan_en``, IOVDD, ``rst_n``, VDD, ``spi_cs_n``,
         ``spi_sck``, ``spi_mosi``, ``spi_miso``, VSS, IOVSS, ``clk_core``, IOVDD, ``irq``,
         ``clk_mm``
East     ``mm_data[9..15]`` interleaved with VDD, VSS, IOVDD, IOVSS, VDD, VSS, then
         ``mm_sync``, ``mm_valid``, ``mm_ready``
South    ``mm_data[0..8]`` interleaved with VSS, VDD, IOVSS, IOVDD, VSS, VDD, IOVSS
=======  ========================================================================================

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``, which into
the board's 5 pF is the faster drive. The layout scripts give the exact
sequence.

The macros take 1.094 mm2 and the routed design has 0.463 mm2 of cells (run
r03), 1.557 mm2 in all. At 52% utilization that needs a core of 2.994 mm2, so the
outline fixed at RTL freeze is a core of 1,730.88 x 1,731.24 um in a die of
2,301 um square. Each side keeps 285 um for the pads (180 um), the ring gap to
the seal ring (60 um) and the core ring (45 um). The plan's first estimate of
0.65 mm2 of cells had given a 1.83 mm core and a 2.4 mm die. Release 2.0 keeps
this die, pad ring and core for release 1.1's package and board, so the cells
that it saves on hold repair lower its utilization below 52%. Every macro has
all its signal pins on one long edge, and that edge faces the logic that uses it:

* SB0 and SB1 stand side by side along the north edge and SB2 and SB3 along the
  south edge, so the encoder and packer sit in the band between them (about
  1,347 um tall), with the 128-bit reads entering from both sides.
* SIG stands unrotated in that band with its pins toward the encoder.
* On the west, L1 and L3 stand rotated in one column at the edge with their pins
  east, and L2 in a second column with its pins west, so the transform logic sits
  between them next to the pixel pads.
* OUT stands rotated alone on the east edge near the south-east corner, where the
  mm logic and port flops sit.
* SPI and the registers sit under the north pads, which reach the core through
  gaps between the north macros.

Channels between macros are at least 40 um wide, with soft blockages at their
mouths. The grid is TopMetal2 and TopMetal1 over the whole core, fed from a core
ring. Each of the twelve core supply pads has a strap of its own net from its
supply pin to the ring, as wide as that pin (65 um for VDD, 70 um for VSS).
Metal5 straps cross the macros' Metal4 supply pins and are added over the
encoder band between the strip buffers. The measured hot spots and drop are in
the *Power and IR drop* document, under *Where the drop is*. Signals route on
Metal1 to Metal5.

Spare cells and decap
---------------------

Spare gates are placed so that a late fix can be made in metal alone. They
come in clusters of twelve gates and four tie-low cells:

==========================  =====================================================
Gate                        Cell
==========================  =====================================================
NAND2, NOR2, AND2, OR2      ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
                            ``sg13g2_or2_1``
two inverters               ``sg13g2_inv_1``
2:1 multiplexer             ``sg13g2_mux2_1``
XOR2                        ``sg13g2_xor2_1``
AOI21, OAI21                ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
strong buffer               ``sg13g2_buf_8``
scan flop with reset        ``sg13g2_sdfrbpq_1``
==========================  =====================================================

Every input is tied low, each tie cell driving at most seven pins, so the flop
is held in reset and every output is a constant. Outputs are left open. Every
spare is named ``spare_NN_KIND`` (for example ``spare_07_mux2``, and
``spare_07_tie0`` for a tie cell), so checks can find them by the pattern
``spare_*``. Clusters stand on a 250 um grid over the core wherever the point
falls on cell rows clear of the macros and their halos, and two more stand at
the median of the named cells of each of the framer, the packer, the settings
registers and the mm interface. The layout gives 22 grid clusters and 8 more,
480 cells in all. In release 1.1 that was 1.9% of the 25,805 functional cells
and taps (run r11). The scan flops stay off the chains, and the functional
utilization (52.13% in r11) is reported apart from the figure with the spares
(52.34%).

The rows also hold decap between VDD and VSS (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed before the detailed route. From release 2.0 it goes
where the cells switch. Every 50 um tile of the rows takes at least ten times
the capacitance that its cells switch in one core cycle of the power virus, as
far as its free sites allow once a reserve for the last hold repair is kept.
The activity comes from the virus run on the netlist after the clock tree,
because the decap must be in place before the routed netlist exists, and
``make decap-tiles`` checks the ratio on the routed layout with sign-off's
power. The rule, the reserve and the figures are in the *Power and IR drop*
document (*Decap*). Releases 1.1 and 1.2 hold 2.5 nF that followed the static
drop map of VDD, worst spots first (r11). On 1.1's layout the check fails
54 tiles.

Budgets
=======

========================  =================================  ============================================
Path                      Budget                             Plan
========================  =================================  ============================================
mm output from the pad    25 - 16.25 = 8.75 ns, less 0.75    clock pad 0.2, tree under 2.0, flop 0.4,
                                                             scan mux and wire 0.3, output pad 3.4
mm input hold             2.0 ns minimum input delay         tree at most 2.0 ns, else delay on mm_ready
mm clock insertion        3.5 ns from its pad                aim at 2.0 ns, port flops at the south-east
SPI output                45% of the core period from the    flop 0.4, two inverters 0.2, pad 3.6,
                          mean clock arrival, into 5 pF;     launch flop's clock 0.42 ahead of the mean
                          4.16 ns are left at 8.0 ns
pixel input               15 ns of 34.48 ns                  ample
SRAM read                 8.0 ns less 3%                     access 6.4 to 6.8 ns, the macro's clock
                                                             from a tap up the tree
========================  =================================  ============================================

SPI is asynchronous and oversampled, so its 45% is a budget on the core clock as
the registers see it. Counted from the pad it would leave 0.3 ns for the clock
pad and tree, which no tree meets. The pixel and mm budgets count from the clock
pad.

At 8.0 ns the SPI output must finish within 4.16 ns of the registers' mean clock
arrival (100% less the 45% output delay and the 3% uncertainty), 0.32 ns less
than at 8.62 ns. The 16 mA pad takes 3.6 ns into 5 pF at the slow corner and the
30 mA pad is no faster, so the margin comes from the launch flop's clock, which
leads the mean by about 0.45 ns at the slow corner. Sign-off allows a port
register 0.5 ns from the mean in a design with macros, at every corner, and the
lead is smaller at the faster corners.

Static IR drop is linear in current, so 2% at 1.25 times the power-virus power
is 1.6% at that power, and 1.5% at every clock buffer is 1.2%.

Clock gating
============

Every register group with a common load enable is clocked through a gate where
the gate saves power. A gate is an ``idc_clock_gate`` instance in the module
that holds its registers (``sg13g2_slgcp_1``, whose test enable is ``scan_en``,
so scan shift opens every gate). The registers' process moves to the gated
clock and drops its enable, and synthesis then drops the feedback multiplexer.
Registers of several groups that load under one enable share one gate. Where
the exact enable is a deep function (the pixel interface's delivery check, the
lifting contexts' last-input compare, the packer's length adder), the gate
opens on a wider, shallower enable and the process keeps its choice for the
other cycles, so the function stays exact. Asynchronous resets clear gated
registers directly. A register with a reset value other than zero whose gate
is shut in reset would keep its power-up value, so ``frame_index`` in the strip
assembler opens its gate in reset.

The gates are written in the RTL rather than inferred by synthesis. Synthesis
takes no enable of a register whose clock comes through a multiplexer, and
every core register is clocked behind the BIST clock mux, so it infers no gate
in this design. Written gates also keep each gate named where the budget below
chose it.

Release 2.0 gated 2,512 of its 4,196 flops. The groups that release 2.1 adds
were chosen by ``make gating-budget`` from 2.0's tree-stage virus power table
(``runs/r14_gating_budget.tsv``). A group's saving is

.. code-block:: text

   (1 - r) x (clock power of its flops + their share of the leaf buffers) - gate

where the clock power of a flop is the internal power of an idle flop of its
cell (2.5 uW in the window for most), the leaf share is 1.45 uW a flop on a free
branch and a gate costs 1.91 uW. The load rate ``r`` is the most toggles of any
bit over the window's 10,620 cycles, a lower bound of the enable's rate, so the
saving is an upper bound for a group that moves in the window and exact for an
idle one. A group is gated where its saving is positive and ``r`` is at most
0.5, which takes idle groups down to one bit. These stay on free clocks:

=====================================  =======  ================================================
Registers                              Flops    Reason
=====================================  =======  ================================================
synchronizer stages                    30       must see every edge
``u_spi.sck_prev``                     1        SPI oversampling, samples the port every cycle
``u_spi.spi_miso``                     1        takes a clock tap up the tree, which a gate ends
``u_clock_reset.mux_sel``              1        selects the clock itself
registers without an enable            348      load every cycle
``u_bpe.sb_rd_addr``, ``next_addr``,   29       load in more than half the cycles
``u_packer.fill``, encoder FIFO
pointers
``u_mm_if.mm_valid``, ``mm_sync``      2        their enable is on in every cycle of the window
=====================================  =======  ================================================

The memories' clock pins take taps up the tree too (*Memory clock taps*), so no
gate sits in front of a macro. Release 2.1 has 166 gates, 83 of them new, and
each sits among its flops, placed by the placer like any cell, so that it stops
the leaf buffers below it. A gate's enable is timed against the gate's own
clock, which arrives 0.27 to 0.88 ns before the mean of its flops' clocks in
2.1's tree. The enables come from flops or a few gates after them, and the tree
stage reports the worst of them (``cts_gating.rpt``). In 2.1 the worst enable
has 2.67 ns of setup at the tree stage.

Clock tree and hold
===================

Each clock's tree is built on the placed design with leaf clusters of eight
sinks, the kit's fanout limit, and a skew bound of 0.2 ns. The tree builder
gives the sinks of a leaf about the same arrival and ignores the latency of a
pin, so a memory's clock pins arrive with the flops that feed them. That suits
flops, whose clock-to-Q covers their hold, but not the single-port memories.
Their hold arcs are several times a flop's clock-to-Q (``A_ADDR`` 0.34 ns
against 0.15 ns at the fast corner, 0.85 against 0.46 ns at the slow one), so
every path into them would need delay. Release 1.1's routed layout has 1,391
hold and delay cells, and ``make hold-classes`` traces 674 of them to memory
inputs and 399 to scan inputs fed from a flop's ``Q`` (on r11's layout as
rebuilt). Release 2.0 removes these causes, most of them in the clock tree
stage.

From the clock tree on, setup and hold are timed and repaired in ``func``,
``func125``, ``shift`` and ``bist`` at both corners, with one margin for hold,
and after the detailed route every one of the eight scenes reads the extraction
of its own corner. Setup of the core logic is set by ``func125`` and ``bist`` at
8.0 ns, which leave ``func`` at 8.62 ns about 0.6 ns more, and ``bist`` alone
times the output memory's read on clk_core. Synthesis, placement and the scan
stitching time one mode each, ``func125``, because its period is the shortest
of the functional modes and ``func``'s paths are the same at a longer one.

Memory clock taps
-----------------

Each single-port memory's two clock pins (``A_CLK`` and ``A_BIST_CLK``) move up
the tree one buffer level at a time. They hang on a tap buffer of their own
(``sg13g2_buf_8``, named ``clock_tap_N``) placed beside the driver of the net
that they move to, so the trunk sees one buffer input and not the memory's pins
with the long wire to them. The move stops at the first level where hold at the
memory's inputs reaches the tree stage's repair margin at both corners and the
read path out of it keeps 0.6 ns of setup at the slow corner. It never goes so
far that setup into the memory falls under 0.4 ns at the slow corner, the setup
margin that the repairs keep, and it stops where the driver above is not a
buffer (an inverting stage of the tree, for example). Setup counts in ``func``,
``func125`` and ``bist`` and hold in every mode. The stage records every cell
and level that it tries in ``clock_taps.txt``, with hold into the cell at both
corners and setup into it and out of it at the slow corner.

Up to release 2.1 the two-port output memory took no tap, to keep the hold of
the output FIFO's pointer synchronizer in ``bist``. At 8.0 ns its read on
clk_core in ``bist`` (6.56 to 6.70 ns at the slow corner, about 7.0 ns with the
derate, against 7.76 ns) needs one, so from release 2.2 its read clock pins
(``B_CLK`` and ``B_BIST_CLK``) climb the read side's tree behind the BIST clock
mux like the others, and hold repair keeps the synchronizer's hold and that of
the ``B`` inputs by delay on their data inputs. Its write side is an ordinary
sink of its leaf.

The memories take their taps first. The clock gates are balanced after them and
the SPI output's launch flop takes its tap last.

Flop pairs
----------

A flop whose ``D`` comes straight from another flop's ``Q``, or through buffers
only, holds by that flop's clock-to-Q alone, so the pair should share a leaf.
Where the tree puts such a pair on two leaves below the same clock gate and the
capturing flop is clocked later, the capturing flop moves to the launching
flop's leaf, or the other way round. The leaf must have fewer than eight sinks
and its driver must lie within 60 um of the flop. A full leaf can still take the
flop in exchange for one of its own flops that is in no pair and lies as near
the other leaf's driver. Pairs that find no room are left to hold repair. The
scan order that follows the tree is given under *Modes and test*.

SPI output lead
---------------

The flop that launches ``spi_miso`` sits at its pad, and its clock must lead
the registers' mean arrival by about 0.45 ns at the slow corner (*Budgets*).
The stage takes the eight nets of the free tree within 400 um of the flop whose
arrival promises a lead nearest to 0.45 ns, and tries each with a tap of one
buffer (``sg13g2_buf_8``, ``_4`` or ``_2``) or of two in a row (``_8`` then
``_8``, ``_4`` then ``_8``), the second beside the flop. The flop takes the tap
that gives the output the most setup with a lead of at most 0.48 ns. A weak tap
leads less but gives a slow edge at the flop, which costs clock-to-Q, so the
lead alone does not decide. ``sg13g2_buf_1`` is not tried, because its edge
breaks sign-off's 150 ps limit of clock slew at the typical corner. Every try
is recorded in ``spi_lead.txt``. The flop keeps ``sg13g2_sdfrbpq_2`` through
the repairs, and its scan link goes to the flop nearest it, which adds little
load to its output.

The design review asked that the flop drive the pad with no buffer. In this
floorplan the pad's input pin lies about 270 um beyond the core's last row, and
the flop driving that wire itself read 0.4 ns later at the pad than through the
two inverters that synthesis put there, so the inverters stay.

Gated and free branches
-----------------------

The tree builder balances a gate's clock pin against the flops on free branches
by its own estimate of the subtree below the gate, and that estimate is coarse.
In 2.0's tree the gate ``u_row2.u_gate_s1`` hung on a leaf at 1.77 ns and
clocked its flops at 2.28 ns, while the free launch flop ``u_row2.issue[3]``
came at 2.53 ns through four more buffer levels. The capture clock was 0.25 ns
early, which made ``issue`` to ``s1_a`` 2.0's worst setup path (+0.452 ns).
Small gates err the other way. A gate with a single flop sits at the flops'
arrival, and its own delay (0.21 ns) and the buffer that the stage adds after a
gate of ten flops or fewer (0.14 ns) come on top. In 2.1 ``u_dwt.p0_level3``,
alone behind ``u_gate_p0``, launches 0.77 ns after its capture flop
``u_row2.s1_a[22]``, which is 2.1's worst setup path. At 8.0 ns that skew is
about twice the margin.

From release 2.2 the tree stage balances each gate after the memory taps. A
gate's peers are the flops at the far ends of the worst 50 setup paths from its
flops and the worst 50 into them, within one clock, at the slow corner of
``func125``. Where its flops' mean arrival is later than the peers' by more than
0.05 ns, the gate's ``CLK`` pin moves up the tree to the net whose arrival takes
back most of that without overshooting it by more than 0.05 ns. It climbs
through buffers one level at a time and through inverters two at a time, and
only onto a net with fewer than eight sinks. A flop alone behind its gate is
balanced in the same way, so no group joins another and the gating keeps its
whole saving. The gates of the memories' read data stay where the tree put them,
because the memory taps already set the reads against them. The stage records
each gate with its flops, peers, lateness and move in ``gate_balance.txt``, and
reports the enables and the skew and class of every path under 1 ns of setup in
``cts_gating.rpt``.

The 0.72 ns repair buffer on 2.0's strip read into the encoder
(``rebuffer4076``) was placed as a ``sg13g2_buf_2`` beside its driver. The tree
stage's repair and legalization, after the tree's buffers went in, made it a
``sg13g2_buf_1`` 130 um away from its driver, driving 0.12 pF. That path keeps
2.49 ns of setup, so no later repair looks at it, and it needs no mend.

Repair margins
--------------

Hold is repaired three times: after the clock tree on the placement estimate,
at global route on the global-route estimate, and after the detailed route on
the extracted wires with sign-off's corner capacitance. The target is 0.10 ns
at sign-off. Each stage's timer reads hold a little differently from
sign-off's, so each margin is the target plus what that timer reads above its
reference. ``make hold-difference`` measures this endpoint by endpoint at the
fast corner, over every endpoint within 0.3 ns of failing.

=========================  ======================  ==========  ===================  ==========
Repair                     Timer                   Reference   Difference, median   Margin
                                                               and largest
=========================  ======================  ==========  ===================  ==========
after the clock tree       placement estimate      sign-off    +0.006, +0.26 ns     0.106 ns
at global route            global-route estimate   extraction  +0.003, +0.18 ns     0.104 ns
after the detailed route   extraction              sign-off    +0.001, +0.030 ns    0.130 ns
=========================  ======================  ==========  ===================  ==========

The figures are release 2.2's (run r15). The estimates' largest differences lie
at long scan and memory data inputs, where they read too much hold. A margin that covered them would pad every endpoint for the
sake of a few, so the first two repairs take the target plus the median, and
the global-route one also the extraction's median of +0.001 ns against
sign-off. The endpoints that they misread are left to the last repair, which
takes the largest difference of its extraction (at SB3's BIST address inputs).
Releases 2.0 and 2.1 used 0.126 ns there, from SB0's data inputs.

The three stages call one procedure, ``repair_hold``, with their margin. The
layout scripts define it as the plain hold repair, and a hook file of the
layout tool in ``tools/`` may refine it. By default the layout tool's repair
also pads endpoints that already meet the margin. On the last repair of one
2.0 build it inserted 558 cells for 88 failing endpoints, and 58 with the
tool's option to repair only the endpoints that miss, at the same worst slack,
so the hook turns that option on.

Workload and power virus
========================

The workload run of the testbench (``+test=workload``) is a 16-line frame
(two strips) of noise at full pixel rate with truncation off, so the second
strip arrives while the first is coded and sent. It prints:

* ``FIGURE segment_cycles N``, the longest time of any segment, in core cycles
  from the ``clk_pix`` edge that takes the strip's last pixel to the ``clk_mm``
  edge that moves the last half-word of its segment, over both strips (at most
  16,384);
* ``FIGURE workload_cycles N``, core cycles from the release of ``rst_n`` to the
  last half-word of the run (at most 50,000);
* ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, the bounds of the
  power-virus window over which sign-off takes power and IR. The *Power and IR
  drop* document gives the events that bound it and its measured length under
  *The power virus*.

Unit interfaces
===============

The units meet at the ports below. Every signal is active high unless its name
ends in ``_n``, and every register has an asynchronous reset from its domain's
reset. A "pulse" is one clk_core cycle long.

Resets from ``idc_clock_reset``
-------------------------------

===============  ===========  ===================================================================
Signal           Domain       Asserted while
===============  ===========  ===================================================================
rst_core_n       clk_core     ``rst_n``; for the registers, SPI, BIST and the clock mux control
rst_pipe_n       clk_core     ``rst_n``, ``CTRL.PIPE_RST`` or BIST running
pix_clear        clk_core     level, 1 while the pixel or pipeline reset is held (synchronized)
rst_pix_n        clk_pix      ``rst_n``, ``CTRL.PIX_RST``, ``CTRL.PIPE_RST`` or BIST running
out_abandon      clk_core     level, 1 while the output reset is requested (``CTRL.OUT_RST``,
                              ``CTRL.PIPE_RST`` or BIST running, registered)
out_clear        clk_core     level, 1 while ``out_abandon`` is 1, and after it until the
                              read side has been seen in reset and ``rst_outwr_n`` is released
rst_outwr_n      clk_core     ``rst_n``, or the output reset once the read side is seen in reset
rst_mm_n         clk_mm       ``rst_n`` only
mm_stop          clk_mm       level, the output reset through two clk_mm flops; the mm port
                              clears at each clk_mm edge at which it is 1 (synchronous clear)
clk_out_rd       muxed        clk_mm, or clk_core while BIST runs
rst_out_rd_n     clk_out_rd   ``rst_n``, or ``mm_stop``'s condition from just after the clk_mm
                              edge at which it rises; released through a synchronizer on
                              ``clk_out_rd``
===============  ===========  ===================================================================

The output reset is held in clk_core (``out_clear``) until the read side is
seen in reset, so a write that sets and clears ``CTRL.OUT_RST`` while clk_mm is
stopped takes effect once clk_mm runs again. Only the request itself
(``out_abandon``) makes the framer drop a segment; a strip captured after the
clearing write is kept, waits while ``out_clear`` is 1, and is sent once clk_mm
runs, with its header after the flush.

With ``test_mode`` = 1 every one of these resets follows ``rst_n`` directly.

Memory wrappers
---------------

Every macro sits in a wrapper, ``idc_sram_1p`` (with ``WORDS``, ``ADDR_BITS``
and ``BITS`` choosing the macro) or ``idc_sram_2p``, that ties
``A_DLY`` and ``B_DLY`` to 1 and captures the read data in a register at the
macro's pins. A read whose enable and address are sampled at clock edge ``t``
gives ``dout`` (the register) from edge ``t+1`` on, so data is used two cycles
after the request. A write with ``wen`` writes the bits whose ``bm`` bit is 1.

Every wrapper has the same BIST port. The controller drives the shared signals
to all macros and one ``bist_en`` to each. The wrapper compares the read data
with a solid background and reports a mismatch.

==============  =====  ================================================================
Signal          Dir    Function
==============  =====  ================================================================
bist_en         in     this macro is on its BIST port
bist_men        in     memory enable of the BIST port
bist_wen        in     write, all bits, with value ``bist_data``
bist_ren        in     read
bist_addr[8:0]  in     address (upper bits ignored by smaller macros)
bist_data       in     background: every data bit written or expected equals it
bist_check      in     compare the data of the read sampled at this edge
bist_error      out    register, set at edge ``t+2`` when the read sampled at edge ``t``
                       with ``bist_check`` mismatched
==============  =====  ================================================================

Front end to strip store
------------------------

The assembler writes one coefficient a cycle.

================  ==============================================================
Signal            Function
================  ==============================================================
sb_wr_en          write this cycle
sb_wr_buf         buffer (0 = A in SB0 and SB2, 1 = B in SB1 and SB3)
sb_wr_addr[8:0]   ``8*block + word``
sb_wr_lane[2:0]   lane; 0 to 3 go to the north macro, 4 to 7 to the south one
sb_wr_data[15:0]  ``{sign, magnitude[14:0]}``
================  ==============================================================

Encoder to strip store
----------------------

==================  ==============================================================
Signal              Function
==================  ==============================================================
sb_rd_en            read this cycle
sb_rd_buf           buffer
sb_rd_addr[8:0]     ``8*block + word``
sb_rd_data[127:0]   lane ``k`` in bits ``16k+15 .. 16k``, two cycles after the request
==================  ==============================================================

Segment hand-over
-----------------

The assembler offers a full buffer with ``seg_valid`` and holds it, with the
fields below, until ``seg_ready``. The encoder then owns that buffer and holds
``buf_busy`` for it from the next cycle until its last read of the buffer has
been sampled. The assembler treats a buffer as free when it is not filling, not
offered and its ``buf_busy`` bit is 0.

================  ==============================================================
Signal            Function
================  ==============================================================
seg_valid         a full buffer is offered
seg_ready         the encoder takes it in this cycle
seg_buf           buffer
seg_depth[3:0]    ``D``
seg_frame[7:0]    frame index
seg_strip[5:0]    strip index
seg_first         first strip of the frame
seg_last          last strip of the frame
seg_skip          the strip before this one in the frame was dropped
buf_busy[1:0]     from the encoder, one bit a buffer
================  ==============================================================

Framer to output FIFO
---------------------

``fifo_wr_en`` writes ``fifo_wr_data[31:0]`` and is never asserted while
``fifo_full`` is 1. ``fifo_full`` is a registered flag from the FIFO's write
side. While ``out_clear`` is 1 the framer writes nothing, and while
``out_abandon`` is 1 it drops the segment in hand and ends the encoder's
segment.

Registers to units
------------------

=================  ===========  ==========================================================
Signal             To           Function
=================  ===========  ==========================================================
ctrl_lines[9:0]    front end    ``LINES``
ctrl_trunc         encoder      ``CTRL.TRUNC``
ctrl_limit[15:0]   encoder      ``LIMIT``
ev_frame_err       registers    pulse, framing error
ev_overrun         registers    pulse, a strip dropped for want of a buffer
ev_segment         registers    pulse, a header written into the FIFO
in_frame           registers    level, capture is inside a frame
=================  ===========  ==========================================================
