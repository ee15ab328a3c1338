# Clock domain crossings, shared by every mode

# Data crosses between clk_core and the other two clocks only through Gray pointers, two-flop
# synchronizers and FIFO words that are held until their pointer is seen. The clocks are
# asynchronous, so each crossing is bounded to one core period of the fast grade (8.0 ns)
# without clock latency and has no hold check.

# pixel FIFO read pointer, line count and soft resets into clk_pix
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
# no hold relation between clk_core and clk_pix
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# pixel FIFO write pointer and entries into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
# no hold relation between clk_pix and clk_core
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# output FIFO write pointer and output resets into clk_mm, and the FIFO's read side while BIST has it on clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mm]
# no hold relation between clk_core and clk_mm
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mm]

# output FIFO read pointer and the clock mux handshake into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mm] -to [get_clocks clk_core]
# no hold relation between clk_mm and clk_core
set_false_path -hold -from [get_clocks clk_mm] -to [get_clocks clk_core]
