=============================================
r12: release 1.2, a change in metal alone
=============================================

Release 1.2 adds ``STATUS[2]`` (TRUNCATED) and ``IRQ_EN[2]`` to the chip of
release 1.1 with no new cell. The RTL, bench and layout scripts of 1.1 stay as
they are. The change is a patch in ``eco/`` that make applies to a copy, the
golden of 1.2, and an ECO script on 1.1's final database (``flow/README.rst``,
*Release 1.2*). This record gives the runs that built and judged it.

Base rebuild
============

The tree at commit 0271cf7 was built from an empty ``build/`` folder in a
clean clone. Its
synthesized netlist and routed DEF have the checksums of r11
(``make base-1v1-check``, ``eco/base_1v1.sha256``):

.. code-block:: text

   synth/idc_chip.v: OK
   pnr/final.def: OK

The GDS stream of a rebuild was not byte-identical to the release's for the
same DEF. The cause was found by comparing two builds of r11's DEF record by
record. KLayout wrote the time of writing into the library header and into
every structure header of each of the three GDS steps, and ``flow/fill.py``
inserted the fill squares of Metal2 to Metal5 and GatPoly in the order in which
its four threads finished their tiles. Everything else was the same: 839
structures in the same order, the same element records in the top cell, and a
XOR of zero on all 54 layers. ``fill.py`` now merges the squares before it
inserts them, which writes them in scan-line order (they never touch), and
writes no time stamps. Two runs from different builds with 4 and 2 threads then
gave the same bytes, and the rebuilt 1.1 GDS has a XOR of zero on every layer
against r11's. Its checksum differs from r11's hand-off GDS, because the order
of the fill records changed once.

The change
==========

``flow/status_truncated.tcl`` took 14 of the 480 spares. The register file's
clusters are ``spare_26`` and ``spare_27``. ``IRQ_EN[2]`` is ``spare_27_flop``
on leaf 5 of the settings registers' gated clock (6 loads before, 7 after). No
clk_core leaf within 150 um of the register file had room under the fanout
limit of 8, so ``STATUS[2]`` is ``spare_12_flop``, 176 um away, on
``clknet_leaf_149__00564_`` (7 loads before, 8 after), with its set and clear
gates from the same cluster. The read terms of ``tx[2]`` sit in ``spare_26``.
The irq term goes into the C input of the NAND3 that feeds the irq flop,
because that NAND3's output runs 276 um on Metal5.

==========  ====  ====
Kind        Used  Left
==========  ====  ====
and2        2     28
aoi21       1     29
buf         0     30
flop        2     28
inv         2     58
mux2        2     28
nand2       3     27
nor2        0     30
oai21       1     29
or2         1     29
xor2        0     30
all         14    346
==========  ====  ====

The 120 tie cells stay. Every net that the change joins stays within the limit
of 8 loads (the script's table in ``status_truncated.log``; the largest are the
clk_core leaf and one scan enable net, at 8). The new flops join chain 2 after
``u_regs.limit[13]`` and chain 3 after ``u_bpe.u_size.sum_groups[0]``, each
between two flops of its own leaf.

Two unused outputs lay under another net's Metal2 and had no way in, as a first
route showed (``spare_27_flop/Q`` under ``_11859_``, an inverter under
``net5263``). The script now takes the other inverter of a cluster where one is
clear and routes such a signal net again with the patch.

Routing
-------

A first version routed every patch net anew. The GDS XOR then showed 9 Metal5
pieces gone, from five patch nets whose 1.1 wire reached Metal5. Three causes:
the irq flop's input net lost its pin, a scan pair's net and the settings
leaf had Metal5 wire, and the router routes anew every net with wire above its
top layer, which was Metal4. The fixes: the irq term at the NAND3's input, the
leaf and scan pair chosen without Metal5 wire where one exists, the 14 nets that
only gain pins kept and extended, and the detailed router given Metal5 as its
top layer with blockages on Metal5 everywhere but holes around the extended
nets' old Metal5 pieces. Of the 44 patch nets, 30 are routed anew and 14
extended, none of whose old pieces went. The route in the scratch database took
6 s.

.. code-block:: text

   patch routing: 26419 nets held as special wiring (448573 shapes), 44 nets to route
   patch routing: Metal5 blocked in 85 rectangles, 6 holes around old wire
   patch routing: antenna violations 0, router violations 0
   patched layout: antenna violations 0, router violations 0

Masks
-----

``make gds-xor-1v2``, 1.2's GDS against the rebuilt 1.1 base, 87 s on 8
threads:

.. code-block:: text

   Metal2.drawing          10/0   metal     2952776    2952869       49.757      123
   Metal2.filler           10/22  metal      215830     215809       87.116       44
   Via1.drawing            19/0   metal     2637647    2637661        0.998       28
   Via4.drawing            66/0   metal      610790     610792        0.072        2
   Metal5.drawing          67/0   metal       59745      59749        0.000        0
   gds-xor: PASS, the base layers match; metal masks that change: Metal2, Via1, Via2,
   Metal3, Via3, Metal4, Via4 (87 s, 8 threads)

Every front-end layer, Metal1, Metal5 and both top metals are the same as
1.1's. The two new Via4 cuts join extended nets to their old Metal5 wire, and
Metal5 only gains four split points inside its old pieces. Fill is redone by the
same ``fill.py`` on the whole die. On the first version of the patch, the fill
squares that differed all lay within 10 um of a changed wire on their own layer,
inside x 1215 to 1597 um and y 1025 to 1270 um; on this one the differing fill
is of the same order (Metal2 44, Metal3 45, Metal4 72 squares), which was not
mapped again.

Sign-off
========

A clean clone of 0271cf7, with the locked limits beside it and ``build/``
linked to an empty cache folder, ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 THREADS=4``: 1.1's base to GDS, the ECO, 1.2's GDS, the sign-off
of ``signoff/idc_1v2.toml`` (28 minutes) and every own check on 1.2.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS idc-1v2: 30 passed; not applicable: rebuilt, levels, faults, record

In that run the four-state check, the timed BIST and the virus activity failed,
because the first own checks ran before anything had built 1.2's ``final.odb``
and ``final.v`` (sign-off reads only the DEF). own-checks-1v2 now builds them
first (commit 29758e8), and the three checks then passed on the same build:
``XPROP PASS``, every BIST run at both SDF corners, ``virus-activity: PASS``.
The other own checks passed in the first pass: base checksums, utilization
(52.13%), clk_mm insertion, IR at 1.25x and the clock buffers (0.210%), the
activity map, pad currents, decap report, mutant proofs, spares, scan flush
(828 cycles a pass), signal layers, named paths and the GDS XOR.

Named paths of 1.2 on the run's parasitics (``make timing-paths-1v2``), in ns:

.. code-block:: text

   event into STATUS[2]       slow  setup  u_framer.ev_segment -> spare_12_flop          6.771
   STATUS[2] into irq         slow  setup  spare_12_flop -> u_regs.irq                   6.095
   STATUS[2] into SPI read    slow  setup  spare_12_flop -> u_spi.tx[2]                  6.700
   IRQ_EN[2] into SPI read    slow  setup  spare_27_flop -> u_spi.tx[2]                  6.846
   hold into STATUS[2]        fast  hold   func 0.834, shift 1.562, bist 0.834
   hold out of STATUS[2]      fast  hold   -> sum_groups[2] SCD, 0.257 in every mode
   hold into IRQ_EN[2]        fast  hold   func 0.782, shift 1.531, bist 0.782
   hold out of IRQ_EN[2]      fast  hold   -> limit[12] SCD, 0.215 in every mode

Before the bench was in the patch, a run of the layout, logic, timing and deck
groups on the main build had given the same figures.

``frozen`` reports 0 cells added, moved, removed or resized. The equivalence
target (``make equivalence`` with the copy's netlist and RTL) also ended
EQUIVALENT.

1.1 against 1.2
---------------

===================================  =============  =============
Figure                               1.1 (r11)      1.2 (r12)
===================================  =============  =============
setup, func slow                     +0.5080        +0.5084
setup, bist slow                     +0.5104        +0.5109
setup, shift slow                    +5.5567        +5.5540
setup, fast (func, bist)             +2.7956        +2.7958
hold, func fast                      +0.1257        +0.1257
hold, bist fast                      +0.1189        +0.1189
hold, shift fast                     +0.1256        +0.1256
hold, slow (every mode)              +0.3377        +0.3377
IR, VDD                              0.137%         0.137%
power in the virus window            36.853 mW      36.859 mW
timed endpoints                      46,946         46,966
wire length                          1,793,967 um   1,795,737 um
vias                                 209,458        209,546
cells placed                         26,285         26,285
spares used                          0              14
DRC, LVS                             0, 26 of 26    0, 26 of 26
===================================  =============  =============

Slack is in ns. No figure of 1.1 moves by more than 3 ps. Shift setup fell by
2.8 ps at the slow corner; its path was not read. The timer counts 20 more
endpoints, which were not listed one by one, and power rose by 6 uW.

Known limits
============

* The decoded register accesses of the base netlist are taken by name, with a
  check of each driver's kind and inputs, not found by their function.
* Fill is rerun over the whole die; that it changes only near the changed wires
  was seen in the XOR, not enforced by the fill step.
* The bench reaches the bit's cycle through ``irq`` and ``SEGS`` at the pins
  only, with one strip type, one clock period and one seed. BIST during a
  truncated segment, a header counted in the cycle of a ``PIPE_RST`` write and
  ``LIMIT`` written as a sizing pass ends are not covered.

Hand-off and release run
========================

``make handoff`` wrote 1.2's views (GDS, LEF, netlists, SPEF, SDC and Liberty at
three corners, with their sha256 in ``build/eco/handoff/manifest.txt``) on the
same build. ``signoff run signoff/idc_1v2.toml --release`` ran on the same build
after the records commit 29758e8, with the recorded figures compared:

.. code-block:: text

   SIGNOFF PASS idc-1v2: 31 passed; not applicable: rebuilt, levels, faults

CI passed on a clean clone of the README commit that followed (11 of 11
steps, about 8 minutes).
