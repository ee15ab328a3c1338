====================================================================
r07: ports on Metal5, hold ECO, idle clock gates, falling scan tails
====================================================================

Four changes after r05 and r06 were judged with partial sign-off runs on the
routed layout, each in a folder of its own, before the pad ring fix of r08.

Ports on the pads' Metal5
=========================

r05 left ``routing`` open on ``top_layer``: the 44 signal ports sat on the bond
pads' TopMetal2, which the check counts as routing above Metal5. The pad cell's
``pad`` pin has the same rectangle on Metal2 to TopMetal2, so the floorplan now
puts each signal port on its Metal5 rectangle (commit ada72fb). On that layout,
with the GDS streamed without fill:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  slack        63 of 63 items passed
   figures: setup_slack_ns=0.34595 hold_slack_ns=0.000823

The ``tool:`` row for ``top_layer`` left ``signoff/pending``.

Hold on the extracted wires
===========================

The same run showed hold nearly used up at one memory pin, in every mode at
the fast corner:

.. code-block:: text

   bist_addr[0]$_DFF_PN0_/Q -> u_sram_sb2.g_512x64.u_macro/A_BIST_ADDR[0]
   arrival 1.1951  required 1.1942  slack +0.0008 ns
   (library hold 0.333, clock at A_BIST_CLK 0.876 through clkbuf_leaf_75)

The flow had repaired hold to 0.1 ns on the routes' estimate and reported
+0.10 ns there, so the estimate read this path about 0.1 ns better than the
extraction. Why the path came out tighter than r05's worst (+0.047 ns,
elsewhere) was not traced further. A new
``eco`` stage extracts the routed database with the kit's rules, repairs hold
to 0.08 ns on the extraction in every mode, and routes only the nets of new or
moved cells (248 hold buffers, 623 nets, 0 router and 0 antenna violations).

=========================  ================  ================
Figure                     Before the stage  After the stage
=========================  ================  ================
extracted hold, flow       +0.024 ns         +0.125 ns
extracted setup, flow      +0.233 ns         +0.233 ns
sign-off hold              +0.0008 ns        +0.116 ns
sign-off setup             +0.346 ns         +0.346 ns
=========================  ================  ================

Sign-off's worst paths after the stage (``--only slack,...``):

=====  ======  =====  ========  =======  ========================================================
Mode   Corner  Check  Clock     Slack    Path
=====  ======  =====  ========  =======  ========================================================
func   slow    setup  clk_core  +0.346   ``u_spi.spi_miso`` to port ``spi_miso``
func   slow    setup  clk_mm    +1.810   ``u_mm_if.mm_data[0]`` to port ``mm_data[0]``
func   fast    hold   clk_mm    +0.116   ``u_out_fifo.rd_bin[8]`` to ``u_sram_out``
func   fast    hold   clk_core  +0.118   ``u_size.sig_lengths[52]`` to ``u_sram_sig``
shift  slow    setup  clk_test  +5.596   ``on_core`` (falling) to port ``mm_data[1]``
shift  fast    hold   clk_test  +0.116   ``u_out_fifo.rd_bin[8]`` to ``u_sram_out``
=====  ======  =====  ========  =======  ========================================================

Clock gates on idle logic
=========================

r05's power table (``power/instances.tsv``) had the register and BIST flops at
about 5 uW each in the virus window, against 1.2 uW in the gated transform,
because their clock ran every cycle while their logic was idle. The settings
registers now clock only on a write and the BIST controller only from its start
to the cycle after ``bist_done`` (commit 0690957). The SPI oversampling flops
keep their free clock. Both gates also open in reset, because a two-state
simulation that starts in reset otherwise never applies the reset values (the
first try failed the bench's ``spi`` run: LINES read 0 after reset).

==========================  =========  ============
Sign-off power, virus       r05        after
==========================  =========  ============
``u_regs``                  0.274 mW   0.116 mW
``u_bist``                  0.309 mW   0.002 mW
``u_spi`` (ungated)         0.354 mW   0.358 mW
chip                        37.44 mW   36.77 mW
==========================  =========  ============

The "after" column is ``--only power,ir`` on the layout with the ECO stage and
before the ring fix of r08, so the chip's total also carries the ECO's hold
buffers and the new tree. The gates save about 0.47 mW, 1.3% of the chip, and
take the densest spot of the activity map out of the register and BIST blocks.

Falling-edge flops at the chain tails
=====================================

The two falling-edge flops of the BIST clock mux stood first on their chains.
In the capture cycle the flop after them captured instead of shifting, and the
next falling edge overwrote their value, so it never reached a scan output. They
now end their chains, and the capture cycle's strobe sees them:

.. code-block:: text

   flush_final: chain 1 tail: ...u_clock_mux.on_core$_DFF_NN0_ shifted in 1, captured 1, mm_data[1] 1 at the capture strobe
   flush_final: chain 7 tail: ...u_clock_mux.on_mm$_DFF_NN0_ shifted in 1, captured 1, mm_data[7] 1 at the capture strobe
   scan-flush-selftest: PASS, the inverse of each captured value was caught

The half-cycle path from a tail flop to its scan output is now the worst in
``shift`` (+5.60 ns slow, against about 11 ns before), still far inside the
tester's 50 ns.

Not run here
============

DRC, IR and the function checks were left to the whole runs of r08.
