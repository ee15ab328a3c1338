# Power of a layout's netlist on the power virus's activity, at the typical corner

source flow/kit.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_liberty [view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell]
read_liberty [view lib sg13g2_io_typ_1p2V_3p3V_25C.lib sg13g2_io]
foreach memory $memories {
  read_liberty [view lib ${memory}_typ_1p20V_25C.lib sg13g2_sram]
}

# wires
# A DEF takes the wires that its placement gives, and a netlist the extracted SPEF.
if {[info exists ::env(POWER_DEF)]} {
  read_def $::env(POWER_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design idc_chip
  read_spef $::env(POWER_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# The kit's memory views time the read data from the clock edge, so the timer takes those
# outputs for register outputs and drops their simulated activity (0.2% of the total on
# the power virus).
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# The spare cells' outputs are left open. With no net they get no activity from the
# simulation, so they are set to never toggle.
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
      lappend open_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
}
puts "open outputs set to never toggle: [llength $open_pins]"
if {$open_pins ne {}} {
  set_power_activity -pins $open_pins -activity 0 -duty 0
}
report_activity_annotation -report_unannotated
report_power -digits 5

# power of each instance, in watts
if {[info exists ::env(POWER_INSTANCES)]} {
  set scene [lindex [sta::scenes] 0]
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set instances {}
  foreach inst [get_cells *] {
    dict set instances [get_full_name $inst] $inst
  }
  foreach name [lsort [dict keys $instances]] {
    set inst [dict get $instances $name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table "$name\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
  }
  close $table
}
