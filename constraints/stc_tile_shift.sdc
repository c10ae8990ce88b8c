# stc_tile scan shift mode, 100 MHz
set clock_period 10000
source [file join [file dirname [info script]] stc_tile_clock.sdc]

# The chains shift on every edge of this mode, with every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# The tester drives the reset directly in test mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] stc_tile_drivers.sdc]
source [file join [file dirname [info script]] stc_tile_loads.sdc]
source [file join [file dirname [info script]] stc_tile_ports.sdc]
