# Placed-database checks of CI: constraints in one mode, legal placement, macros and supplies
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] spare_names.tcl]

read_corners
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures 0

# every endpoint constrained, every register clocked
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  puts "FAIL  constraints  check_setup reports problems in $::env(CHECK_SDC)"
  incr failures
}

# The spare flops have their clock tied low, so they are the only registers allowed
# without a clock, found by their pattern. The timer gives every register clock pin and
# the clocks that reach it.
set clock_pins [all_registers -clock_pins]
set unclocked {}
set spares 0
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match $spare_flop_pattern/CLK $name]} {
    incr spares
  } else {
    lappend unclocked $name
  }
}
if {[llength $clock_pins] == 0} {
  puts "FAIL  clocks       the timer finds no register clock pins"
  incr failures
} elseif {[llength $unclocked] > 0} {
  puts "FAIL  clocks       [llength $unclocked] unclocked register pins besides the spares:\
    [join [lrange $unclocked 0 4] {, }]"
  incr failures
} else {
  puts "PASS  clocks       every register clocked but $spares spare flops ($spare_pattern) with their clock tied"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement    $message"
  incr failures
}

# macros inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro        [$macro getName] is not fixed inside the core"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL  macro        [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr failures
    }
  }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$open_supplies < 10} {
        puts "FAIL  supply       [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "FAIL  supply       $open_supplies supply pins unconnected"
  incr failures
}

if {$failures} {
  puts "check_place: FAIL ($failures)"
  exit 1
}
puts "check_place: PASS ([llength $macros] macros, $::env(CHECK_SDC))"
