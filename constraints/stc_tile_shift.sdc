# stc_tile scan shift mode, 100 MHz
set clock_period 10000
source [file join [file dirname [info script]] stc_tile_clock.sdc]

# The tester drives the reset directly in test mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] stc_tile_drivers.sdc]
source [file join [file dirname [info script]] stc_tile_loads.sdc]
source [file join [file dirname [info script]] stc_tile_ports.sdc]

# scan_en reaches the tile from the tester's pin at the top, 2,000 ps into
# the cycle, through a test buffer of the top's own, which gets the same
# share as the other test inputs. It is timed here to every scan flop's SE
# and every clock gate's test enable.
set_input_delay {*}$outside -max [expr {2000 + $test_share}] [get_ports scan_en]
