# IHP SG13G2 views: technology, cells, pads and the memories of the plan

# Views are taken from the open flow's IHP platform where it has them and from the kit
# otherwise, in the order that the sign-off command looks for them, so the layout is
# made with the very LEF and Liberty that sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc view {kind name kit_folder} {
  global kit platform
  if {[file exists $platform/$kind/$name]} {
    return $platform/$kind/$name
  }
  return $kit/$kit_folder/$kind/$name
}

set lef_files [list \
  [view lef sg13g2_tech.lef sg13g2_stdcell] \
  [view lef sg13g2_stdcell.lef sg13g2_stdcell] \
  [view lef sg13g2_io.lef sg13g2_io]]
foreach memory $memories {
  lappend lef_files [view lef $memory.lef sg13g2_sram]
}

set liberty(slow) [list \
  [view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell] \
  [view lib sg13g2_io_slow_1p08V_3p0V_125C.lib sg13g2_io]]
set liberty(fast) [list \
  [view lib sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell] \
  [view lib sg13g2_io_fast_1p32V_3p6V_m40C.lib sg13g2_io]]
foreach memory $memories {
  lappend liberty(slow) [view lib ${memory}_slow_1p08V_125C.lib sg13g2_sram]
  lappend liberty(fast) [view lib ${memory}_fast_1p32V_m55C.lib sg13g2_sram]
}

proc read_corners {} {
  global liberty
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Extraction of the routed wires with the kit's rules. The database keeps the via
# resistances that the platform's setRC.tcl gives the wire estimates, a tenth of the
# technology LEF's, so the LEF's values are put back first. The ports' nets end on the
# pads' own pins with no wire of their own, which the extractor calls opens, so those
# faults are let through.
proc extract_wires {args} {
  set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$args
}

# corner capacitance
# The extraction rules are calibrated at nominal, and sign-off scales the wires'
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. A corner's SPEF is the
# nominal one with its capacitance unit scaled.
set ::corner_capacitance {slow 1.12 fast 0.88}

proc write_corner_spef {nominal corner spef} {
  set file [open $nominal]
  set text [read $file]
  close $file
  set scale [dict get $::corner_capacitance $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$nominal is not in units of 1 PF"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}

# extraction read at both corners
# A SPEF read for one corner reaches only the scene of that name, so the test modes'
# scenes would keep no wires at all and read hold far too short. Each scene takes the
# file of its corner.
proc extract_corner_wires {spef_dir} {
  extract_wires
  write_spef $spef_dir/nominal.spef
  foreach corner {slow fast} {
    write_corner_spef $spef_dir/nominal.spef $corner $spef_dir/$corner.spef
  }
  file delete $spef_dir/nominal.spef
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name $spef_dir/[scene_corner $name].spef
  }
}

# corner of a scene: slow and fast in func, MODE_slow and MODE_fast in the other modes
proc scene_corner {name} {
  if {![regexp {(^|_)(slow|fast)$} $name -> _ corner]} {
    error "scene $name has no corner of the extraction"
  }
  return $corner
}

# The fast grade, shift and bist beside func, each at both corners. Every repair works
# in all four modes. Setup of the core logic is set by func125 and bist at 8.0 ns, which
# leave func at 8.62 ns a margin of about 0.6 ns, and hold by every mode.
proc read_test_modes {} {
  global liberty
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode {func125 shift bist} {
    read_sdc -mode $mode $sdc_dir/idc_$mode.sdc
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
    }
  }
}

# markers in the detailed router's report
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
  return $count
}

# hold repair
# A hook file of the layout tool's own may refine it (tools/).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
