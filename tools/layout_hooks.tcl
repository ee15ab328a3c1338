# laypnr's own options, read by flow/kit.tcl

# By default laypnr's hold repair also pads ends that already meet the margin. On the
# last repair of one 2.0 build that took 558 cells for 88 ends that missed it; with
# -hold_missed_only it took 58 and reached the same worst slack.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
