# Clock domain crossings, shared by every mode

# Data crosses between clk_core and the other two clocks only through Gray pointers, two-flop
# synchronizers and FIFO words that are held until their pointer is seen. The clocks are
# asynchronous, so each crossing is bounded to one core period of the fast grade (8.0 ns)
# without clock latency and has no hold check.

# the pixel reset condition into the clear of the clk_pix reset synchronizer, the only path from
# clk_core to clk_pix; capture writes its FIFO without reading the read pointer, and the line count
# is read at clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
# no hold relation between clk_core and clk_pix
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# pixel FIFO write pointer and entries into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
# no hold relation between clk_pix and clk_core
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# output FIFO write pointer into the read side, the output reset condition into the two clk_mm flops
# that carry it, the clock mux's select and core branch into its mm branch, and, while BIST has the
# read side on clk_core, the paths between the read side and clk_mm
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mm]
# no hold relation between clk_core and clk_mm
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mm]

# output FIFO read pointer, the read side's reset seen by the write side, and the clock mux handshake
# into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mm] -to [get_clocks clk_core]
# no hold relation between clk_mm and clk_core
set_false_path -hold -from [get_clocks clk_mm] -to [get_clocks clk_core]
