# Power of the routed netlist on the power virus's activity, at the typical corner

source flow/kit.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_liberty [view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell]
read_liberty [view lib sg13g2_io_typ_1p2V_3p3V_25C.lib sg13g2_io]
foreach memory $memories {
  read_liberty [view lib ${memory}_typ_1p20V_25C.lib sg13g2_sram]
}
read_verilog $::env(POWER_NETLIST)
link_design idc_chip
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# The kit's memory views time the read data from the clock edge, so the timer takes those
# outputs for register outputs and drops their simulated activity (0.2% of the total on
# the power virus).
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated
report_power -digits 5
