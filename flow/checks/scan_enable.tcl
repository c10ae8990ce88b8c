# scan_en timing at every scan enable pin, one level, mode and corner per session
set level $::env(SCAN_ENABLE_LEVEL)
set label "scan enable $level $::env(FLAT_MODE) $::env(FLAT_CORNER)"

# Inputs
if {![llength $::env(FLAT_LIBS)]} {
  puts "$label: FAIL (no Liberty file given)"
  exit 1
}
set inputs [list $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if {$level eq "tile"} {
  lappend inputs $::env(TILE_CHECK_NETLIST) $::env(TILE_CHECK_SPEF)
} elseif {$level eq "top"} {
  lappend inputs $::env(TOP_CHECK_NETLIST) $::env(TOP_CHECK_SPEF) $::env(SCAN_ENABLE_TILE_LIB)
} elseif {$level eq "flat"} {
  lappend inputs $::env(TILE_CHECK_NETLIST) $::env(TILE_CHECK_SPEF) $::env(TOP_CHECK_NETLIST) $::env(TOP_CHECK_SPEF)
} else {
  puts "$label: FAIL (level $level is not tile, top or flat)"
  exit 1
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "$label: FAIL (input $file is missing)"
    exit 1
  }
}

# Design
# The top level alone reads each tile as its Liberty view, as its sign-off
# does, and the flat cluster binds the tile netlist into every tile.
if {$level eq "flat"} {
  source flow/checks/flat_load.tcl
} else {
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  if {$level eq "top"} {
    read_liberty $::env(SCAN_ENABLE_TILE_LIB)
    read_verilog $::env(TOP_CHECK_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(TOP_CHECK_SPEF)
  } else {
    read_verilog $::env(TILE_CHECK_NETLIST)
    link_design $::env(TILE)
    read_spef $::env(TILE_CHECK_SPEF)
  }
  set load_faults {}
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}

# Enable pins
# SE of every scan flop and the test enable of every clock gate, and at the
# top level each tile's scan_en pin. A spare cell keeps its SE on a tie cell
# and is left out, and every other one must be timed.
set enable_pins {}
set tied 0
foreach pattern {SDFH* ICGx*} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin eq ""} {
      lappend load_faults "[get_full_name $cell] has no SE pin"
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
      continue
    }
    lappend enable_pins $pin
  }
}
if {$level eq "top"} {
  foreach cell [get_cells -filter "ref_name == $::env(TILE)"] {
    lappend enable_pins [get_pins [get_full_name $cell]/scan_en]
  }
}
puts "enable pins: [llength $enable_pins] on scan flops, clock gates and tiles, $tied spare cells on tie cells"

# Slack at each pin
# The SE nets carry only the scan_en tree, so a pin's slack is that of its
# paths from scan_en, and a pin that no path reaches has none.
set timed 0
set worst [dict create max {} min {}]
foreach pin $enable_pins {
  set reached 0
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} continue
    set reached 1
    if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack [get_full_name $pin]]
    }
  }
  incr timed $reached
}

# Verdict
set faults $load_faults
if {![llength $enable_pins]} {
  lappend faults "no scan enable pin found"
}
if {$timed < [llength $enable_pins]} {
  lappend faults "[expr {[llength $enable_pins] - $timed}] of [llength $enable_pins] enable pins are not timed"
}
set figures {}
foreach side {max min} check {setup hold} {
  if {[dict get $worst $side] eq ""} {
    lappend faults "no $check path from scan_en"
    continue
  }
  lassign [dict get $worst $side] slack pin
  lappend figures [format "worst %s %.1f ps at %s" $check $slack $pin]
  if {$slack < 0} {
    lappend faults [format "%s %.1f ps at %s" $check $slack $pin]
  }
}
if {[llength $figures]} {
  set path_side [expr {[dict get $worst max] ne "" ? "max" : "min"}]
  report_checks -path_delay $path_side -from [get_ports scan_en] -to [lindex [dict get $worst $path_side] 1] -digits 1 \
    > $::env(FLAT_REPORT)
}
foreach fault $faults {
  puts "FAIL: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s: %s (%s)" $label $verdict [join [concat [list "$timed of [llength $enable_pins] enable pins timed"] $figures] ", "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
