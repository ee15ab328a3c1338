# On-chip variation and the clocks' arrival, shared by every mode

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The flow sources the constraints again after clock tree synthesis with clock_tree_built set,
# and from then on the clocks arrive through the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
