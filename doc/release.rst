=========================
Didsburo-IDC release 1.0
=========================

Release 1.0 is the chip of commit 87b5d1c, rebuilt from a clean checkout and
signed off whole in run r09 (``runs/r09_release.rst``). Later commits change
documents and run records, and move two repeated pieces of the layout scripts
into procedures. The layout then rebuilds the same ``final.def`` and
``final.v``, byte for byte.

Contents
========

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
=======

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
============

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
==========

None. ``signoff/pending`` is empty.
