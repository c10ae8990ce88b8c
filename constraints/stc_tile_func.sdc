# stc_tile functional mode, 1.125 GHz
set clock_period 889
source [file join [file dirname [info script]] stc_tile_clock.sdc]

# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

# test_mode only bypasses the top's reset synchronizer, and is held low in
# functional use.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] stc_tile_drivers.sdc]
source [file join [file dirname [info script]] stc_tile_loads.sdc]
source [file join [file dirname [info script]] stc_tile_ports.sdc]
