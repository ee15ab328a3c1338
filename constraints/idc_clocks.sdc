# Clocks of idc_chip; the file that sources this one sets the three periods

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_mm -period $mm_period [get_ports clk_mm]

# uncertainty
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks clk_pix]
set_clock_uncertainty -setup [expr {0.03 * $mm_period}] [get_clocks clk_mm]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pix clk_mm}]

source [file join [file dirname [info script]] idc_variation.sdc]
