# gatesyn script: idc_chip flat at the slow corner
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR SOURCES..

lassign $argv out_dir
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Views come from the open flow's IHP platform where it has them, else from the kit,
# as the layout and sign-off take them.
proc view {kind name kit_folder} {
  global kit platform
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit/$kit_folder/$kind/$name
}

# libraries
# The cell library comes first because it sets the units.
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell]
read_liberty [view lib sg13g2_io_slow_1p08V_3p0V_125C.lib sg13g2_io]
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
} {
  read_liberty [view lib ${macro}_slow_1p08V_125C.lib sg13g2_sram]
}

# Wires come from the technology LEF, not from the library's wire load model.
read_lef [view lef sg13g2_tech.lef sg13g2_stdcell] [view lef sg13g2_stdcell.lef sg13g2_stdcell]

# Pads, clock gates, latches, delay cells, tri-states and scan flops are only instantiated by hand
# or by the layout. sg13g2_dfrbp_2 is left out as in the kit's own flow.
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2
}

# registers
# Keep every register of the RTL under its own name and polarity, so that sign-off's comparison
# of the netlist with the RTL can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top idc_chip {*}$sources
# The fast grade sets setup: its core period of 8.0 ns is the shortest of the functional modes.
read_sdc -read_dir /opt/signoff constraints/idc_func125.sdc

synthesize -stages $out_dir/stages

# results
write_netlist -flat $out_dir/idc_chip.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 10 -format end > $out_dir/endpoints.txt

# worst path of each clock, of the reset and of the crossings
report_checks -from [get_clocks clk_core] -to [get_clocks clk_core] > $out_dir/paths.txt
report_checks -from [get_clocks clk_pix] -to [get_clocks clk_pix] >> $out_dir/paths.txt
report_checks -from [get_clocks clk_mm] -to [get_clocks clk_mm] >> $out_dir/paths.txt
report_checks -from [get_ports rst_n] >> $out_dir/paths.txt
report_checks -from [get_clocks {clk_pix clk_mm}] -to [get_clocks clk_core] >> $out_dir/paths.txt
report_checks -from [get_clocks clk_core] -to [get_clocks {clk_pix clk_mm}] >> $out_dir/paths.txt
