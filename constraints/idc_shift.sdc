# Mode shift: scan shift and capture, all clocks from the tester at 20 MHz

set core_period 50.0
set pix_period 50.0
set mm_period 50.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/idc_clocks.sdc

# test mode
# Only test_mode is held. It bypasses the reset synchronizers and forces clk_mm through the BIST
# clock mux, while scan_en and rst_n stay live so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# test_mode shuts the clk_core gate of the BIST clock mux. check_setup does not follow that
# constant when it looks for clocks, so we cut the gate's clock arc as well.
set_disable_timing -from A -to X [get_cells u_core.u_clock_reset.u_clock_mux.u_gate_core]

source $sdc_dir/idc_board.sdc
source $sdc_dir/idc_scan_ports.sdc
source $sdc_dir/idc_exceptions.sdc
