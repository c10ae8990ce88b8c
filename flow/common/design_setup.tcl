# Repair cells and wire parasitics, once the design is loaded

# Cells kept out of repair
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# Wire parasitics for estimates before extraction
source $::env(PLATFORM_RC_TCL)

# Clock nets are routed on M5 and above, so they get M5's resistance rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Hold repair with the kit's hold cells
# The HB cells give more delay for their area and their power than any
# buffer, so hold repair takes them, and no other repair does. Paths that
# their steps can't close without breaking setup get plain buffers in a
# second pass.
proc repair_hold {hold_cells args} {
  set cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
  repair_timing -hold {*}$args
}
