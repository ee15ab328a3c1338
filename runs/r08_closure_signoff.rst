===========================================
r08: whole sign-off of the closure layout
===========================================

Sign-off ran whole (``signoff run signoff/idc.toml -j 8``) on the working
build after the changes of r07, the core ring moved to 6 um from the core, and
the whole-square fill. Its routed DEF and netlist are identical to those of
commit 87b5d1c (r09 rebuilt them from a clean checkout with the same
checksums). The bench and design checks read the working tree, which already
held the ``reset_stall`` run.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed (863 rules with density)
   PASS  lvs          26 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  record       17 of 19 items passed
           fail excepted_endpoints: 664, recorded as 666 (within 0.02)
           fail wire_length_um: 1.7696e+06, recorded as 1.8082e+06 (within 3.62e+04)
   SIGNOFF FAIL idc: 29 passed; failed: record

Every design check passed. ``record`` compares the figures with
``runs/signoff.csv``, which r05 wrote on the old layout: the wire length fell
by 2.1% and two endpoints fewer are excepted, both beyond the recorded
tolerance. The fix is to record the figures again, which the release run r09
does with ``--record``.

The fill's rows (seven fill width and space rules) and the TM2.bR spacing
marker that r06 had left were gone: the whole-square fill and the ring offset
of 6 um each cleared their cause.

Worst paths by mode, corner and clock
=====================================

=====  ======  =====  ========  =======  =========================================================
Mode   Corner  Check  Clock     Slack    Path
=====  ======  =====  ========  =======  =========================================================
func   slow    setup  clk_core  +0.357   ``u_spi.spi_miso`` to port ``spi_miso``
func   slow    setup  clk_mm    +1.846   ``u_mm_if.mm_data[0]`` to port ``mm_data[0]``
func   slow    setup  clk_pix   +17.731  port ``pix_data[9]`` to ``u_pixel_if.data_q[9]``
func   slow    hold   clk_core  +0.212   ``u_size.sig_lengths[55]`` to ``u_sram_sig``
func   slow    hold   clk_mm    +0.325   ``u_out_fifo.rd_bin[4]`` to ``u_sram_out``
func   slow    hold   clk_pix   +0.439   ``data_q[7]`` to ``g_record[1].stored[12]``
func   fast    setup  clk_core  +2.746   ``u_spi.spi_miso`` to port ``spi_miso``
func   fast    setup  clk_mm    +5.406   ``u_mm_if.mm_data[0]`` to port ``mm_data[0]``
func   fast    hold   clk_core  +0.109   ``u_bist.bist_addr[4]`` to ``u_sram_sb2``
func   fast    hold   clk_mm    +0.119   ``u_out_fifo.rd_bin[1]`` to ``u_sram_out``
func   fast    hold   clk_pix   +0.150   ``data_q[7]`` to ``g_record[1].stored[12]``
shift  slow    setup  clk_test  +5.577   falling ``on_core`` to port ``mm_data[1]``
shift  slow    hold   clk_test  +0.212   ``u_size.sig_lengths[55]`` to ``u_sram_sig``
shift  fast    setup  clk_test  +10.213  falling ``on_core`` to port ``mm_data[1]``
shift  fast    hold   clk_test  +0.109   ``u_bist.bist_addr[4]`` to ``u_sram_sb2``
bist   slow    setup  clk_core  +0.358   ``u_spi.spi_miso`` to port ``spi_miso``
bist   slow    hold   clk_mm    +0.449   ``u_sync_mm.stage1`` to ``stage2``
bist   fast    setup  clk_core  +2.746   ``u_spi.spi_miso`` to port ``spi_miso``
bist   fast    hold   clk_core  +0.109   ``u_bist.bist_addr[4]`` to ``u_sram_sb2``
bist   fast    hold   clk_mm    +0.143   ``u_sync_mm.stage1`` to ``stage2``
=====  ======  =====  ========  =======  =========================================================

The setup paths' arrivals and requirements are in ``timing/MODE/CORNER/setup.rpt``
of the run. The SPI output's path is clock pad and tree 2.00 ns, flop 0.38 ns,
two buffers 0.18 ns and the output pad into the board load 3.60 ns, an arrival
of 6.16 ns (45% output delay counted from the mean clock arrival).

Setup is limited by the SPI output, whose 45% output delay counts from the mean
clock arrival, and hold by the memories' hold times at the fast corner, which
the ECO stage keeps above 0.08 ns on the extracted wires. Against r05 setup
moved from +0.372 to +0.358 ns (the gated BIST clock and the ECO's buffers
changed the tree), and hold from +0.047 to +0.109 ns.

Global routing left 4 tracks of overflow on 4 Metal2 edges (tightest area at
(964.8, 820.8) um, 88% of what detailed routing can fill). Detailed routing
ended with 0 violations and 0 antenna faults, so the overflow was not chased.
