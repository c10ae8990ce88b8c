# stc_tile constraints for placement and repair
set clock_period 889
source [file join [file dirname [info script]] stc_tile_clock.sdc]
source [file join [file dirname [info script]] stc_tile_drivers.sdc]
source [file join [file dirname [info script]] stc_tile_loads.sdc]
source [file join [file dirname [info script]] stc_tile_ports.sdc]

# Repair
# scan_en and test_mode stay free here, so that repair also sees the scan
# enable trees and the shift paths. Repair builds buffer trees on the wide
# enable, reset and coefficient nets.
set_max_fanout 20 [current_design]
