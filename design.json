{
  "top": "idc_chip",
  "files": [
    "rtl/idc_sync.v",
    "rtl/idc_reset_sync.v",
    "rtl/idc_clock_gate.v",
    "rtl/idc_clock_mux.v",
    "rtl/idc_sram_1p.v",
    "rtl/idc_sram_2p.v",
    "rtl/idc_clock_reset.v",
    "rtl/idc_spi.v",
    "rtl/idc_regs.v",
    "rtl/idc_bist.v",
    "rtl/idc_pixel_if.v",
    "rtl/idc_dwt_lift.v",
    "rtl/idc_dwt_col1.v",
    "rtl/idc_dwt_col2.v",
    "rtl/idc_dwt_col3.v",
    "rtl/idc_dwt.v",
    "rtl/idc_strip_asm.v",
    "rtl/idc_strip_store.v",
    "rtl/idc_bpe_size.v",
    "rtl/idc_bpe_block.v",
    "rtl/idc_bpe_half.v",
    "rtl/idc_bpe_code.v",
    "rtl/idc_bpe_fifo.v",
    "rtl/idc_bpe.v",
    "rtl/idc_packer.v",
    "rtl/idc_framer.v",
    "rtl/idc_out_fifo.v",
    "rtl/idc_mm_if.v",
    "rtl/idc_core.v",
    "rtl/idc_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "clk_pix",
      "period_ns": 34.48,
      "target_ns": 34.48
    },
    {
      "port": "clk_mm",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "idc_tb",
    "files": [
      "tb/idc_tb_pkg.sv",
      "tb/idc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=stalls",
      "+test=spi",
      "+test=reset_pix",
      "+test=reset_pipe",
      "+test=reset_out",
      "+test=reset_stall",
      "+test=framing",
      "+test=frames",
      "+test=bist",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/idc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
