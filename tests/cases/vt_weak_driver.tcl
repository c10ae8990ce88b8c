# The buffer or inverter outside the clock tree with the most output slew
# takes its weakest RVT twin, for the slew guard of threshold recovery
set planted_slew 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(BUF|INV)x} $master] || [dict exists $vt_clock_cells [get_full_name $inst]]} continue
  set slew [vt_output_slew $inst]
  if {$slew > $planted_slew} {
    lassign [list $inst $master $slew] planted_inst planted_master planted_slew
  }
}
set planted_target [expr {[string match INV* $planted_master] ? "INVxp33_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
replace_cell $planted_inst $planted_target
puts "vt guard: planted [get_full_name $planted_inst] $planted_master -> $planted_target, output slew [format %.1f $planted_slew] ps before"
