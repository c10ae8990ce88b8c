# Flat setup and hold by path class, one mode and corner per session
set label "flat classes $::env(FLAT_MODE) $::env(FLAT_CORNER)"

# Inputs
# A missing input gives the check's own verdict rather than a reader's error.
if {![llength $::env(FLAT_LIBS)]} {
  puts "$label: FAIL (no Liberty file given)"
  exit 1
}
foreach file [list $::env(TILE_CHECK_NETLIST) $::env(TOP_CHECK_NETLIST) $::env(TILE_CHECK_SPEF) \
    $::env(TOP_CHECK_SPEF) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS) {*}$::env(FLAT_CLASSES)] {
  if {![file readable $file]} {
    puts "$label: FAIL (input $file is missing)"
    exit 1
  }
}

# Class list, before the long load
source flow/checks/path_classes.tcl
if {[catch {path_classes_read $::env(FLAT_CLASSES) flat} lines]} {
  puts "$label: FAIL ($lines)"
  exit 1
}

source flow/checks/flat_load.tcl

# Every register must be clocked, or the classes would pass on what is left
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    incr [expr {[regexp {(^|/)spare_[0-9]+_} [get_full_name $pin]] ? "spare_flops" : "unclocked"}]
  }
}
if {$unclocked} {
  lappend load_faults "$unclocked register clock pins get no clock edge"
}
puts "spare flops: $spare_flops unclocked, their clock pins tied low by the spare plan"

# Classes
# The inputs' digests let the table tell whether all sessions read the same
# databases.
proc digest {file} {
  return [string range [lindex [exec sha256sum $file] 0] 0 15]
}
set header [list $label \
  "netlists: $::env(TILE_CHECK_NETLIST) (tile, sha256 [digest $::env(TILE_CHECK_NETLIST)]),\
    $::env(TOP_CHECK_NETLIST) (top, sha256 [digest $::env(TOP_CHECK_NETLIST)])" \
  "parasitics: $::env(TILE_CHECK_SPEF) (tile, sha256 [digest $::env(TILE_CHECK_SPEF)]),\
    $::env(TOP_CHECK_SPEF) (top, sha256 [digest $::env(TOP_CHECK_SPEF)])" \
  "constraints: $::env(FLAT_SDC), $::env(FLAT_CLOCKS) clocks" \
  "class list: [join $::env(FLAT_CLASSES) {, }]"]
if {[catch {path_classes_dump $lines $::env(FLAT_REPORT) $header} result]} {
  puts "$label: FAIL ($result)"
  exit 1
}
set faults [concat $load_faults [dict get $result faults]]
foreach row [dict get $result table] {
  puts "  $row"
}

# SLVT share of the multiplier stages
set share_class "multiplier stages"
set share ""
if {$share_class ni [dict get $result classes]} {
  lappend faults "no class $share_class for the SLVT share"
} else {
  lassign [path_classes_slvt [dict get $result class $share_class ends]] slvt cells
  if {!$cells} {
    lappend faults "class $share_class has no cells for the SLVT share"
  } else {
    set share [format "slvt share of %s: %d SLVT of %d cells, %.2f%%" $share_class $slvt $cells \
      [expr {100.0 * $slvt / $cells}]]
    puts $share
  }
}

# Verdict
set worst [dict create setup {} hold {}]
foreach class [dict get $result classes] {
  foreach check {setup hold} {
    set slack [dict get $result class $class $check worst]
    if {$slack eq ""} continue
    if {$slack < 0} {
      lappend faults [format "class %s: worst %s %.2f ps at %s" $class $check $slack \
        [dict get $result class $class $check endpoint]]
    }
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $class]
    }
  }
}
set figures {}
foreach check {setup hold} {
  if {[dict get $worst $check] eq ""} {
    lappend faults "no $check path in any class"
    continue
  }
  lassign [dict get $worst $check] slack class
  lappend figures [format "%s %.1f ps in %s" $check $slack $class]
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary [format "%s: %s (%d classes, %s)" $label $verdict [llength [dict get $result classes]] \
  [join $figures ", "]]

set stream [open $::env(FLAT_REPORT) a]
puts $stream ""
if {$share ne ""} {
  puts $stream $share
}
foreach fault $faults {
  puts "FAIL: $fault"
  puts $stream "FAIL: $fault"
}
puts $stream $summary
close $stream
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
