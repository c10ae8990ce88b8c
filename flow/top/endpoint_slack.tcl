# Worst setup paths at SS and hold paths at FF, one line an endpoint
#
# The repair stage writes this just before its final route and the final
# stage on the extracted wires, so that flow/top/endpoint_compare.py can
# split each endpoint's change into its launch clock, data and capture
# parts. Launch is the arrival at the path's first point (the register's
# clock pin, or the input port's external delay), data the rest of the
# arrival, and capture the required time.

proc write_endpoint_slack {file_name {count 3000} {setup_limit 150} {hold_limit 40}} {
  set out [open $file_name w]
  puts $out "# check corner endpoint startpoint slack arrival launch required"
  foreach {check corner limit} [list max SS $setup_limit min FF $hold_limit] {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    foreach path $paths {
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      set startpoint [get_full_name [get_property [lindex $points 0] pin]]
      set endpoint [get_full_name [get_property [lindex $points end] pin]]
      set slack [get_property $path slack]
      set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
      puts $out [format "%s %s %s %s %.2f %.2f %.2f %.2f" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
        $endpoint $startpoint $slack $arrival $launch $required]
    }
  }
  close $out
}
