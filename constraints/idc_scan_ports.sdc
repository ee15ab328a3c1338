# Tester timing in shift and capture

# The tester changes every input 1 to 4 ns after the clock edge and strobes the outputs 10 ns
# before the next one.
set input_late 4.0
set input_early 1.0
set output_late 10.0

set test_inputs [get_ports {pix_data[*] pix_lval pix_fval mm_ready spi_cs_n spi_sck spi_mosi scan_en rst_n}]
set_input_delay -clock clk_test -max $input_late $test_inputs
set_input_delay -clock clk_test -min $input_early $test_inputs

set test_outputs [get_ports {mm_data[*] mm_valid mm_sync spi_miso irq}]
set_output_delay -clock clk_test -max $output_late $test_outputs
set_output_delay -clock clk_test -min 0.0 $test_outputs
