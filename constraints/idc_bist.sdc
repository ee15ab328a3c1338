# Mode bist: memory test at 116 MHz, with the output macro's read side on clk_core

set core_period 8.62
set pix_period 34.48
set mm_period 25.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/idc_clocks.sdc

# test and clock select
# test_mode is tied low on the flight board, where BIST runs too
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low as well and only matters with test_mode at 1
set_case_analysis 0 [get_ports scan_en]
# BIST clock mux on clk_core: the clk_core gate of the output macro's read clock is open
set_case_analysis 1 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_core/B]
# BIST clock mux on clk_core: the clk_mm gate is shut
set_case_analysis 0 [get_pins u_core.u_clock_reset.u_clock_mux.u_gate_mm/B]
# check_setup does not follow constants when it looks for clocks, so we also cut the clock arc of
# the shut gate, or it reports the read side's flops under both clocks.
set_disable_timing -from A -to X [get_cells u_core.u_clock_reset.u_clock_mux.u_gate_mm]

source $sdc_dir/idc_board.sdc
source $sdc_dir/idc_ports.sdc
source $sdc_dir/idc_exceptions.sdc

# mass-memory port during BIST
# BIST holds the output reset, so the mm port and the FIFO's read side, then on clk_core, never
# act on mm_ready; its board budget of 16.25 ns would otherwise run into the crossing bound.
set_false_path -from [get_ports mm_ready] -to [get_clocks clk_core]
