# Earliest port timing of one level at one corner, for its early view
# write_timing_model fills every delay table with the latest arrival, and has
# no early mode. The level's own view script loads the level and writes its
# late view, and the earliest and latest arrivals are then read in the same
# session, so that flow/handoff/early_view.py can move each table by their
# difference.
source $::env(EARLY_VIEW_SCRIPT)

# Timed as write_timing_model times the view, without derates
unset_timing_derate
if {[llength [all_clocks]] != 1} {
  error "early view: [llength [all_clocks]] clocks, the view handles one"
}
set clock [lindex [all_clocks] 0]
set clock_ports {}
foreach pin [get_property $clock sources] {
  if {[$pin is_top_level_port]} {
    lappend clock_ports [get_full_name $pin]
  }
}
if {[llength $clock_ports] != 1} {
  error "early view: clock [get_name $clock] has [llength $clock_ports] ports among its sources"
}
set clock_port [lindex $clock_ports 0]
set rise_time [lindex [$clock waveform] 0]
sta::find_timing

set timing_file [open $::env(EARLY_TIMING_FILE).tmp w]
puts $timing_file "pin,related,timing_type,table,earliest_ps,latest_ps"
proc record {pin related type table earliest latest} {
  puts $::timing_file [format "%s,%s,%s,%s,%.4f,%.4f" $pin $related $type $table \
    [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest]]
}
set table_of(rise) cell_rise
set table_of(fall) cell_fall

# Clock to output
# The earliest and latest arrival at each output over the paths that a
# register launches, read from the output's own arrivals as the view's
# writer reads them.
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach bound {min max} {
      set extreme($bound) ""
      set iterator [$vertex path_iterator $rf $bound]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {[[[$path start_path] pin] is_top_level_port]} continue
        set arrival [expr {[$path arrival] - $rise_time}]
        if {$extreme($bound) eq "" || ($bound eq "min" ? $arrival < $extreme($bound) : $arrival > $extreme($bound))} {
          set extreme($bound) $arrival
        }
      }
      $iterator finish
    }
    if {$extreme(min) ne "" && $extreme(max) ne ""} {
      record $name $clock_port rising_edge $table_of($rf) $extreme(min) $extreme(max)
      incr outputs
    }
  }
}
puts "early view: $outputs clock-to-output tables"

# Input to output
# The late view lists the pairs that have a path. Each output edge takes the
# earliest and the latest data delay over both input edges, from the input
# at its ideal slew.
set library [sta::find_liberty $::env(EARLY_LATE_LIBRARY)]
if {$library eq "NULL" || $library eq ""} {
  error "early view: no library $::env(EARLY_LATE_LIBRARY) after the late view"
}
set cell [$library find_liberty_cell $::env(EARLY_CELL)]
set pairs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] eq "combinational"} {
    lappend pairs [list [[$arc_set from] name] [[$arc_set to] name]]
  }
}
set pairs [lsort -unique $pairs]
if {[llength $pairs]} {
  set inputs [get_ports [lsort -unique [lmap pair $pairs {lindex $pair 0}]]]
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
  sta::find_timing
}
foreach pair $pairs {
  lassign $pair input output
  foreach output_rf {rise fall} {
    foreach bound {min max} {
      set extreme($bound) ""
      foreach input_rf {rise fall} {
        foreach path_end [find_timing_paths -${input_rf}_from [get_ports $input] -${output_rf}_to [get_ports $output] \
                            -path_delay $bound -group_path_count 1000 -endpoint_path_count 1] {
          if {![$path_end is_output_delay]} continue
          set points [sta::path_end_property $path_end points]
          set delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
          if {$extreme($bound) eq "" || ($bound eq "min" ? $delay < $extreme($bound) : $delay > $extreme($bound))} {
            set extreme($bound) $delay
          }
        }
      }
    }
    if {$extreme(min) ne "" && $extreme(max) ne ""} {
      record $output $input combinational $table_of($output_rf) $extreme(min) $extreme(max)
    }
  }
}
puts "early view: [llength $pairs] input-to-output pairs"

close $timing_file
file rename -force $::env(EARLY_TIMING_FILE).tmp $::env(EARLY_TIMING_FILE)
