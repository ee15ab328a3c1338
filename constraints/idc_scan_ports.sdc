# Tester timing in shift and capture

# The tester changes every input 1 to 4 ns after the clock edges and strobes the outputs 10 ns
# before the next ones. Each port is timed against the clocks of the flops it feeds or leaves
# from, so that the crossing bounds between the domains stay with the registers.
set input_late 4.0
set input_early 1.0
set output_late 10.0

# scan chains
# Chains 0 to 5 run on clk_core, chain 6 on clk_pix and chain 7 on clk_mm.
set core_scan_in [get_ports {pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_data[4] pix_data[5]}]
set_input_delay -clock clk_core -max $input_late $core_scan_in
set_input_delay -clock clk_core -min $input_early $core_scan_in
set_input_delay -clock clk_mm -max $input_late [get_ports {pix_data[7]}]
set_input_delay -clock clk_mm -min $input_early [get_ports {pix_data[7]}]
set core_scan_out [get_ports {mm_data[0] mm_data[1] mm_data[2] mm_data[3] mm_data[4] mm_data[5]}]
set_output_delay -clock clk_core -max $output_late $core_scan_out
set_output_delay -clock clk_core -min 0.0 $core_scan_out
set_output_delay -clock clk_pix -max $output_late [get_ports {mm_data[6]}]
set_output_delay -clock clk_pix -min 0.0 [get_ports {mm_data[6]}]

# scan enable and reset
# Both reach the flops of all three domains.
set test_controls [get_ports {scan_en rst_n}]
set_input_delay -clock clk_core -max $input_late $test_controls
set_input_delay -clock clk_core -min $input_early $test_controls
set_input_delay -clock clk_pix -max $input_late -add_delay $test_controls
set_input_delay -clock clk_pix -min $input_early -add_delay $test_controls
set_input_delay -clock clk_mm -max $input_late -add_delay $test_controls
set_input_delay -clock clk_mm -min $input_early -add_delay $test_controls

# pixel port, captured by chain 6
set pixel_inputs [get_ports {pix_data[*] pix_lval pix_fval}]
set_input_delay -clock clk_pix -max $input_late -add_delay $pixel_inputs
set_input_delay -clock clk_pix -min $input_early -add_delay $pixel_inputs

# mass-memory port, chain 7
set_input_delay -clock clk_mm -max $input_late [get_ports mm_ready]
set_input_delay -clock clk_mm -min $input_early [get_ports mm_ready]
set mm_outputs [get_ports {mm_data[7] mm_data[8] mm_data[9] mm_data[10] mm_data[11] mm_data[12] mm_data[13] mm_data[14] mm_data[15] mm_valid mm_sync}]
set_output_delay -clock clk_mm -max $output_late $mm_outputs
set_output_delay -clock clk_mm -min 0.0 $mm_outputs

# SPI port and interrupt, in the clk_core chains
set_input_delay -clock clk_core -max $input_late [get_ports {spi_cs_n spi_sck spi_mosi}]
set_input_delay -clock clk_core -min $input_early [get_ports {spi_cs_n spi_sck spi_mosi}]
set_output_delay -clock clk_core -max $output_late [get_ports {spi_miso irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {spi_miso irq}]
