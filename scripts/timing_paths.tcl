# Named paths of the routed chip on a sign-off run's parasitics, one corner a session

source flow/kit.tcl

set corner $::env(PATHS_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set rows_file [open $::env(PATHS_ROWS) w]
set detail_file [open $::env(PATHS_DETAIL) w]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Sign-off reads the mode's constraints on the built tree and then the wires again.
set ::clock_tree_built 1
source $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

proc pins_of {name patterns} {
  set found {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
      error "$name: $pattern matches no pins"
    }
    lappend found {*}$pins
  }
  return $found
}

proc is_macro {pin} {
  string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]
}

# report of one path, and its main delays
# A pin line of the report holds the delay into that pin, so an input pin's line is a wire
# and an output pin's line is a cell.
proc record {name options} {
  global corner check rows_file detail_file
  sta::redirect_string_begin
  set failed [catch {
    report_checks {*}$options -path_delay $check -format full_clock_expanded -fields input_pin -digits 4
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$name: $message"
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "$name: no path"
  }
  puts $detail_file "$name\n\n$text"

  set section launch
  set edge 0.0
  set launch ""
  set capture ""
  set margin ""
  set start_delay -
  set cell {0 -}
  set wire {0 -}
  set last_time 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] input external delay} $line -> delay time]} {
      set launch [format "%.3f port" [expr {$time - $edge}]]
      set section data
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] (\S+) \((\S+)\)} $line -> delay time pin_name cell_name]} {
      set last_time $time
      if {$section eq "launch"} {
        if {[string first $start/ $pin_name] == 0} {
          set launch [format %.3f [expr {$time - $edge}]]
          set section data
        }
        continue
      }
      if {$section ne "data" || $cell_name in {in out}} {
        continue
      }
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] eq "input"} {
        if {$delay > [lindex $wire 0]} {
          set wire [list $delay $pin_name]
        }
      } elseif {[string first $start/ $pin_name] == 0} {
        set start_delay [format %.3f $delay]
      } elseif {$delay > [lindex $cell 0]} {
        set cell [list $delay "[file dirname $pin_name] ($cell_name)"]
      }
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line] && $capture eq ""} {
      set capture [format %.3f [expr {$last_time - $edge}]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
      set margin [format %.3f [expr {-$delay}]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
      set margin [format %.3f $delay]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} {
      set margin [format %.3f [expr {abs($delay)}]]
    }
  }
  if {$launch eq "" || $capture eq "" || $margin eq ""} {
    error "$name: report not understood"
  }
  foreach delay {cell wire} {
    set $delay [expr {[lindex [set $delay] 1] eq "-" ? "-" : [format "%.3f %s" {*}[set $delay]]}]
  }
  puts $rows_file [join [list $name $corner [expr {$check eq "max" ? "setup" : "hold"}] $start $end \
    [format %.3f $slack] $launch $start_delay $cell $wire $capture $margin] \t]
}

if {$corner eq "slow"} {
  # worst internal path of each clock
  # Macros are left out of the register-to-register row and get a row of their own where
  # a path to or from one is the worse. The scan inputs are left out as well, because func
  # holds scan_en low and the timer still checks them.
  foreach clock {clk_core clk_pix clk_mm} {
    set launch {}
    set macro_launch {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_macro $pin]} { lappend macro_launch $pin } else { lappend launch $pin }
    }
    set capture {}
    set macro_capture {}
    foreach pin [all_registers -clock $clock -data_pins] {
      if {[is_macro $pin]} {
        lappend macro_capture $pin
      } elseif {[get_property $pin lib_pin_name] ni {SCD SCE}} {
        lappend capture $pin
      }
    }
    if {![llength $launch] || ![llength $capture]} {
      error "$clock: no registers"
    }
    record "$clock register to register" [list -from $launch -to $capture -path_group $clock]
    set flop_slack [get_property [lindex [find_timing_paths -from $launch -to $capture -path_group $clock] 0] slack]
    foreach {label from to} [list "macro to register" $macro_launch $capture "register to macro" $launch $macro_capture] {
      if {![llength $from] || ![llength $to]} continue
      set ends [find_timing_paths -from $from -to $to -path_group $clock]
      if {[llength $ends] && [get_property [lindex $ends 0] slack] < $flop_slack} {
        record "$clock $label" [list -from $from -to $to -path_group $clock]
      }
    }
  }

  # significance update, one cycle from the stored group lengths to the block's flags
  record "significance update" [list -to [pins_of "significance update" {u_core.u_bpe.u_block.*/D}]]

  # strip buffer read: macro to capture flops, then the 128-bit word into the encoder
  record "strip buffer macro read" [list \
    -from [pins_of "strip buffer macro read" {u_core.u_strip_store.u_sram_sb*.u_macro/A_CLK}] \
    -to [pins_of "strip buffer macro read" {u_core.u_strip_store.u_sram_sb*.dout*/D}]]
  record "strip read into encoder" [list \
    -from [pins_of "strip read into encoder" {u_core.u_strip_store.u_sram_sb*.dout*/CLK}] \
    -to [pins_of "strip read into encoder" {u_core.u_bpe.*/D}]]

  # setup into each single-port memory, whose clock comes early from a tap of the tree
  foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {get_full_name $cell}]] {
    regexp {\.(u_sram_[a-z0-9]+)\.} $macro -> label
    record "into $label" [list -to [get_pins -of_objects [get_cells $macro] -filter "direction == input"]]
  }

  # read of each memory, from its clock pin through its data outputs, for the two-port
  # memory from the clock of its read side
  foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]] {
    regexp {\.(u_sram_[a-z0-9]+)\.} $macro -> label
    set port [expr {[string match RM_IHPSG13_2P_* [get_property [get_cells $macro] ref_name]] ? "B" : "A"}]
    record "read of $label" [list -from [pins_of "read of $label" $macro/${port}_CLK] \
      -through [get_pins $macro/${port}_DOUT*]]
  }

  # SPI port, whose budget counts from the registers' mean clock arrival
  record "SPI inputs" [list -from [pins_of "SPI inputs" {spi_cs_n spi_sck spi_mosi}]]
  record "SPI output" [list -to [pins_of "SPI output" {spi_miso}]]

  # packer shifter, from the fill count and the code FIFO to the pending bits and the word
  record "packer shifter" [list \
    -from [pins_of "packer shifter" {u_core.u_packer.fill*/CLK u_core.u_bpe.u_fifo.*/CLK}] \
    -to [pins_of "packer shifter" {u_core.u_packer.pending*/D u_core.u_packer.word_data*/D}]]
} else {
  record "mm_ready hold" [list -from [pins_of "mm_ready hold" {mm_ready}]]
}

# Release 1.2's status bit and its enable, given by their instances: the event into the
# bit, the bit into irq and both bits into the SPI read at the slow corner, and hold into
# and out of both at the fast one.
if {[info exists ::env(PATHS_NEW_BITS)]} {
  lassign $::env(PATHS_NEW_BITS) status enable
  set irq_pin [pins_of "irq" {u_core.u_regs.irq*/D}]
  set read_pin [pins_of "SPI read" {u_core.u_spi.tx\[2\]*/D}]
  if {$corner eq "slow"} {
    record "event into STATUS\[2\]" [list -from [pins_of "event" {u_core.u_framer.ev_segment*/CLK}] \
      -to [pins_of "STATUS\[2\]" $status/D]]
    record "STATUS\[2\] into irq" [list -from [pins_of "STATUS\[2\]" $status/CLK] -to $irq_pin]
    record "STATUS\[2\] into SPI read" [list -from [pins_of "STATUS\[2\]" $status/CLK] -to $read_pin]
    record "IRQ_EN\[2\] into SPI read" [list -from [pins_of "IRQ_EN\[2\]" $enable/CLK] -to $read_pin]
  } else {
    foreach {label flop} [list "STATUS\[2\]" $status "IRQ_EN\[2\]" $enable] {
      record "hold into $label" [list -to [pins_of $label [list $flop/D $flop/SCD $flop/SCE $flop/RESET_B]]]
      record "hold out of $label" [list -from [pins_of $label $flop/CLK]]
    }
  }
}

close $rows_file
close $detail_file
