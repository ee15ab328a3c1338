==================
Integration notes
==================

Didsburo-IDC is delivered as a padded die, 2,301 um square, with 16 pads on each
side. Integration is therefore at the package, the board and the test floor.
These notes give what they need beyond the ports and registers of the
*Didsburo-IDC interface*. The figures are those of release 2.5, the layout
handed off: unless a figure names another run, it comes from run r18 in
``runs/``, the whole sign-off and own checks of a clean checkout of commit
7592a98.

Pad ring
========

The kit's pad cells are 80 um wide and 180 um deep, and its corner cells are
180 um square. The table gives the centre of each pad cell, measured from the
die's lower-left corner. West and east run from south to north, north and south
from west to east, as in the specification (*Pads and floorplan*). The table
is generated from the routed DEF by ``make pad-table``, so it has to be rebuilt
whenever the ring changes.

.. include:: pad_table.rst

Each side has at least one core VDD and one core VSS pad. The pad ring's own VDD
and VSS rails run through every pad cell and join all twelve. Each of the twelve
also has a strap of its own from its supply pin to the core ring, and the core
ring takes further straps from the pad ring's rails on the east and west sides.
The current that each pad carries at the power virus is in the *Power and IR
drop* document, under *Supply pads*. The west side has no
pad-ring supply pad. Its 14 input pads take IOVDD and IOVSS through the abutted
ring from the other sides.

Supplies
========

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. The chip is
timed at three corners.

=======  ======  ======  ===========
Corner   VDD     IOVDD   Temperature
=======  ======  ======  ===========
slow     1.08 V  3.0 V   125 C
typical  1.20 V  3.3 V   25 C
fast     1.32 V  3.6 V   -40 C
=======  ======  ======  ===========

A corner's voltage is the one at the cells. The static drop on the chip at 1.25
times the power-virus power is 0.234% on VDD and 0.074% on VSS, 3.7 mV
together (r18, ``make ir-check``), so the package and board must keep at least
1.084 V between the VDD and VSS pads for the slow corner to hold. The chip takes
31.26 mW in the power-virus window at 116 MHz, 20.90 mW of it in the core and
10.36 mW in the pads (r18, sign-off power, typical corner).

Power-up and reset
==================

The specification sets no order between the core and pad-ring supplies. The
board holds ``rst_n`` low while both come up, then starts the three clocks in
any order, since they are asynchronous. The sequence is then:

1. Keep ``rst_n`` low for at least 200 ns with all three clocks running. It
   asserts at once everywhere.
2. Release ``rst_n``. Each clock domain leaves reset through a two-flop
   synchronizer, two edges of its clock after the release.
3. Keep ``spi_cs_n`` high across the release. The SPI slave starts its first
   transaction only after it has seen ``spi_cs_n`` high.
4. Write ``LINES``, ``LIMIT``, ``CTRL.TRUNC`` and ``IRQ_EN`` as needed. Capture
   starts at the next rising ``pix_fval``, so the detector may be in mid-frame
   when the chip leaves reset.

The three soft resets are bits of ``CTRL`` and are held while the bit is 1. What
each clears is in the specification (*Resets*).

==================  ===========================  ===================================
Reset               Minimum length               Notes
==================  ===========================  ===================================
``rst_n`` pad       200 ns, all clocks running   also resets the registers and SPI
``CTRL.PIX_RST``    4 clk_pix cycles (138 ns)    capture and the pixel FIFO
``CTRL.PIPE_RST``   4 clk_pix cycles (138 ns)    implies the pixel and output resets
``CTRL.OUT_RST``    4 clk_pix cycles (138 ns)    output FIFO and the mm port
==================  ===========================  ===================================

A soft reset set by one SPI write and cleared by the next is always longer than
its minimum, because the two writes take effect at least 2 us apart. With
``test_mode`` at 1 the synchronizers are bypassed and all resets follow ``rst_n``
directly.

Board timing
============

The budgets below are those of the constraints (``constraints/idc_ports.sdc``)
and the specification (*Budgets*). The slack is the worst of the ``func``,
``func125`` and ``bist`` modes over the three corners in r18, read from
sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``), and the last column
turns it into what the board may use at the chip's pads. The pixel and mm
figures are taken against the rising edge of the port's clock at its pad, and
are the same in both grades.

===================  ================================  ==============  ===============================================
Path                 Budget                            Slack (r18)     Left to the board
===================  ================================  ==============  ===============================================
pixel inputs, setup  *Pixel port* of the interface     +17.79 ns slow  data may arrive until 32.79 ns after the edge,
                                                                       1.69 ns before the next one
pixel inputs, hold   the same delay as its minimum     +14.28 ns slow  data may change from 0.72 ns after the edge
mm outputs, setup    *Mass-memory port*, less 0.75 ns  +0.88 ns slow   outputs are valid 7.12 ns after the edge, so
                     of uncertainty                                    board and memory may take 17.13 ns
mm outputs, hold     no minimum output delay           +1.84 ns fast   the memory's hold and board skew may reach 1.84 ns
``mm_ready``, setup  *Mass-memory port*                +6.32 ns slow   ``mm_ready`` may arrive until 22.57 ns after the
                                                                       edge
``mm_ready``, hold   *Mass-memory port*                +1.61 ns fast   ``mm_ready`` may change from 0.39 ns after the edge
SPI inputs           45% of the core period from the   +1.09 ns slow   the master keeps to *SPI port* of the interface
                     mean clock arrival at the         (8.0 ns),
                     registers                         +1.42 ns
                                                       (8.62 ns)
``spi_miso``         the same 45%, into 5 pF           +0.42 ns slow   about 11 ns of the low ``spi_sck`` phase at
                                                       (8.0 ns),       8.62 ns (below)
                                                       +0.74 ns
                                                       (8.62 ns)
===================  ================================  ==============  ===============================================

The pixel figures come from ``pix_fval`` and ``pix_data[6]``, the mm output
figures from ``mm_data[2]`` and ``mm_sync``, and the SPI input figure from
``spi_cs_n``. The sign-off reports keep the worst path at each endpoint, and
the ``mm_ready`` hold paths are not among them, so their figure comes from
``make timing-paths-modes`` on the same parasitics (``mm_ready`` to
``mm_valid``, in ``func``, ``func125`` and ``bist`` alike).

The SPI inputs are oversampled by clk_core, so their budget is one on the core
clock and not on the master. ``spi_miso`` changes on the second clk_core edge
after the edge that first samples a falling ``spi_sck``. With the input and
output pad paths of the slow corner, that is about 34 ns after the falling
``spi_sck`` at the pad at 8.62 ns, and less at 8.0 ns. A master at 10 MHz
samples ``spi_miso`` at least 45 ns after that edge, so about 11 ns are left for
the board and the master's setup. The ``spi_miso`` path is also the chip's
worst setup path in r18, in both grades.

The clk_mm insertion delay from its pad, on which the mm budgets rest, is
checked by ``make clk-mm-insertion`` against 3.5 ns.

=======  =======================  =======
Corner   clk_mm insertion (r18)   Limit
=======  =======================  =======
slow     1.466 to 2.316 ns        3.5 ns
typical  0.922 to 1.466 ns        3.5 ns
fast     0.611 to 0.967 ns        3.5 ns
=======  =======================  =======

``irq`` is a level that the processor samples on its own clock, and ``rst_n``
is asynchronous. Both are only bounded inside the chip, to 8.0 ns, with slacks
of +2.99 ns and +4.07 ns at the slow corner in r18. On the flight board,
``test_mode`` and ``scan_en`` are tied to 0.

Scan test
=========

Scan is full, in eight chains, each within one clock domain. The tester drives
``test_mode`` at 1 throughout, which bypasses the reset synchronizers, forces the
output macro's read side onto clk_mm and routes the scan outputs to
``mm_data[7:0]``. ``scan_en`` at 1 shifts and at 0 captures. All three clock pads
take one 20 MHz tester clock, in phase.

=====  ========  =================  =================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Chain  Clock     Scan in            Scan out           1.1         1.2         2.0         2.1         2.2         2.3         2.4         2.5
=====  ========  =================  =================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
0      clk_core  ``pix_data[0]``    ``mm_data[0]``     626, 626    626, 626    626, 626    626, 626    626, 626    627, 627    627, 627    627, 627
1      clk_core  ``pix_data[1]``    ``mm_data[1]``     627, 626    627, 626    627, 626    627, 626    627, 626    627, 626    627, 626    627, 626
2      clk_core  ``pix_data[2]``    ``mm_data[2]``     626, 626    627, 627    627, 627    627, 627    627, 627    627, 627    628, 628    628, 628
3      clk_core  ``pix_data[3]``    ``mm_data[3]``     627, 627    628, 628    627, 627    627, 627    627, 627    627, 627    627, 627    627, 627
4      clk_core  ``pix_data[4]``    ``mm_data[4]``     626, 626    626, 626    627, 627    627, 627    627, 627    627, 627    627, 627    627, 627
5      clk_core  ``pix_data[5]``    ``mm_data[5]``     627, 627    627, 627    627, 627    627, 627    627, 627    628, 628    628, 628    628, 628
6      clk_pix   ``pix_data[6]``    ``mm_data[6]``     155, 155    155, 155    155, 155    155, 155    155, 155    155, 155    155, 155    155, 155
7      clk_mm    ``pix_data[7]``    ``mm_data[7]``     280, 279    280, 279    280, 279    280, 279    280, 279    280, 279    280, 279    280, 279
=====  ========  =================  =================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Each release column gives the chain's flops and its shift cycles. The chains of
1.1 hold all 4,194 flops (r09, r11). Release 1.2 adds ``IRQ_EN[2]`` to chain 2
after ``u_regs.limit[3]`` and ``STATUS[2]`` to chain 3 after
``u_bpe.u_size.sum_groups[0]``, so a load or unload of its 4,196 flops takes
628 shift cycles (r12), where 1.1 takes 627. Release 2.0 has the same 4,196
flops, but its layout stitches them anew and the clock tree stage orders each
chain again by clock arrival. Its longest chains take 627 cycles (r13), and
its order is that of ``build/pnr/scan_chains.txt``, so the test program of 1.2
does not apply to it. Release 2.1 keeps 2.0's chains and their lengths, but
its tree stage orders each chain by the hold slack of its links, so it has an
order of its own, again in ``scan_chains.txt``. Release 2.2 keeps 2.1's
lengths in a new order (r15). Release 2.3 has 4,198 flops: the two of the
output reset's way into clk_mm (``u_out_run_mm``) and the two that tell the
output FIFO's write side that its read side is in reset (``u_out_rd_running``)
are new, and the clk_mm reset synchronizer that only ``rst_n`` cleared
(``u_sync_mm_hard``) is gone, since ``u_sync_mm`` now serves alone. Its
longest chain takes 628 shift cycles (r16). Release 2.4 has 4,199 flops, with
the register of the output reset's request (``out_req``) new; its longest
chains take 628 shift cycles (r17), and its order is that of
``build/pnr/scan_chains.txt``. Release 2.5 keeps 2.4's chains in 2.4's order,
since its layout is 2.4's up to the last hold repair (r18). The rebuilds list their chains in their own
build folders (*Releases* in the README).

The two falling-edge flops of the BIST clock mux (``on_core`` and ``on_mm``) end
chains 1 and 7, right before the scan output. They add no shift cycle. Each
captures at the falling edge of the capture cycle, and its value is on the scan
output at that cycle's strobe, before the next falling edge shifts the chain
into it. The stitching decides which chains hold them, so the table has to be
read again from the chain list after each layout.

The tester changes its inputs 1 to 4 ns after the clock edge and strobes the
outputs 10 ns before the next one (``constraints/idc_scan_ports.sdc``). The
``shift`` mode times shift and capture together, with ``scan_en`` and ``rst_n``
live.

================================  ==============  ==============
Path in ``shift`` (r18)           Setup slack     Hold slack
================================  ==============  ==============
pixel inputs, the scan inputs     +43.69 ns slow  +0.24 ns slow
SPI inputs and ``mm_ready``       +42.82 ns slow  +0.19 ns slow
``scan_en``                       +19.23 ns slow  +0.28 ns slow
``rst_n`` (recovery, removal)     +17.60 ns slow  +1.04 ns fast
outputs to the strobe             +5.60 ns slow   +1.84 ns fast
whole mode                        +5.60 ns slow   +0.124 ns fast
================================  ==============  ==============

So an input may change as early as about 0.8 ns after the clock edge, and the
scan outputs of the rising-edge flops settle about 10.4 ns after it. The two
falling-edge tail flops drive ``mm_data[1]`` and ``mm_data[7]`` from the falling
edge, so those outputs settle about 9.4 ns after it and leave the worst setup
slack of the mode. The ``scan_en`` setup path ends at ``on_mm``, which leaves it
half a cycle. ``scan_en`` reaches the core through an AND with ``test_mode``
beside the pads, so the tester's ``test_mode`` at 1 passes it and the flight
board's 0 holds every chain and clock gate in function. The scan flush bench
(*Scan flush and unknown checks*) shifts all eight chains of the routed
netlist and checks the captured values of both tail flops at the capture
cycle's strobe (``make scan-flush``, r18). No ATPG patterns exist yet.

Release 1.2 for software
========================

Release 1.2 makes a segment cut at ``LIMIT`` visible at the registers. Software
that knows only 1.1 keeps working: bit 2 of ``STATUS`` and of ``IRQ_EN`` read 0
after reset, as before, and nothing else moved.

* ``STATUS[2]`` (``TRUNCATED``) is set when a header with its truncated flag
  enters the output, in the cycle that ``SEGS`` counts it, and is cleared by
  writing 1 to it. A write of 0xFFFF to ``STATUS``, which cleared every status
  bit in 1.1, now clears this one too.
* ``IRQ_EN[2]`` enables it onto ``irq``. In 1.1 the bit ignored writes, so a
  driver that writes 0xFFFF to ``IRQ_EN`` now also gets an interrupt for each
  truncated segment.
* ``ID`` still reads 0x1DC1. Software tells 1.2 from 1.1 by writing 1 to
  ``IRQ_EN[2]`` and reading it back: 1.1 returns 0.
* The bit stays set when an output or pipeline reset flushes the segment after
  its header entered the output FIFO, as ``SEGS`` counts that header too.

Release 2.0
===========

Release 2.0 is a new layout of release 1.2's chip on the same die. Its pad ring,
pads, pin order and ports are 1.1's, and sign-off's frozen check compares them
with 1.1's rebuilt layout (r13), so the package and board of 1.1 and 1.2 take it
without change. Its pad cells stand where 1.1's do, so the pad table above holds
for all three releases. The supplies, the reset sequence, the port budgets and
the constraints are unchanged too. The slacks of 2.0 against them are in run
r13.

Software sees 1.2's registers, as described under *Release 1.2 for software*.
``ID`` reads 0x1DC1 in 2.0 as in 1.1 and 1.2, and no register differs between
1.2 and 2.0, so software cannot tell them apart and has no need to. It can
still tell 1.1 from both by reading back ``IRQ_EN[2]``.

``make handoff`` now writes the views of 2.0 into ``build/handoff``, with the
same files as before. The views of 1.2 are those that the ``make handoff`` of
its release commit, 5551ba6, writes.

The scan chains of 2.0 differ from those of 1.2 in order and in the lengths of
chains 3 and 4 (*Scan test*), so a test program must be made from 2.0's own
chain list.

Release 2.1
===========

Release 2.1 is a new layout of 2.0's function on the same die, with clock gates
on the registers that sit idle or load seldom. Its pad ring, pads, pin order
and ports are those of 2.0 and 1.1, and sign-off's frozen check compares them
with 2.0's rebuilt layout (r14), so the package and board take it without
change. The pad table, the supplies, the reset sequence, the port budgets and
the constraints are unchanged, and software sees the registers of 1.2 and 2.0.
The slacks of 2.1 against the constraints and its clk_mm insertion are in run
r14.

``make handoff`` writes the views of 2.1 into ``build/handoff``, with the same
files as before. The views of 2.0 are those that the ``make handoff`` of its
release commit, a352739, writes. A test program must be made from 2.1's own
chain list, because its chain order differs from 2.0's.

Release 2.2
===========

Release 2.2 is a new layout of 2.1's function on the same die and comes in two
speed grades. Its pad ring, pads, pin order and ports are those of 2.1 and 1.1,
and sign-off's frozen check compares them with 2.1's rebuilt layout (r15), so
the package and board take it without change. Software sees the registers of
1.2, 2.0 and 2.1.

=========  ==================  ======================================================
Grade      clk_core            Constraints for the integrator
=========  ==================  ======================================================
nominal    8.62 ns (116 MHz)   ``idc_func.sdc``, with ``idc_shift.sdc`` and ``idc_bist.sdc``
fast       8.0 ns (125 MHz)    ``idc_func125.sdc``, with ``idc_shift.sdc`` and ``idc_bist.sdc``
=========  ==================  ======================================================

Parts that pass a 125 MHz screen are the fast grade. The pixel clock (29 MHz)
and the mass-memory clock (40 MHz) are the same in both, and so are the pixel,
mass-memory and SPI budgets: the SPI budget is 45% of the core period from the
registers' mean clock arrival, 3.879 ns at 116 MHz and 3.6 ns at 125 MHz. BIST
runs on the board's core clock, so ``idc_bist.sdc`` is written at 8.0 ns, which
covers BIST at 116 MHz as well. The crossings, ``rst_n`` and ``irq`` are
bounded to 8.0 ns in every mode. ``make handoff`` writes the SDC of each of the
four modes from the routed layout, with the SPI budgets as plain delays against
a reference register's clock pin, and the Liberty models at three corners. The
models are written under ``idc_func.sdc``, so their clock period is the nominal
grade's. A fast-grade integration times the chip with ``idc_func125.sdc`` on the
netlist and SPEF of the hand-off rather than with the models.

A noise segment takes about as long in either grade, because the 40 MHz port
drains it: 11,358 core cycles at 8.0 ns against 10,622 at 8.62 ns (91 us
against 92 us). The fast grade's virus power and static drop are estimates
beside sign-off's, which stays on the requirements' load at 116 MHz
(``doc/power.rst``, *The fast grade*). A test program must be made from 2.2's
own chain list.

Release 2.3
===========

Release 2.3 is a new layout of 2.2's function with two mends at the ports, in
the same two speed grades. Its pad ring, pads, pin order and ports are those
of 2.2 and 1.1, and sign-off's frozen check compares them with 2.2's rebuilt
layout (r16), so the package and board take it without change. The
constraints, budgets and grades are 2.2's, and software sees the registers of
1.2 to 2.2.

* An output or pipeline reset, and BIST's hold of the output reset, stop the
  mass-memory port at a rising ``clk_mm`` edge, the fourth to sixth after the
  24th rising ``spi_sck`` of the write (*Mass-memory port* of the interface).
  With ``test_mode`` at 0, ``mm_valid``, ``mm_sync`` and ``mm_data`` change
  only at rising ``clk_mm`` edges, and only ``rst_n`` clears them between
  edges, so the memory sees the held half-word or the idle port, never a
  change inside its window. Up to 2.2 such a reset cleared them at a clk_core
  edge, up to 25 ns after the last clk_mm edge.
* ``scan_en`` passes an AND with ``test_mode`` beside the pads, so ``scan_en``
  at 1 with ``test_mode`` at 0 changes nothing. Up to 2.2 it opened every clock
  gate and shifted every chain.

The views of 2.3 are those that the ``make handoff`` of its release commit,
01ad0e3, writes. A test program must be made from 2.3's own chain list (*Scan
test*).

Release 2.4
===========

Release 2.4 is a new layout of 2.3 with one mend at the output reset, in the
same two speed grades. Its pad ring, pads, pin order and ports are those of 2.3
and 1.1, and sign-off's frozen check compares them with 2.3's rebuilt layout
(r17), so the package and board take it without change. The constraints,
budgets, grades and registers are 2.3's.

* An output or pipeline reset ends with the SPI write that clears its bit. A
  strip captured after that write is kept and its segment is sent, also when
  the reset was written and cleared while ``clk_mm`` was stopped: the port
  stops and restarts once ``clk_mm`` runs, and the segment follows the restart,
  starting with its header. In 2.3 such a strip was coded and lost, and
  neither ``SEGS`` nor ``STATUS.OVERRUN`` showed it.

The views of 2.4 are those that the ``make handoff`` of its release commit,
a0b24ab, writes.

Release 2.5
===========

Release 2.5 is a new mask set of 2.4's design with one mend in the core's
supply grid, in the same two speed grades. Its pad ring, pads, pin order and
ports are those of 2.4, 2.3 and 1.1, and sign-off's frozen check compares them
with 2.3's rebuilt layout (r18), so the package and board take it without
change. The constraints, budgets, grades, registers and scan chains are 2.4's.

* The top TopMetal2 strap of the core grid keeps 5.24 um from the core ring
  beside it, where 2.4's kept 4.24 um, under the kit's 5 um (rule TM2.bR).
  Nothing at the pads, ports or registers changes. The slacks of *Board
  timing* are 2.4's to the last digit given, and the clk_mm insertion moved by
  1 ps.

``make handoff`` writes the views of 2.5 into ``build/handoff``, with the same
files as before. 2.5's chain list is 2.4's, so 2.4's test program applies.

Memory BIST
===========

BIST tests the nine memories over SPI at the core clock, with ``test_mode`` at
0, so it can also run on the flight board. clk_core and clk_mm must both run,
because the output macro's read clock is handed from clk_mm to clk_core and back.
The register fields are in the interface (*Registers*), and each write below is
also given as its 24-bit SPI word.

1. Write 0x0006 to ``CTRL`` (``0x810006``). This sets ``PIPE_RST`` and
   ``OUT_RST``, without which a start is refused.
2. Clear bits 5:3 of ``STATUS`` by writing 0x0038 (``0x840038``). To be told
   of the end by ``irq``, write 0x0010 to ``IRQ_EN`` (``0x850010``).
3. Write 0x0001 to ``BIST`` (``0x860001``).
4. Wait for ``irq``, or read ``STATUS`` (``0x040000``) until ``BIST_DONE`` is
   set. A run takes the time given in the interface (*BIST*).
5. Read the result from ``STATUS`` as below.
6. Write 0x0000 to ``CTRL`` (``0x810000``). The hardware holds the pipeline
   and output resets until the clock mux is back on clk_mm, so the bits may be
   cleared as soon as ``BIST_DONE`` is seen.

=================================  =============================  =============
``STATUS`` bits 15:12 and 5:3      Meaning                        Example value
=================================  =============================  =============
``BIST_DONE`` alone                every macro passed             0x0010
``BIST_DONE``, ``BIST_FAIL``       macro ``BIST_MACRO`` failed    0x4030 (SB1)
                                   first
``BIST_REFUSED`` alone             the start was refused          0x0008
=================================  =============================  =============

The macro index follows the test order of the specification (*Modes and test*),
from 0 for L1 to 8 for OUT, so 3 to 6 are SB0 to SB3 and 7 is SIG.

Sign-off state
==============

Release 2.5 is signed off in both grades. The whole sign-off r18 of a clean
checkout of commit 7592a98 ends with ``SIGNOFF PASS``, with setup +0.418 ns in
``func125`` (``spi_miso``), +0.427 ns in ``bist`` and +0.740 ns in ``func``,
and hold +0.124 ns, and ``signoff run --release`` on its records commit c510658
ends with ``SIGNOFF PASS`` (32 checks passed). ``make wide-space`` finds no
TopMetal2 space under the kit's TM2.bR in its GDS. The locked bench's ``spi`` run
at 8.0 ns is open (``tb/pending``), for a reason of the bench given in the
README (*Open*). Two points are not covered by any check:

====================  ===========================================================  =====
Point                 State                                                        Run
====================  ===========================================================  =====
``mm_ready`` hold     only in ``make timing-paths-modes`` (*Board timing*)         r18
scan patterns         only the flush runs, with no ATPG and no fault coverage      r18
====================  ===========================================================  =====

The README gives the whole table of targets and results.
