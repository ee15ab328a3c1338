# Mode shift: scan shift and capture, all clocks from the tester at 20 MHz

set test_period 50.0
set sdc_dir [file dirname [info script]]

# tester clock
# The tester drives the three clock pads from one 20 MHz clock, in phase, so shift and capture
# are timed as one clock. The chains still keep to the functional domains.
create_clock -name clk_test -period $test_period [get_ports {clk_core clk_pix clk_mm}]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
source $sdc_dir/idc_variation.sdc

# test mode
# Only test_mode is held. It bypasses the reset synchronizers and forces clk_mm through the BIST
# clock mux, while scan_en and rst_n stay live so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# test_mode shuts the clk_core gate of the BIST clock mux. check_setup does not follow that
# constant when it looks for clocks, so we cut the gate's clock arc as well.
set_disable_timing -from A -to X [get_cells u_core.u_clock_reset.u_clock_mux.u_gate_core]

source $sdc_dir/idc_board.sdc
source $sdc_dir/idc_scan_ports.sdc
