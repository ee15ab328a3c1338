# Mode bist: memory test with the output macro's read side on clk_core
# A fast-grade part runs BIST on its 125 MHz board clock, and timing it at 8.0 ns covers
# BIST at 116 MHz too.

set core_period 8.0
set bist_clock 1
source [file join [file dirname [info script]] idc_functional.sdc]
