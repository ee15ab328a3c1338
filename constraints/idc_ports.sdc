# Functional port timing, shared by func, func125 and bist

# pixel port
set_input_delay -clock clk_pix 15.0 [get_ports {pix_data[*] pix_lval pix_fval}]

# mass-memory port
set_input_delay -clock clk_mm -max 16.25 [get_ports mm_ready]
set_input_delay -clock clk_mm -min 2.0 [get_ports mm_ready]
set_output_delay -clock clk_mm -max 16.25 [get_ports {mm_data[*] mm_valid mm_sync}]
set_output_delay -clock clk_mm -min 0.0 [get_ports {mm_data[*] mm_valid mm_sync}]

# SPI port
# SPI is oversampled by clk_core, so its 45% budget counts from the mean clock arrival at the
# registers, not from the clk_core pad.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set spi_delay [expr {0.45 * $core_period}]
set_input_delay {*}$core_arrival $spi_delay [get_ports {spi_cs_n spi_sck spi_mosi}]
set_output_delay {*}$core_arrival -max $spi_delay [get_ports spi_miso]
set_output_delay {*}$core_arrival -min 0.0 [get_ports spi_miso]

# reset
# rst_n asserts at once everywhere and each domain releases it through its own synchronizer. We give
# it a delay against clk_core only so that it is a timed port, and bound its way to the first stages
# instead of timing it to a clock.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# bound rst_n to the synchronizers like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# no hold relation between rst_n and any clock
set_false_path -hold -from [get_ports rst_n]

# interrupt
# irq is a level that the payload's processor samples on a clock of its own. It leaves against
# clk_core at the pad, bounded like a crossing.
set_output_delay -clock clk_core 0.0 [get_ports irq]
# bound irq like a crossing
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports irq]
# no hold relation between irq and the processor's clock
set_false_path -hold -to [get_ports irq]
