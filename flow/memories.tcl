# Memory lookup shared by the floorplan and the grid

proc find_memory {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one memory matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
