# Clock insertion delay and skew of the flat cluster, one corner per session
source flow/checks/flat_load.tcl
set corner $::env(FLAT_CORNER)
set label "clock tree $corner"
set faults $load_faults
if {$::env(FLAT_CLOCKS) ne "propagated"} {
  lappend faults "clocks are $::env(FLAT_CLOCKS), not propagated"
}

# OpenSTA reads no arrival property before the first search
sta::worst_slack_cmd max

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

# A sink's latency for skew is midway between its early and late arrival,
# as sign-off counts it, so the derate on the shared trunk does not count as skew.
proc middle {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Tile clock pins
# The arrival at a tile's clock pin is read at the nearest leaf load of the
# pin's net inside the tile, since a hierarchical pin has no timing node.
set tile_index {}
foreach tile [get_cells -filter "ref_name == $::env(TILE)" *] {
  set name [get_full_name $tile]
  if {![regexp {gen_tile\[(\d+)\]} $name -> index]} {
    error "cannot tell the strip of $name"
  }
  dict set tile_index $name $index
  set nearest ""
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    if {$nearest eq "" || [late $pin] < [late $nearest]} {
      set nearest $pin
    }
  }
  if {$nearest eq ""} {
    error "clock pin of $name drives nothing"
  }
  dict set pin_late $index [late $nearest]
  dict set pin_middle $index [middle $nearest]
}

# Flops
set insertion 0
set insertion_pin ""
set lowest 1e30
set highest -1e30
set inside {}
set unclocked 0
set flops 0
set least 1e30
set late_sum 0.0
set middle_sum 0.0
set top_flops 0
set top_middle_sum 0.0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [late $pin]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    incr [expr {[regexp {(^|/)spare_[0-9]+_} $name] ? "spare_flops" : "unclocked"}]
    continue
  }
  set latency [middle $pin]
  if {$arrival > $insertion} {
    set insertion $arrival
    set insertion_pin $name
  }
  if {$arrival < $least} {
    set least $arrival
    set least_pin $name
  }
  incr flops
  set late_sum [expr {$late_sum + $arrival}]
  set middle_sum [expr {$middle_sum + $latency}]
  if {$latency < $lowest} {
    set lowest $latency
    set lowest_pin $name
  }
  if {$latency > $highest} {
    set highest $latency
    set highest_pin $name
  }
  set owner [lindex [split $name /] 0]
  if {[dict exists $tile_index $owner]} {
    set index [dict get $tile_index $owner]
    set own [expr {$arrival - [dict get $pin_late $index]}]
    if {![dict exists $inside $index] || $own > [dict get $inside $index]} {
      dict set inside $index $own
    }
  } else {
    incr top_flops
    set top_middle_sum [expr {$top_middle_sum + $latency}]
  }
}
set skew [expr {$highest - $lowest}]
if {$unclocked} {
  lappend faults "$unclocked flops get no clock edge"
}

# Image neighbours, the ring turn from strip 7 to 8 included
set adjacent 0
set adjacent_pair ""
for {set index 0} {$index < $::env(NUM_TILES) - 1} {incr index} {
  set difference [expr {abs([dict get $pin_middle $index] - [dict get $pin_middle [expr {$index + 1}]])}]
  if {$difference > $adjacent} {
    set adjacent $difference
    set adjacent_pair "$index and [expr {$index + 1}]"
  }
}

set to_tiles [tcl::mathfunc::max {*}[dict values $pin_late]]
set in_tiles [tcl::mathfunc::max {*}[dict values $inside]]

# Limits and budgets
puts [format "insertion delay: %.1f ps at %s (limit %s)" $insertion $insertion_pin $::env(CLOCK_MAX_INSERTION_PS)]

# Spread of the insertion, for the line store and the next stage. Sign-off
# counts the port budgets from the midway mean over the top's own flops.
if {$flops && $top_flops} {
  puts [format "insertion over %d flops, late: least %.1f ps at %s, mean %.1f ps, most %.1f ps" \
    $flops $least $least_pin [expr {$late_sum / $flops}] $insertion]
  puts [format "insertion over %d flops, midway between early and late: least %.1f ps, mean %.1f ps, most %.1f ps" \
    $flops $lowest [expr {$middle_sum / $flops}] $highest]
  puts [format "top level's own %d flops, midway between early and late: mean %.1f ps" \
    $top_flops [expr {$top_middle_sum / $top_flops}]]
}
puts "spare flops: $spare_flops unclocked and left out, their clock pins tied low by the spare plan"

# Spares that an ECO used
# A listed spare flop is clocked like any other register, and an unlisted
# one must stay off the clock.
if {[info exists ::env(CLOCK_USED_SPARES)] && $::env(CLOCK_USED_SPARES) ne ""} {
  set used {}
  if {[catch {open $::env(CLOCK_USED_SPARES)} stream]} {
    lappend faults "used-spare list $::env(CLOCK_USED_SPARES) is missing"
  } else {
    foreach line [split [read $stream] "\n"] {
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
      dict set used [lindex $line 0] 1
    }
    close $stream
  }
  set used_clocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(spare_[0-9]+_[^/]+)/} $name -> cell]} continue
    set arrival [late $pin]
    set clocked [expr {$arrival ne "" && abs($arrival) < 1e20}]
    if {![dict exists $used $cell]} {
      if {$clocked} {
        lappend faults "spare flop $cell is clocked but not in the used-spare list"
      }
      continue
    }
    if {!$clocked} {
      lappend faults "used spare flop $cell gets no clock edge"
      continue
    }
    incr used_clocked
    set leaf [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
    puts [format "used spare flop %s: late %.1f ps, midway %.1f ps, on %s from %s" $cell $arrival [middle $pin] \
      [get_full_name $leaf] [expr {$driver eq "" ? "no driver" : [get_full_name $driver]}]]
  }
  puts "used spare flops: $used_clocked clocked, as the list $::env(CLOCK_USED_SPARES) gives"
}
puts [format "skew: %.1f ps, from %.1f at %s to %.1f at %s (limit %s)" $skew $lowest $lowest_pin $highest $highest_pin $::env(CLOCK_MAX_SKEW_PS)]
puts [format "adjacent tiles: %.1f ps between strips %s (limit %s)" $adjacent $adjacent_pair $::env(CLOCK_MAX_ADJACENT_PS)]
# The two budgets split the insertion limit between the levels. They are
# reported, and only the limits above them fail the check.
foreach {text value budget} [list "clock pin to tile clock pins" $to_tiles $::env(CLOCK_TO_TILES_BUDGET_PS) \
                                  "tile clock pin to tile flops" $in_tiles $::env(CLOCK_IN_TILES_BUDGET_PS)] {
  puts [format "%s: %.1f ps (budget %s%s)" $text $value $budget [expr {$value > $budget ? ", over" : ""}]]
}
for {set index 0} {$index < $::env(NUM_TILES)} {incr index} {
  puts [format "  strip %2d: pin %.1f ps, pin to flops %.1f ps" $index [dict get $pin_late $index] [dict get $inside $index]]
}
if {$insertion > $::env(CLOCK_MAX_INSERTION_PS)} {
  lappend faults "insertion delay over its limit"
}
if {$skew > $::env(CLOCK_MAX_SKEW_PS)} {
  lappend faults "skew over its limit"
}
if {$adjacent > $::env(CLOCK_MAX_ADJACENT_PS)} {
  lappend faults "adjacent tiles apart by more than the limit"
}
foreach fault $faults {
  puts "FAIL: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s: %s (insertion %.1f ps, skew %.1f ps, adjacent tiles %.1f ps, to tile pins %.1f ps, in tiles %.1f ps)" \
  $label $verdict $insertion $skew $adjacent $to_tiles $in_tiles]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
