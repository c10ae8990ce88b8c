# Threshold recovery: LVT and SLVT cells off the critical paths move to RVT,
# then SLVT cells that could not move to RVT move to LVT
#
# The flavours have the same footprint and pins, so a swap needs no new
# placement or routing. Clock tree cells and clock gates keep their flavour,
# since a change there moves the insertion delay that the other level
# balances against. Cells swap in rounds, from the most setup slack down;
# after each round every cell of the round on a path under the margin goes
# back, until the worst setup slack holds the margin again. The caller sets
# vt_margin in ps, and may set vt_slew_limit in ps: a cell whose output
# slew is already above it keeps its flavour, since a slower flavour drives
# more weakly.

set vt_phases [list L|SL R $::env(VT_RECOVER_ROUNDS_PS) SL L $::env(VT_RECOVER_LVT_ROUNDS_PS)]

proc vt_target {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_($from)\$" $master -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_$to
}

proc vt_instance_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack in ps, by path search
# OpenSTA's worst-slack and TNS calls take the slack stored on the
# endpoints' paths. After the swaps some endpoints hold a required time of
# 0 until a full required-time update, so they read minus the arrival
# (tile-7 after the first round: -728.9 ps at a register whose path reports
# +261.0 ps). A path search times each endpoint's check afresh.
proc vt_worst_slack {{delay max}} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Slew guard
# The count runs the delay calculation first and reads every pin's slew, so
# unlike the worst-slack call it follows the swaps.
proc vt_slew_guard {before} {
  set after [sta::max_slew_violation_count]
  if {$after > $before} {
    error "vt recover: [expr {$after - $before}] more pins over their slew limit"
  }
}

proc vt_output_slew {inst} {
  set worst 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock network cells, by the names that the clock tree scripts give them
set vt_clock_cells {}
foreach inst [get_cells -quiet {clock_* clkbuf_*}] {
  dict set vt_clock_cells [get_full_name $inst] 1
}

if {[info exists vt_slew_limit]} {
  set vt_slew_before [sta::max_slew_violation_count]
}
set vt_swapped 0
set vt_reverted 0
foreach {vt_from vt_to vt_rounds} $vt_phases {
  set vt_candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $vt_clock_cells $name]} continue
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} continue
    set target [vt_target $master $vt_from $vt_to]
    if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} continue
    if {[info exists vt_slew_limit] && [vt_output_slew $inst] > $vt_slew_limit} continue
    lappend vt_candidates [list $inst $name $master $target]
  }
  puts "vt recover: [llength $vt_candidates] candidates to $vt_to, [dict size $vt_clock_cells] clock cells kept"

  set phase_swapped 0
  foreach floor $vt_rounds {
    set round {}
    foreach candidate $vt_candidates {
      lassign $candidate inst name master target
      if {[get_property $inst ref_name] ne $master} continue
      if {[vt_instance_slack $inst] <= $floor} continue
      replace_cell $inst $target
      dict set round $name [list $inst $master]
    }

    # Put back the round's cells on paths under the margin
    for {set pass 0} {$pass < 20} {incr pass} {
      set paths [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 2000 -endpoint_path_count 1]
      if {![llength $paths]} break
      set back 0
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} continue
          set name [get_full_name [$pin instance]]
          if {[dict exists $round $name]} {
            lassign [dict get $round $name] inst master
            replace_cell $inst $master
            dict unset round $name
            incr back
          }
        }
      }
      incr vt_reverted $back
      if {!$back} break
    }
    incr phase_swapped [dict size $round]
    puts "vt recover: round to $vt_to above [format %.0f $floor] ps kept [dict size $round] swaps, worst setup [format %.1f [vt_worst_slack]] ps"
  }
  puts "vt recover: $phase_swapped cells to $vt_to"
  incr vt_swapped $phase_swapped
}
puts "vt recover: $vt_swapped cells swapped, $vt_reverted put back"
if {[info exists vt_slew_limit]} {
  vt_slew_guard $vt_slew_before
}
