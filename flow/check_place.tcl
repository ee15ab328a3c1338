# Placed-database checks of CI: constraints in one mode, legal placement, macros and supplies
source [file join [file dirname [info script]] kit.tcl]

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
# without a clock, found by their pattern.
sta::redirect_string_begin
set clocked [check_setup -verbose -no_clock]
set report [sta::redirect_string_end]
set unclocked {}
set spares 0
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+/CLK)$} $line -> pin]} {
    if {[string match spare_*_flop/CLK $pin]} {
      incr spares
    } else {
      lappend unclocked $pin
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unclocked $pin
  }
}
if {[llength $unclocked] > 0 || (!$clocked && $spares == 0)} {
  puts "FAIL  clocks       [llength $unclocked] unclocked register pins besides the spares:\
    [lrange $unclocked 0 4]"
  incr failures
} else {
  puts "PASS  clocks       every register clocked but $spares spare flops (spare_*) with their clock tied"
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
