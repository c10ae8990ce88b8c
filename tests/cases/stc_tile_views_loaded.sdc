# stc_tile view constraints with the 4 fF output loads, as the views' own
# constraints were before the loads left them: a bad input for the tile's
# view check. The loads come ahead of the port budgets, whose reference
# register is found by a timing update that then counts them.
set clock_period 889
source [file join [file dirname [info script]] ../../constraints/stc_tile_clock.sdc]
source [file join [file dirname [info script]] ../../constraints/stc_tile_loads.sdc]
source [file join [file dirname [info script]] ../../constraints/stc_tile_ports.sdc]
