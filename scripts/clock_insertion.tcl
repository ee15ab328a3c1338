# clk_mm arrival at its register and macro clock pins, one corner a session

source flow/kit.tcl

set corner $::env(CHECK_CORNER)
set liberty(typical) [list \
  [view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell] \
  [view lib sg13g2_io_typ_1p2V_3p3V_25C.lib sg13g2_io]]
foreach memory $memories {
  lappend liberty(typical) [view lib ${memory}_typ_1p20V_25C.lib sg13g2_sram]
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# clock pins
# A macro counts as a register of every clock on any of its clock pins, so each pin is kept only
# where clk_mm itself arrives (the two-port macro's write side is on clk_core).
set candidates [all_registers -clock clk_mm -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    lappend candidates $pin
  }
}
set clock_pins {}
set seen [dict create]
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk_mm"} {
      lappend clock_pins $pin
      break
    }
  }
}

# Every register and macro of the kit clocks on the rising edge at its pin. An arrival past half
# a period has come from the falling edge through an inverted branch, so we count it from there.
set half_period [expr {[get_property [get_clocks clk_mm] period] / 2.0}]
foreach pin $clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early >= $half_period} {
    set early [expr {$early - $half_period}]
    set late [expr {$late - $half_period}]
  }
  puts [format "arrival %s %.4f %.4f" [get_full_name $pin] $early $late]
}
