======================
Didsburo-IDC releases
======================

Release 1.2
===========

Release 1.2 is the chip of commit 0271cf7, signed off in run r12
(``runs/r12_release_1_2.rst``). It adds ``STATUS[2]`` (TRUNCATED) and
``IRQ_EN[2]`` (interface, *STATUS* and *IRQ_EN*) as a change in metal alone on
release 1.1's layout, so a controller that polls the registers or takes ``irq``
learns of a segment cut at ``LIMIT``. Nothing else in the chip changes.

* The RTL and bench change is ``eco/status_truncated.patch``, applied by make
  to a copy of ``rtl/``, ``tb/`` and ``design.json``. The frozen sources still
  build 1.1, whose netlist and routed DEF carry r11's checksums.
* The ECO uses 14 spares: two flops, three NAND2, two AND2, two MUX2, two
  inverters, an OR2, an AOI21 and an OAI21, in clusters 12, 26 and 27.
  ``STATUS[2]`` sits on a clk_core leaf 176 um from the register file, because
  no nearer leaf had room under the fanout limit. No cell is added, moved or
  resized, and no hold or antenna repair runs.
* 44 nets change: 30 routed anew, 14 kept and extended. The masks to remake
  are Metal2, Via1, Via2, Metal3, Via3, Metal4 and Via4.
* Chains 2 and 3 each gain a flop, so a scan load takes 628 shift cycles.

==================================  ==========================  ==========================  ==============
Target                              1.1 (r11)                   1.2 (r12)                   Limit
==================================  ==========================  ==========================  ==============
setup, every mode and corner        +0.508 ns                   +0.508 ns                   0
hold, every mode and corner         +0.119 ns                   +0.119 ns                   0
new paths, setup and hold           none                        +6.10 ns, +0.215 ns         0
static drop at the virus power      VDD 0.137%                  VDD 0.137%                  1.6%
clock buffers at 1.25 times         0.210%                      0.210%                      1.5%
power in the virus window           36.85 mW                    36.86 mW                    reported
spare cells used                    none                        14 of 480                   reported
DRC, LVS                            0 markers, 26 of 26         0 markers, 26 of 26         clean
==================================  ==========================  ==========================  ==============

Known limits of 1.2 are the README's open section. Software notes are in the
integration notes (*Release 1.2 for software*). A transaction whose
``spi_cs_n`` falls before the third clk_core edge after ``rst_n`` is ignored,
as in 1.1; the interface now says so.

Release 1.1
===========

Release 1.1 is the chip of commit f3dc8d1, rebuilt from a clean checkout and
signed off whole in run r11 (``runs/r11_release_1_1.rst``). It is a new build
of the frozen RTL of 1.0 with these changes to the layout:

* 480 spare cells in 30 clusters, on a 250 um grid and beside the framer,
  packer, settings registers and mm interface, for changes in metal alone
  (specification, *Spare cells and decap*);
* 2.5 nF of decap in the rows, placed before the detailed route (*Power and IR
  drop*, *Decap*);
* a strap from each of the twelve core supply pads to the core ring, which
  shares the load between the four sides (*Power and IR drop*, *Supply pads*);
* the SPI output's launch flop clocked one tree level early, and the hold ECO
  timed at sign-off's corner capacitance with a 0.13 ns margin.

The timed BIST's SDF is now written at sign-off's corner capacitance on the
built tree and the ``bist`` constraints, and the run records name the worst
register-to-register paths (``make timing-paths``). The SPI tasks of the
gate-level benches and the single-port memory model each exist once, and the
equivalence target is ``make equivalence``.

Every figure of the table is from r09 for 1.0 and from r11 for 1.1.

==================================  ==========================  ==========================  ==============
Target                              1.0 (r09)                   1.1 (r11)                   Limit
==================================  ==========================  ==========================  ==============
setup, every mode and corner        +0.358 ns                   +0.508 ns                   0
hold, every mode and corner         +0.109 ns                   +0.119 ns                   0
segment time                        10,622 core cycles          10,622 core cycles          16,384
workload run                        43,761 core cycles          43,761 core cycles          under 50,000
static drop at the virus power      VDD 0.154%, VSS 0.099%      VDD 0.137%, VSS 0.074%      1.6%
clock buffers at 1.25 times         0.301%                      0.210%                      1.5%
largest supply pad current          7.58 mA                     5.68 mA                     reported
clk_mm insertion, slow              1.21 to 2.00 ns             1.25 to 2.10 ns             3.5 ns
core utilization                    51.95%                      52.13%, 52.34% with spares  52%
spare cells                         none                        480 in 30 clusters          1 to 2%
decap                               none                        2.50 nF                     reported
power in the virus window           36.78 mW                    36.85 mW                    reported
DRC, LVS                            0 markers, 26 of 26         0 markers, 26 of 26         clean
coverage                            100%, 100%                  100%, 100%                  90%
mutants caught                      27 of 30, 20 of 20          27 of 30, 20 of 20          26, 14
==================================  ==========================  ==========================  ==============

Setup rose by 0.150 ns (+0.358 to +0.508 ns) because the SPI output's launch flop now takes its clock
one level up the tree, and the worst setup path is inside the transform. Hold
rose by 0.010 ns (+0.109 to +0.119 ns) with the ECO's corner capacitance and wider margin. The known
limits of 1.1 are those of the README's open section. Those of 1.0 below still
hold, but for the north and south pads, which now have straps of their own, and
the timed BIST, whose corners now differ in their wire capacitance as sign-off's
do.

Release 1.0
===========

Release 1.0 is the chip of commit 87b5d1c, rebuilt from a clean checkout and
signed off whole in run r09 (``runs/r09_release.rst``). Later commits change
documents and run records, and move two repeated pieces of the layout scripts
into procedures. The layout then rebuilds the same ``final.def`` and
``final.v``, byte for byte.

Contents
--------

The repository holds the RTL and its testbench, the bit-exact model, the
constraints for ``func``, ``shift`` and ``bist``, the layout flow from the
synthesized netlist to the filled GDS with its ECO stage, the sign-off
configuration and the project's own checks. ``make signoff`` rebuilds and
judges it, and ``make handoff`` writes the views that chip integration takes:

=========================  ==================================================
File in ``build/handoff``  Contents
=========================  ==================================================
``idc_chip.gds``           filled layout with seal ring
``idc_chip.lef``           abstract of the chip, pins on the pads' Metal5
``idc_chip.v``             routed netlist
``idc_chip_pg.v``          routed netlist with supply pins
``idc_chip_*.spef``        parasitics at the slow, typical and fast corners
``idc_*.sdc``              constraints of each mode, written by the timer
``idc_chip_*.lib``         timing models at the three corners
``manifest.txt``           size and SHA-256 of each file
=========================  ==================================================

None of these is committed. The manifest of the release build is in the run
record.

Figures
-------

Every figure is from r09 unless another run is named.

==================================  ====================================  ======================
Target                              Result                                Limit
==================================  ====================================  ======================
setup, every mode and corner        +0.358 ns (SPI output, func, slow)    0
hold, every mode and corner         +0.109 ns (memory pin, fast)          0
segment time                        10,622 core cycles                    16,384
workload run                        43,761 core cycles                    under 50,000
static drop at the virus power      VDD 0.154%, VSS 0.099%                1.6%
same at 1.25 times                  VDD 0.192%, VSS 0.123%                2%
clock buffers at 1.25 times         0.301% (``clkbuf_leaf_1__00564_``)    1.5%
clk_mm insertion                    1.21 to 2.00 ns slow                  3.5 ns
core utilization                    51.95%                                52%
die area                            5,294,601 um2                         5,294,601 um2
power in the virus window           36.78 mW, 26.42 mW of it in the core  reported
DRC, LVS                            0 markers, 26 of 26 items             clean
coverage                            100% of lines and branches            90%
mutants caught                      27 of 30 and 20 of 20                 26, 14
==================================  ====================================  ======================

Memory BIST passes on all nine macros on the routed netlist at zero delay in
sign-off and with SDF at the slow and fast corners (``make bist-netlist``), and
a stuck bit put into each macro in turn is reported as that macro. The power
and drop figures of the memories rest on their abstract views and typical-only
Liberty, so they are estimates.

Known limits
------------

* The three mutant survivors are proved to change no output under assumptions
  that ``tb/README.rst`` lists, not killed by a test.
* The scan flush runs without delays and checks one bit per falling-edge tail
  flop per capture. No ATPG patterns exist.
* The timed BIST run uses one extraction for both corners.
* The timing models leave out the 5% OCV on clock-to-output, which the
  integrator applies with ``set_timing_derate``.
* Metal2 fill stands at 35.9% against its 35% minimum.
* The north and south supply pads reach the core ring through the pad ring's
  own rails, not through straps of their own.

Open items
----------

None. ``signoff/pending`` is empty.
