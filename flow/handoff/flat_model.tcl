# Timing view of the flat cluster at one corner, written as the top's view is
# but with every tile bound to its netlist and parasitics
suppress_msg 1111
source flow/checks/flat_load.tcl
if {[llength $load_faults]} {
  error "flat view: [join $load_faults {, }]"
}

set corner [string tolower $::env(FLAT_CORNER)]
write_timing_model -library_name $::env(TOP)_flat_$corner -cell_name $::env(TOP) $::env(FLAT_VIEW).tmp
file rename -force $::env(FLAT_VIEW).tmp $::env(FLAT_VIEW)
