# IHP SG13G2 views: technology, cells, pads and the memories of the plan

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set lef_files [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef]
foreach memory $memories {
  lappend lef_files $kit/sg13g2_sram/lef/$memory.lef
}

set liberty(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach memory $memories {
  lappend liberty(slow) $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
  lappend liberty(fast) $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}

proc read_corners {} {
  global liberty
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
}
