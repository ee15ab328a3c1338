============================
Didsburo-IDC interface
============================

This document gives what is seen at every port and register of ``idc_chip``,
fully enough to build a testbench from. The rules of the transform, the code and
the segment format are in the *Didsburo-IDC specification*.

Ports
=====

Every signal port passes through a pad: inputs through ``sg13g2_IOPadIn`` and
outputs through ``sg13g2_IOPadOut16mA``. Nothing is tri-stated.

==============  =====  ===========  ================================================================
Port            Dir    Clock        Function
==============  =====  ===========  ================================================================
clk_core        in     own          core clock, 116 MHz
clk_pix         in     own          pixel clock, 29 MHz, forwarded with the pixel data
clk_mm          in     own          mass-memory clock, 40 MHz
rst_n           in     none         chip reset, active low, asynchronous assertion
test_mode       in     static       1 selects scan test
scan_en         in     clk_*        scan shift enable; gated by ``test_mode`` at the pads, so only
                                    read when ``test_mode`` = 1
pix_data[11:0]  in     clk_pix      pixel value; bits 7:0 are also the scan chain inputs
pix_lval        in     clk_pix      line valid
pix_fval        in     clk_pix      frame valid
spi_cs_n        in     none         SPI chip select, active low
spi_sck         in     none         SPI clock, up to 10 MHz, sampled by clk_core
spi_mosi        in     none         SPI data in
spi_miso        out    clk_core     SPI data out; 0 from the second clk_core edge after the edge
                                    that first samples ``spi_cs_n`` high until the next transaction
irq             out    clk_core     interrupt, high while any enabled status bit is set
mm_data[15:0]   out    clk_mm       half-word to the mass memory; bits 7:0 carry the scan outputs
                                    while ``test_mode`` = 1
mm_valid        out    clk_mm       a half-word is on ``mm_data``
mm_sync         out    clk_mm       the half-word on ``mm_data`` is the upper half of a header's H0
mm_ready        in     clk_mm       the mass memory takes the half-word at this edge
==============  =====  ===========  ================================================================

Pixel port
----------

All pixel inputs are sampled at the rising edge of ``clk_pix``, with 15 ns of
input delay from that clock at the pad. The framing is given in the
specification (*Frames, lines and strips*). Pixels are taken only inside a frame
whose rising ``pix_fval`` edge was seen while capture was armed.

Mass-memory port
----------------

The port is a valid/ready stream of 16-bit half-words at ``clk_mm``. A transfer
takes place at every rising edge of ``clk_mm`` at which ``mm_valid`` and
``mm_ready`` are both 1. While ``mm_valid`` is 1 and no transfer has taken place,
``mm_data``, ``mm_sync`` and ``mm_valid`` hold. ``mm_valid`` may rise whatever
``mm_ready`` is. All three outputs come from flops clocked by ``clk_mm`` and,
with ``test_mode`` at 0, change only at its rising edges; only ``rst_n`` clears
them between edges.

An output or pipeline reset (``CTRL.OUT_RST``, ``CTRL.PIPE_RST``, or a BIST
start, which needs both) stops the port at a rising ``clk_mm`` edge: from the
edge at which the write takes effect, the reset is registered at the next
clk_core edge, and ``mm_valid``, ``mm_sync`` and ``mm_data`` go to 0 at the
third rising ``clk_mm`` edge after that one, or the fourth where the first is too
close to sample it. Counted from the 24th rising ``spi_sck`` of the write at the
pads, that is the fourth, fifth or sixth rising ``clk_mm`` edge. A transfer at that edge
or before it takes place as usual. ``mm_valid`` then stays 0 until the reset is
released, and the stream restarts with a header. A reset written and cleared
while ``clk_mm`` is stopped stops and restarts the port in the same way once
``clk_mm`` runs. The reset ends with the write that clears its bit: a strip
captured after that write is kept, and its segment leaves the port after the
restart, starting with its header.

Each 32-bit FIFO word leaves as two half-words, bits 31:16 first. ``mm_sync`` is 1
exactly with the first half-word of each header word H0, which carries the sync
pattern ``0x1ACF``. The stream after any reset starts with a header.

The board gives 16.25 ns of input and output delay at the pads, against
``clk_mm`` at its pad, with 2.0 ns of minimum input delay and a 5 pF load.

SPI port
--------

The slave runs SPI mode 0: ``spi_mosi`` is sampled at rising ``spi_sck`` and
``spi_miso`` changes after falling ``spi_sck``. All three inputs are
synchronized into clk_core by two flops, so ``spi_sck`` must stay high and low
for at least 45 ns each (10 MHz at most).

A transaction starts when ``spi_cs_n`` falls and has 24 bits, most significant
first:

==========  =====================================================
Bits        Field
==========  =====================================================
23          1 to write, 0 to read
22:16       register address
15:0        write data; on a read, the register value on MISO
==========  =====================================================

``spi_cs_n``, ``spi_sck`` and ``spi_mosi`` are synchronized apart, so their order
is only seen where they are far enough apart. The master keeps at least 45 ns
from falling ``spi_cs_n`` to the first rising ``spi_sck`` and from the 24th rising
``spi_sck`` to rising ``spi_cs_n``, and holds ``spi_mosi`` steady from 45 ns before
to 45 ns after each rising ``spi_sck``. Each 45 ns covers two core periods and
the skew of the pins. A rising ``spi_sck`` seen before ``spi_cs_n`` is seen low
loses bit 23, and ``spi_cs_n`` seen high with the 24th rising edge drops the
write.

On a read, the register is sampled at the eighth rising ``spi_sck`` edge, and
its bit 15 is on ``spi_miso`` from the eighth falling edge. ``spi_miso`` is 0
during the first eight bits and through a write. A write takes effect at the
24th rising edge. When ``spi_cs_n`` rises, ``spi_miso`` keeps its last bit until
the second clk_core edge after the edge that first samples ``spi_cs_n`` high,
and is 0 from then until the next transaction. A
transaction cut short by ``spi_cs_n`` rising has no effect, and bits after the
24th are ignored until ``spi_cs_n`` rises. A read of an unused address returns
0 and a write to one does nothing. ``spi_cs_n`` must stay high for at least
100 ns between transactions.

Registers
=========

All registers are 16 bits wide. Bits not listed read as 0 and ignore writes.

=========  ======  =======  ==========================================================
Address    Name    Access   Reset
=========  ======  =======  ==========================================================
0x00       ID      R        0x1DC1
0x01       CTRL    R/W      0x0000
0x02       LINES   R/W      512
0x03       LIMIT   R/W      0x2000
0x04       STATUS  R/W1C    0x0000
0x05       IRQ_EN  R/W      0x0000
0x06       BIST    R/W      0x0000
0x07       SEGS    R        0x0000
=========  ======  =======  ==========================================================

CTRL
----

=====  =========  ===================================================================
Bit    Name       Function
=====  =========  ===================================================================
0      PIX_RST    pixel soft reset, held while 1
1      PIPE_RST   pipeline soft reset, held while 1; implies the pixel and output resets
2      OUT_RST    output soft reset, held while 1
3      TRUNC      truncate each segment at ``LIMIT`` bytes
=====  =========  ===================================================================

LINES
-----

Lines in a frame. A written value is rounded down to a multiple of eight and
then limited to the range 8 to 512, and reads return the stored value. The
value is taken when a frame starts.

LIMIT
-----

Byte limit of a segment's data when ``CTRL.TRUNC`` is 1. Both are latched at the
end of each segment's sizing pass. A limit of 0 gives segments with a header
only.

STATUS
------

Bits 5:0 are sticky. Writing 1 to a bit clears it, and writing 0 leaves it. When
an event and a write that clears its bit fall in the same clk_core cycle, the
event wins and the bit stays set. Only ``rst_n`` resets them, and the soft
resets leave them as they are.

=======  ==============  =====  =============================================================
Bit      Name            Kind   Set by
=======  ==============  =====  =============================================================
0        FRAME_ERR       W1C    a framing error, or a pixel or pipeline reset that starts while
                                IN_FRAME is 1
1        OVERRUN         W1C    a strip dropped because both strip buffers were busy
2        TRUNCATED       W1C    a segment cut at ``LIMIT`` (from release 1.2)
3        BIST_REFUSED    W1C    a BIST start that was refused
4        BIST_DONE       W1C    the end of a BIST run
5        BIST_FAIL       W1C    a BIST run that found a fault
8        BIST_BUSY       R      BIST is running
9        IN_FRAME        R      capture is inside a frame, from its rising ``pix_fval`` until
                                ``pix_fval`` falls or a framing error stops capture
15:12    BIST_MACRO      R      index of the first failing macro of the last run (0 = L1 ...
                                8 = OUT), 0 when none failed
=======  ==============  =====  =============================================================

``TRUNCATED`` is set in the clk_core cycle in which ``SEGS`` counts a header
whose truncated flag (H1 bit 27) is 1. That is two clk_core edges after the
header's first word is written into the output FIFO. The flag is 1 when
``CTRL.TRUNC`` was 1 and the segment's coded byte count was above ``LIMIT``
at the end of its sizing pass, so with ``LIMIT`` = 0 and ``TRUNC`` = 1 every
segment with at least one coded byte sets the bit. Like ``SEGS``, the bit
counts a header that entered the FIFO: an output or pipeline reset that
flushes the segment afterwards leaves it set, although the segment never
leaves the chip. In release 1.1 and earlier, bit 2 reads 0 and ignores writes.

IRQ_EN
------

Bits 5:0 enable the matching ``STATUS`` bits onto ``irq`` and read back as
written. ``irq`` is 1 while ``STATUS[5:0] & IRQ_EN[5:0]`` is not zero, one
clk_core cycle after the status bit. Bit 2 exists from release 1.2 on.

BIST
----

Writing 1 to bit 0 starts BIST. The start is accepted only while ``CTRL.PIPE_RST``
and ``CTRL.OUT_RST`` are both 1 and BIST is not running. A refused start sets
``STATUS.BIST_REFUSED``. Bit 0 reads as 1 while BIST runs. A run ends with
``STATUS.BIST_DONE``, and with ``STATUS.BIST_FAIL`` and ``STATUS.BIST_MACRO`` if
a macro failed. From the 24th rising ``spi_sck`` of the start write to the
first clk_core edge at which ``STATUS.BIST_DONE`` is 1, a run takes 36,580 to
36,587 core cycles (about 315 us at 8.62 ns and 293 us at 8.0 ns): the
controller leaves idle five or six edges after that ``spi_sck`` edge, and the run
from there to the setting of ``BIST_DONE`` takes 36,575 to 36,580 cycles with the
phase of ``clk_mm`` at the clock mux's two hand-overs. The bench's runs counted
36,583 and 36,584 on release 2.3's RTL (run r16), whose BIST controller and clock
mux 2.4 and 2.5 keep unchanged; the timed BIST run on the routed netlist counts
the same 36,584 and 36,585 cycles on 2.4 and 2.5 as on 2.3 (runs r16 to r18).

SEGS
----

Count of segments whose header entered the output FIFO, modulo 65,536. The
pipeline reset clears it.

Where requests meet
===================

==============================================================  ===================================================
Case                                                            Outcome
==============================================================  ===================================================
SPI write clears a STATUS bit in the cycle its event sets it    the bit stays set
``TRUNCATED`` cleared in the cycle a truncated header is        the bit stays set
counted
``LIMIT`` = 0 with ``TRUNC`` = 1                                every segment with at least one coded byte is
                                                                cut to its header and sets ``TRUNCATED``
output or pipeline reset after a truncated header entered       ``TRUNCATED`` stays set, and ``SEGS`` has counted
the FIFO                                                        the header, though the segment is flushed
LINES written in mid-frame                                      applies from the next frame
LIMIT or TRUNC written in mid-segment                           applies from the next sizing pass that ends, and
                                                                ``TRUNCATED`` follows the flag of each header as
                                                                it is counted
a soft reset bit set during an SPI transaction                  the transaction completes, since SPI and the
                                                                registers see only ``rst_n``
``rst_n`` during an SPI transaction                             the transaction is lost, and the slave waits for
                                                                ``spi_cs_n`` high before the next one
BIST start while BIST runs                                      refused, the run goes on
BIST start without both reset bits                              refused
CTRL reset bits cleared while BIST runs                         the resets stay held by hardware until BIST ends
                                                                and the clock mux is back on clk_mm
pixel and output resets at once                                 each does what it does alone
a soft reset in the first cycle after another ends              each acts alone, no transfer is accepted until
                                                                both have ended
an SPI transaction whose ``spi_cs_n`` falls before the third    ignored, and ``spi_miso`` stays 0, because the
rising clk_core edge after ``rst_n`` rises                      slave starts only after it has seen ``spi_cs_n``
                                                                high, and its synchronizer leaves reset with the
                                                                core's
a transaction whose ``spi_cs_n`` falls from the third edge on   served; ``STATUS`` and ``IRQ_EN`` read 0
a register read or write right after a soft reset ends          served as at any other time, since the registers
                                                                and the SPI slave see only ``rst_n``;
                                                                ``STATUS`` and ``IRQ_EN`` keep their values
``mm_ready`` high while ``mm_valid`` is low                     no transfer
==============================================================  ===================================================
