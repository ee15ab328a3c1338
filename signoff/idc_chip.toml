# Sign-off of the chip level: what every release shares

# A DEF brings no LEF of its own, so the pad ring's view joins the platform's cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# corners, with the pad ring's Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/idc_func.sdc"]

[[mode]]
name = "func125"
sdc = ["constraints/idc_func125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/idc_bist.sdc"]

# The SRAM models wrap the kit's behaviour and let the bench stick one read bit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/sram_1p_fault_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/sram_1p_fault_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "tb/models/sram_1p_fault_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/models/sram_1p_fault_model.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# ports that the specification's budgets leave out
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

# rst_n is asynchronous and bounded by the crossings' maximum delay
[[timing.port]]
name = "rst_n"
modes = ["func", "func125", "bist"]
driver = "sg13g2_buf_4"

# irq is a level that the host polls or takes as an interrupt
[[timing.port]]
name = "irq"
modes = ["func", "func125", "bist"]
load_ff = 5000

# scan shift and capture on the tester at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_sck", "spi_mosi"]
reason = "SPI is asynchronous to clk_core and oversampled through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func125", "bist"]
reason = "the chip reset asserts asynchronously and is released by each domain's own synchronizer"

# scan, stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement and are compared with scan_en and test_mode held at 0"

# The board's 5 pF lies beyond the output pads' own Liberty limits, though inside their tables.
[[timing.macro_pin]]
name = ["u_pad_mm_data_*/pad", "u_pad_mm_valid/pad", "u_pad_mm_sync/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 5 pF load on every output is above the pad's 2.1 pF limit; the pad's tables reach 30 pF"

# crossings inside the chip
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_if.wr_gray", "u_core.u_out_fifo.wr_gray", "u_core.u_out_fifo.rd_gray", "u_core.u_clock_reset.u_clock_mux.on_mm", "u_core.u_clock_reset.out_hold"]
reason = "Gray pointers of the two FIFOs, the clock mux's enable and the output reset condition into clk_mm, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.pix_hold", "u_core.u_clock_reset.ram_hold", "u_core.u_clock_reset.u_sync_pix.stage2", "u_core.u_clock_reset.u_sync_out_rd.stage2"]
reason = "soft resets, and the pixel and read-side resets' returns, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_if.g_record[*].stored"]
reason = "pixel FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.mux_sel", "u_core.u_clock_reset.u_clock_mux.on_core"]
to = ["u_core.u_clock_reset.u_clock_mux.mm_req_1"]
reason = "the clock mux's request into clk_mm: mux_sel and on_core change in turn during a switch, so the term into the synchronizer changes once and cannot glitch"

[[crossing]]
scheme = "static"
from = ["u_core.u_bist.bist_addr", "u_core.u_bist.bist_ren", "u_core.u_bist.bist_men", "u_core.u_bist.bist_en[8]", "u_core.u_bist.bist_check", "u_core.u_bist.bist_data", "u_core.u_out_fifo.u_sram_out.bist_error"]
reason = "BIST's signals stand still outside a run, and during a run the output macro's read side is on clk_core"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["mm_ready", "u_core.u_mm_if.low_pending", "u_core.u_mm_if.mm_valid", "u_core.u_out_fifo.slot", "u_core.u_out_fifo.head", "u_core.u_out_fifo.tail", "u_core.u_clock_reset.u_out_run_mm.q"]
reason = "while BIST runs the output reset holds the mm port and the FIFO's read side, and out_run_mm, which carries that reset in clk_mm, stays 0, so nothing crosses between them"
