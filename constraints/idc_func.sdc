# Mode func: the flight configuration at the nominal 116 MHz

set core_period 8.62
set bist_clock 0
source [file join [file dirname [info script]] idc_functional.sdc]
