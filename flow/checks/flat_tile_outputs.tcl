# Slack of every path that starts at a tile output, in the flat cluster
source flow/checks/flat_load.tcl
if {[llength $load_faults]} {
  foreach fault $load_faults {
    puts "FAIL: $fault"
  }
  exit 1
}

# Links, row feedthroughs and results. Scan outputs are read in shift mode
# only, and are left out here.
set check [expr {$::env(FLAT_CORNER) eq "SS" ? "max" : "min"}]
set out [open $::env(FLAT_REPORT) w]
puts $out "# check corner through endpoint slack"
set outputs 0
set paths 0
foreach tile [get_cells -filter "ref_name == $::env(TILE)" *] {
  set tile_name [get_full_name $tile]
  foreach pattern {fwd_cfg_out* fwd_halo_out* bwd_halo_out* pix_ft_out* res_out* res_ft_out*} {
    foreach pin [get_pins -quiet $tile_name/$pattern] {
      incr outputs
      set found [find_timing_paths -through $pin -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
      foreach path $found {
        set endpoint [get_full_name [get_property [lindex [get_property $path points] end] pin]]
        puts $out [format "%s %s %s %s %.2f" [expr {$check eq "max" ? "setup" : "hold"}] $::env(FLAT_CORNER) \
          [get_full_name $pin] $endpoint [get_property $path slack]]
        incr paths
      }
    }
  }
}
close $out
if {!$outputs || !$paths} {
  puts "flat tile outputs: FAIL ($outputs tile outputs, $paths paths)"
  exit 1
}
puts "flat tile outputs $::env(FLAT_CORNER): $outputs tile outputs, $paths paths in $::env(FLAT_REPORT)"
