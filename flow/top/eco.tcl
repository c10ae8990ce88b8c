# cesme_stc clock trim and timing repair on the extracted parasitics of the
# routed top, with the clock edits routed and extracted before hold repair,
# and a second detailed route
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/6_2_detail_route.odb
source flow/common/design_setup.tcl
source flow/top/endpoint_slack.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports
set block [ord::get_db_block]

# Parasitics of the routed wires
# The clock tree's arrivals on the routed wires differ from the global
# route's estimate by tens of ps, so hold is repaired once more on them.
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_2_detail_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Tile clock pins on the routed wires
# The router takes the spine's halves and branches on different layers, so
# on the routed wires the tile clock pins spread by up to 30 ps, and image
# neighbours on either side of a pair boundary come out up to 15 ps apart.
# Each column buffer is therefore chosen from TOP_TRIM_CELLS. The spread
# comes from wire resistance, which is the same at both corners, while a
# weaker buffer adds about twice as much delay at SS as at FF, so the choice
# minimizes the largest difference between image neighbours over both
# corners, not the spread at one.
source flow/top/clock_arrival.tcl
set column_tiles {}
foreach inst [$block getInsts] {
  if {![string match clock_column_* [$inst getName]]} continue
  foreach leaf_input [[[$inst findITerm Y] getNet] getITerms] {
    if {![$leaf_input isInputSignal]} continue
    foreach iterm [[[[$leaf_input getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^gen_tile\\\[([0-9]+)\\\]\.u_tile$} [[$iterm getInst] getName] -> k]} {
        dict lappend column_tiles $inst $k [get_pins "[[$iterm getInst] getName]/clk"]
      }
    }
  }
}
set num_tiles [expr {2 * [dict size $column_tiles]}]

# Arrivals of each column's two tile pins with each cell, column by column
set table {}
dict for {column tiles} $column_tiles {
  set own [[$column getMaster] getName]
  set position [lindex [lsort -integer [list [lindex $tiles 0] [lindex $tiles 2]]] 0]
  dict set positions $position $column
  foreach cell $::env(TOP_TRIM_CELLS) {
    replace_cell [get_cells [$column getName]] $cell
    clock_update
    set times {}
    foreach {k pin} $tiles {
      foreach corner {SS FF} {
        dict set times $k $corner [clock_arrival $pin $corner]
      }
    }
    dict set table $position $cell $times
  }
  replace_cell [get_cells [$column getName]] $own
}

# Largest difference between image neighbours among the given tiles
proc neighbour_gap {times} {
  global num_tiles
  set gap 0
  dict for {k corners} $times {
    set next [expr {$k + 1}]
    if {$next < $num_tiles && [dict exists $times $next]} {
      foreach corner {SS FF} {
        set gap [expr {max($gap, abs([dict get $corners $corner] - [dict get $times $next $corner]))}]
      }
    }
  }
  return $gap
}

# The columns form a chain, since image neighbours lie in the same or the
# next column, so the best choice comes from one pass over the columns that
# keeps, for each cell of the current column, the best largest gap so far.
set best {}
set columns_in_order [lsort -integer [dict keys $table]]
foreach position $columns_in_order {
  set next_best {}
  foreach cell $::env(TOP_TRIM_CELLS) {
    set times [dict get $table $position $cell]
    set own_gap [neighbour_gap $times]
    if {![dict size $best]} {
      dict set next_best $cell [list $own_gap [list $cell]]
      continue
    }
    set chosen ""
    dict for {previous entry} $best {
      lassign $entry gap path
      set merged [dict merge [dict get $table [lindex $columns_in_order [expr {[llength $path] - 1}]] $previous] $times]
      set gap [expr {max($gap, $own_gap, [neighbour_gap $merged])}]
      if {$chosen eq "" || $gap < [lindex $chosen 0]} {
        set chosen [list $gap [concat $path [list $cell]]]
      }
    }
    dict set next_best $cell $chosen
  }
  set best $next_best
}
set chosen ""
dict for {cell entry} $best {
  if {$chosen eq "" || [lindex $entry 0] < [lindex $chosen 0]} {
    set chosen $entry
  }
}
lassign $chosen gap path
foreach position $columns_in_order cell $path {
  replace_cell [get_cells [[dict get $positions $position] getName]] $cell
}
set columns [dict keys $column_tiles]
puts [format "eco: column buffers %s, expected neighbour gap %.1f ps" [join [lmap cell $path { regsub {_ASAP7.*} $cell {} }] " "] $gap]

# Largest difference between image neighbours' clock pins now
proc tile_pin_gap {} {
  global column_tiles
  clock_update
  set times {}
  dict for {column tiles} $column_tiles {
    foreach {k pin} $tiles {
      foreach corner {SS FF} {
        dict set times $k $corner [clock_arrival $pin $corner]
      }
    }
  }
  return [neighbour_gap $times]
}
puts [format "eco: largest clock pin difference between image neighbours %.1f ps" [tile_pin_gap]]

# Electrical and hold repair
# Setup has margin on the routed wires, so only slew and hold are repaired.
# Fill makes way for them and returns afterwards. Only the new and resized
# cells move in legalization, so the routed wires of every other cell stay
# valid.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
global_route -start_incremental

# Nets that the repairs below create or change have no extracted
# parasitics, and without any a new buffer looks as if it drove no wire:
# hold repair then stacked buffers whose routed wires cost 30 ps of setup.
# Every net gets the placement estimate, which the repairs keep up to date
# on the nets they touch, and the extracted parasitics then replace it on
# every net that the extraction covers.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_2_detail_route.spef
}
repair_design

# Strip registers on the routed wires
# The strips' registers were matched to the tiles' flops on the global
# route's estimate, and the column buffers above have since moved the tile
# pins. On the extracted wires the strips' registers came out about 25 ps
# before the tiles' flops, so each strip tap, and then each gate or
# stand-in below it, takes delay buffers again until its registers' mean
# arrival is within half a step of the tile pins' mean plus the middle of
# the tile's own insertion, plus TOP_ECO_TILE_OFFSET_PS. That offset is how
# much later the tiles' flops arrive in the flat cluster than the view's pin
# and the middle of its insertion tell: the view's tree starts from an ideal
# edge at the pin, and the tile's flops sit above the middle of its range.
# Buffers are only added, so every net keeps its extracted parasitics, and
# the buffers' own nets, a few um long, have none.
source flow/top/clock_match.tcl
set step $::env(TOP_CTS_DELAY_STEP_PS)
set target [expr {[clock_target SS] + $::env(TOP_ECO_TILE_OFFSET_PS)}]
set clock_delays 0
for {set round 0} {$round < 20} {incr round} {
  set deficits [clock_deficits SS $target]
  set changed 0
  dict for {tap heads} $deficits {
    if {[tcl::mathfunc::min {*}[dict values $heads]] > $step} {
      clock_delay_ahead $tap A
      incr changed
    }
  }
  if {!$changed} {
    dict for {tap heads} $deficits {
      dict for {head deficit} $heads {
        if {$deficit > $step / 2.0} {
          clock_delay_ahead $head [clock_head_input [$block findInst $head]]
          incr changed
        }
      }
    }
  }
  if {!$changed} break
}
set values [concat {*}[lmap {tap heads} [clock_deficits SS $target] { dict values $heads }]]
puts [format "eco: %d strip delay buffers, groups from %.1f to %.1f ps short of %.1f ps at SS" $clock_delays \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

# A net that crosses a tile can't take a buffer in its middle, where no row
# is, and the estimate before routing underrates its far end's edge, so
# every buffer or inverter that drives a wire longer than TOP_LONG_WIRE_UM
# becomes the strongest of its kind. In the first build with spare cells the
# internal reset's inverter (INVx6) sat in the south strip and drove the
# north strip's reset buffers, 101 um away, with 325 ps at their inputs.
set long_wires 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set strongest $::env(TOP_LONG_WIRE_BUFFER)
  } elseif {[string match INV* $master]} {
    set strongest $::env(TOP_LONG_WIRE_INVERTER)
  } else {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
  set box [$output getTermBBox]
  if {max([$box dx], [$box dy]) > $::env(TOP_LONG_WIRE_UM) * [$block getDbUnitsPerMicron] && $master ne $strongest} {
    replace_cell [get_cells [$inst getName]] $strongest
    incr long_wires
  }
}
puts "eco: $long_wires long wire drivers made stronger"

# Legalization of the new and resized cells
# Every other cell stays where it was routed. A cell that an earlier round
# has legalized with its present master stays too.
set legalized {}
proc eco_legalize {} {
  global block before legalized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne "PLACED"} continue
    if {(![dict exists $before $name] || [lindex [dict get $before $name] 1] ne $master) &&
        ![dict exists $legalized $name $master]} {
      $inst setPlacementStatus PLACED
      dict set legalized $name $master 1
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {100 60}
}

# Routing of the changed nets
# Global route of every net changed since the last one, with no overflow
proc eco_global_route {congestion_report} {
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion_report -verbose
  set route_log [utl::teeStringEnd]
  set overflow 0
  foreach {line value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $route_log] {
    set overflow [expr {max($overflow, $value)}]
  }
  if {$overflow} {
    error "eco: $overflow overflowing edges, see $congestion_report"
  }
}

# The router can stop on a pin of a net whose wires it kept, for want of an
# access point there (DRT-1231). That net then loses its wires too and the
# route runs again.
proc eco_detailed_route {drc_report} {
  global block out_dir
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set drc_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} "$drc_log\n$message" -> pin]} {
      error $message
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error $message
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: no access point at $pin, net [$net getName] routed again"
  }
  set violations -1
  foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} $drc_log] {
    set violations $count
  }
  if {$violations != 0} {
    write_db $out_dir/6_3_eco_faults.odb
    error "eco: $violations routing violations left, see $drc_report"
  }
  return $violations
}

# Route of the clock edits
# The trimmed column buffers' nets and the nets that the strip delay buffers
# split keep the extraction from before the edits, the delay buffers' own
# nets have only an estimate, and the final route took every clock net
# again: in run top-13 hold moved by -26 to +11 ps from the repairs below
# to the final wires, mostly in the clocks of the strip groups that took
# delay buffers. The changed cells are therefore legalized and the top
# routed and extracted before hold repair, and the clock nets keep these
# wires through the final route. Every net is routed again here, as in the
# final route. Routing the changed nets alone among the old wires brought
# some tile clock pins 16 ps earlier and put image neighbours 19.7 ps
# apart, against 6.8 ps with every net routed again.
eco_legalize
set mid_touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr mid_touched
  }
}
eco_global_route $report_dir/6_3_eco_clock_congestion.rpt
eco_detailed_route $report_dir/6_3_eco_clock_drc.rpt
puts "eco: $mid_touched nets routed for the clock edits"

# Extraction in a session of its own, since extraction drops the router's
# patches from the database that it reads
write_db $out_dir/6_3_eco_clock.odb
set routed_spef $out_dir/6_3_eco_clock.spef
set ::env(EXTRACT_DB) $out_dir/6_3_eco_clock.odb
set ::env(EXTRACT_SPEF) $routed_spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/common/extract.tcl \
  >& $out_dir/logs/6_3_eco_clock_extract.log
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $routed_spef
}
set values [concat {*}[lmap {tap heads} [clock_deficits SS $target] { dict values $heads }]]
puts [format "eco: on the routed clock, neighbour gap %.1f ps, groups from %.1f to %.1f ps short of %.1f ps at SS" \
  [tile_pin_gap] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

# Cells as routed, so that the final route keeps the clock nets whose cells
# stay as they are
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Port reference after the strip match
# The port budgets count from the register whose clock arrival lay nearest
# the mean when the constraints were read, before the strip delay buffers
# above moved the mean. In top-6 every port path's launch moved by 8 ps
# between this stage and the final route, so the constraints are read
# again and the repairs below see the final reference.
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: port reference [array names ::clock_arrival::chosen]"

# Hold and setup repair
# Hold buffers at an input port lengthen its setup path too, and sign-off
# and flat timing count the port budgets from different means (the top's
# own registers against every flop in the cluster). Paths with less than
# TOP_ECO_SETUP_MARGIN_PS are repaired without removing buffers, so that the
# hold buffers stay, and hold is repaired again after it.
proc eco_repair {} {
  repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
  if {$::env(TOP_ECO_SETUP_MARGIN_PS) > 0} {
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
    repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
  }
}

eco_repair
write_endpoint_slack $report_dir/6_3_endpoints_repair.txt

# Second round on the legal places
# Legalization moves the new buffers, and their nets keep the estimate of
# the places where the repair put them. Every net takes the placement
# estimate again and then its extracted parasitics, as above, and the
# repairs run once more.
eco_legalize
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $routed_spef
}
eco_repair
write_endpoint_slack $report_dir/6_3_endpoints_legal.txt

# Hold in scan shift
# The flow's constraints leave rst_n without a hold check, but in shift the
# tester drives it like the scan ports, against the registers' mean arrival,
# into the synchronizer's first stage. The shift constraints add that check,
# and nothing is timed after them in this stage.
unset_path_exceptions -hold -from [get_ports rst_n]
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
eco_legalize
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
    $inst setPlacementStatus PLACED
  } elseif {[lindex [dict get $before $name] 0] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every signal net loses its wires and the router takes them all again
# along the updated global route. Routing only the changed nets stopped on
# pins of untouched nets without access points (DRT-1231). Clock nets keep
# the wires that hold repair was timed on, unless one of their cells has
# changed since.
proc clock_net_kept {net} {
  global routed_cells
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $routed_cells $name] ||
        [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      return 0
    }
  }
  return 1
}
set touched 0
set clock_kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[clock_net_kept $net]} {
    incr clock_kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr touched
}
eco_global_route $report_dir/6_3_eco_congestion.rpt
puts "eco: [llength $new_cells] new or resized cells, $touched nets rerouted, $clock_kept clock nets kept"

# Detailed route of the changed nets
set violations [eco_detailed_route $report_dir/6_3_eco_drc.rpt]

# Fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/6_3_eco.odb.tmp
set report [open $report_dir/6_3_eco.rpt w]
puts $report "eco_changed_cells [llength $new_cells]"
puts $report "eco_rerouted_nets $touched"
puts $report "drc_violations $violations"
close $report
puts "drc_violations $violations"
file rename -force $out_dir/6_3_eco.odb.tmp $out_dir/6_3_eco.odb
