# Timing view of the top at one corner, from the flat cluster: every tile is
# bound to its netlist and parasitics, so that the view's clock tree paths
# count the tiles' insertion and its arcs follow the tiles' own timing. One
# corner per session: with several loaded, every view would get the slow
# delays.
suppress_msg 1111
source flow/checks/flat_load.tcl
if {[llength $load_faults]} {
  error "flat view: [join $load_faults {, }]"
}

set corner [string tolower $::env(FLAT_CORNER)]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(FLAT_VIEW).tmp
file rename -force $::env(FLAT_VIEW).tmp $::env(FLAT_VIEW)
