# The spliced DEF of a metal-only patch as a database, with its wire checks and the timing
# of the paths that the patch made.

source [file join [file dirname [info script]] kit.tcl]

foreach file $lef_files {
  read_lef $file
}
read_corners
read_def $::env(PNR_DIR)/final.def
write_db $::env(PNR_DIR)/final.odb
write_verilog $::env(PNR_DIR)/final.v

# wires
set antenna_count [check_antennas -report_file $::env(PNR_DIR)/final_antenna.rpt]
detailed_route -check_only -output_drc $::env(PNR_DIR)/final_drc.rpt -verbose 0
set drc_count [router_violations $::env(PNR_DIR)/final_drc.rpt]
puts "patched layout: antenna violations $antenna_count, router violations $drc_count"

# timing on the extracted wires in every mode
# The scenes of shift and bist name the corners' SPEF, which read_spef -corner gives
# only to the scenes of func.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_corner_wires $::env(PNR_DIR)
set sdc_dir [file dirname $::env(SDC_FILE)]
foreach corner {slow fast} {
  read_spef -name ${corner}_wires $::env(PNR_DIR)/$corner.spef
}
foreach mode {shift bist} {
  read_sdc -mode $mode $sdc_dir/idc_$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) -spef ${corner}_wires
  }
}

set block [ord::get_db_block]
set file [open $::env(PNR_DIR)/spares_used.txt]
set used [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file
set flops [lmap name $used {expr {[string match *_flop $name] ? $name : [continue]}}]

set report [open $::env(PNR_DIR)/patch_paths.rpt w]
foreach name $used {
  foreach check {max min} {
    set paths [find_timing_paths -through [get_pins $name/*] -path_delay $check -sort_by_slack]
    set path [lindex $paths 0]
    if {$path ne ""} {
      puts $report [format "%-18s %-4s %8.3f  %s -> %s" $name $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach flop $flops {
    foreach check {max min} {
      set path [lindex [find_timing_paths -scenes $scene -to [get_pins $flop/*] -path_delay $check -sort_by_slack] 0]
      if {$path ne ""} {
        puts $report [format "%-10s %-18s %-4s into %8.3f  from %s" $scene $flop $check \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
close $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells spare_*] -filter direction==output] \
  -group_path_count 10 > $::env(PNR_DIR)/patch_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells spare_*] -filter direction==output] \
  -group_path_count 10 > $::env(PNR_DIR)/patch_setup.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only
}
report_worst_slack -max
report_worst_slack -min

if {$drc_count > 0 || $antenna_count > 0} {
  error "the patched layout has $drc_count router and $antenna_count antenna violations"
}
