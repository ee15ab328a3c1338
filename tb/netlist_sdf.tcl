# Parasitics and SDF of the routed chip at one corner
source flow/kit.tcl

set corner $::env(CORNER)
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $::env(PNR_DIR)/final.odb
read_sdc $::env(SDC_FILE)

# extraction
extract_wires
write_spef $::env(OUT_DIR)/$corner.spef
read_spef $::env(OUT_DIR)/$corner.spef

# Arcs of set, reset and constants get values too, because the simulator uses them.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(OUT_DIR)/$corner.sdf

# slack of the same wires, for the record
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
