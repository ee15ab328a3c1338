# Functional constraints of func, func125 and bist; the mode file sets core_period and bist_clock

set pix_period 34.48
set mm_period 25.0
# Crossings and asynchronous pins are bounded to one core period of the fast grade in every mode.
set crossing_bound 8.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/idc_clocks.sdc

# test mode
# test_mode is tied low on the flight board, where BIST runs too
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low as well and only matters with test_mode at 1
set_case_analysis 0 [get_ports scan_en]

# BIST clock mux
# Outside BIST the output macro's read side is on clk_mm, during BIST on clk_core. We set the
# two gates of the mux by case analysis and also cut the clock arc of the shut one, because
# check_setup does not follow constants when it looks for clocks and would report the read
# side's flops under both clocks.
if {$bist_clock} {
  set_case_analysis 1 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_core/B]
  set_case_analysis 0 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_mm/B]
  set_disable_timing -from A -to X [get_cells u_core.u_clock_reset.u_clock_mux.u_gate_mm]
} else {
  set_case_analysis 0 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_core/B]
  set_case_analysis 1 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_mm/B]
  set_disable_timing -from A -to X [get_cells u_core.u_clock_reset.u_clock_mux.u_gate_core]
}

source $sdc_dir/idc_board.sdc
source $sdc_dir/idc_ports.sdc
source $sdc_dir/idc_exceptions.sdc

# mass-memory port during BIST
# BIST holds the output reset, so the mm port and the FIFO's read side, then on clk_core, never
# act on mm_ready; its board budget of 16.25 ns would otherwise run into the crossing bound.
if {$bist_clock} {
  set_false_path -from [get_ports mm_ready] -to [get_clocks clk_core]
}
