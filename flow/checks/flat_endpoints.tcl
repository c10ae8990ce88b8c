# Endpoint slack of the flat cluster, in the format of flow/top/endpoint_slack.tcl
source flow/checks/flat_load.tcl
if {[llength $load_faults]} {
  foreach fault $load_faults {
    puts "FAIL: $fault"
  }
  exit 1
}

# Setup at SS, hold at FF. The tiles hold most of the endpoints near the
# limits, so the count is large enough to reach the strips' registers too.
set check [expr {$::env(FLAT_CORNER) eq "SS" ? "max" : "min"}]
set limit [expr {$check eq "max" ? 150 : 40}]
set out [open $::env(FLAT_REPORT) w]
puts $out "# check corner endpoint startpoint slack arrival launch required"
set paths [find_timing_paths -path_delay $check -group_path_count 40000 -endpoint_path_count 1 -slack_max $limit \
  -sort_by_slack]
foreach path $paths {
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set startpoint [get_full_name [get_property [lindex $points 0] pin]]
  set endpoint [get_full_name [get_property [lindex $points end] pin]]
  set slack [get_property $path slack]
  set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
  puts $out [format "%s %s %s %s %.2f %.2f %.2f %.2f" [expr {$check eq "max" ? "setup" : "hold"}] \
    $::env(FLAT_CORNER) $endpoint $startpoint $slack $arrival $launch $required]
}
close $out
if {![llength $paths]} {
  puts "flat endpoints: FAIL (no path below $limit ps)"
  exit 1
}
puts "flat endpoints $::env(FLAT_MODE) $::env(FLAT_CORNER): [llength $paths] endpoints in $::env(FLAT_REPORT)"
