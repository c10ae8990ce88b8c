# Threshold recovery's slew guard, after a short recovery on the tile's routes
source flow/common/corners.tcl
read_db $::env(VT_GUARD_DB)
source flow/common/design_setup.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VT_GUARD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

set vt_margin $::env(VT_GUARD_MARGIN_PS)
set vt_slew_limit $::env(VT_GUARD_SLEW_PS)
source flow/common/vt_recover.tcl
if {!$vt_swapped} {
  error "vt guard: the recovery swapped no cell, so the guard was not tried"
}
puts "vt guard: $vt_swapped swaps kept [sta::max_slew_violation_count] pins over their slew limit, $vt_slew_before before"

# Planted fault
# The guard runs again, against the count from before the recovery, once
# the planted swap is in.
if {$::env(VT_GUARD_PLANT) ne ""} {
  source $::env(VT_GUARD_PLANT)
  if {[catch {vt_slew_guard $vt_slew_before} message]} {
    puts "vt guard: planted driver's output slew now [format %.1f [vt_output_slew $planted_inst]] ps"
    error $message
  }
}
puts "vt guard: PASS"
