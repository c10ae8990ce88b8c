# stc_tile constraints for the timing views
set clock_period 889
source [file join [file dirname [info script]] stc_tile_clock.sdc]

# No port drivers or loads. write_timing_model would count the clock port's
# driver into every arc of the view, and the output load into every
# clock-to-output arc, which the top then counts again with its own wires.
source [file join [file dirname [info script]] stc_tile_ports.sdc]
