# Mode func125: the flight configuration of the fast grade at 125 MHz

set core_period 8.0
set bist_clock 0
source [file join [file dirname [info script]] idc_functional.sdc]
