# Hold slack of each endpoint by the layout stages' own timers against sign-off's parasitics

source flow/kit.tcl

read_corners
set ::clock_tree_built 1

proc load_database {db} {
  read_db $db
  read_sdc -mode func $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_test_modes
}

# hold slack of every endpoint under 1 ns, by scene
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path [find_timing_paths -scenes $name -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1.0] {
      dict set slacks "$name [get_full_name [get_property $path endpoint]]" [get_property $path slack]
    }
  }
  return $slacks
}

proc write_slacks {slacks file} {
  set out [open $file w]
  dict for {key slack} $slacks {
    puts $out "$key [format %.4f $slack]"
  }
  close $out
}

set out_dir $::env(HOLD_DIFFERENCE_DIR)
file mkdir $out_dir
load_database $::env(HOLD_DB)

# The final database is read with the placement estimate, the stage's own extraction
# and sign-off's files, the routed one with the global-route estimate and extraction.
if {$::env(HOLD_STAGE) eq "final"} {
  estimate_parasitics -placement
  write_slacks [endpoint_slacks] $out_dir/final_placement.txt
  extract_corner_wires $out_dir
  write_slacks [endpoint_slacks] $out_dir/final_extraction.txt
  foreach scene [sta::scenes] {
    set name [$scene name]
    set corner [scene_corner $name]
    set spef [glob -nocomplain $::env(SIGNOFF_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      error "no single sign-off SPEF for $corner in $::env(SIGNOFF_PARASITICS)"
    }
    read_spef -corner $name [lindex $spef 0]
  }
  write_slacks [endpoint_slacks] $out_dir/final_signoff.txt
} else {
  estimate_parasitics -global_routing
  write_slacks [endpoint_slacks] $out_dir/route_global.txt
  extract_corner_wires $out_dir
  write_slacks [endpoint_slacks] $out_dir/route_extraction.txt
}
file delete $out_dir/slow.spef $out_dir/fast.spef
puts "hold-difference: $::env(HOLD_STAGE) slacks written to $out_dir"
