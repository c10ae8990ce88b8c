# Port timing of one level at one corner, measured by path reports, for the
# check of the level's timing view (flow/handoff/liberty_compare.py)
# PORT_TIMING_LEVEL = block loads one netlist with its SPEF and constraints,
# flat loads the flat cluster by flow/checks/flat_load.tcl.
suppress_msg 1212 1111

if {$::env(PORT_TIMING_LEVEL) eq "flat"} {
  source flow/checks/flat_load.tcl
  if {[llength $load_faults]} {
    error "port timing: [join $load_faults {, }]"
  }
} elseif {$::env(PORT_TIMING_LEVEL) eq "block"} {
  foreach lib $::env(PORT_TIMING_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $::env(PORT_TIMING_TOP)
  read_spef $::env(PORT_TIMING_SPEF)

  # Every driver with a load must be annotated, as in flow/checks/flat_load.tcl.
  # An input port that drives nothing, such as the tile's test_mode, needs none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set unannotated {}
  set section ""
  foreach line $annotation {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partially unannotated"} {
      lappend unannotated $name
      continue
    }
    # A port's net has the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend unannotated $name
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "port timing: [llength $unannotated] loaded drivers without all their parasitics, first [lindex $unannotated 0]"
  }

  set ::clock_tree_built 1
  read_sdc $::env(PORT_TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "PORT_TIMING_LEVEL is $::env(PORT_TIMING_LEVEL), not block or flat"
}

# Environment of the view
# write_timing_model sets the port delays, port loads, derates and clock
# source latencies aside. The measurement reads every delay from the port at
# which the path starts, so port delays don't enter it, and it removes the
# derates. The views' constraints set no loads, drivers or source latencies.
unset_timing_derate
if {[llength [all_clocks]] != 1} {
  error "port timing: [llength [all_clocks]] clocks, the check handles one"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set clock_ports {}
foreach pin [get_property $clock sources] {
  if {[$pin is_top_level_port]} {
    lappend clock_ports [get_full_name $pin]
  }
}
if {[llength $clock_ports] != 1} {
  error "port timing: clock $clock_name has [llength $clock_ports] ports among its sources, the check handles one"
}
set clock_port [lindex $clock_ports 0]
lassign [$clock waveform] edge_time(rise) edge_time(fall)
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $clock_port} {
    lappend data_inputs $port
  }
}

# Zero port delays on the clock give every port a path. OpenSTA can't
# replace an input delay with a reference pin, so these are added beside the
# level's own.
set_input_delay 0 -clock $clock -add_delay $data_inputs
set_output_delay 0 -clock $clock -add_delay [all_outputs]
sta::find_timing

set port_timing_file [open $::env(PORT_TIMING_FILE).tmp w]
puts $port_timing_file "pin,related,timing_type,table,bound,value_ps"
proc record {pin related type table bound value} {
  puts $::port_timing_file [format "%s,%s,%s,%s,%s,%.4f" $pin $related $type $table $bound [sta::time_sta_ui $value]]
}
proc data_delay {path_end} {
  set points [sta::path_end_property $path_end points]
  return [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
}
set table_of(rise) cell_rise
set table_of(fall) cell_fall
set constraint_of(rise) rise_constraint
set constraint_of(fall) fall_constraint
set faults {}
set start [clock seconds]

# Clock to output
# The latest and earliest arrival at each output from a register, with no
# load on the port, counted from the clock's rising edge at the clock port.
# Every register launches on the rising edge, as in the views, so an arc of
# the falling edge shows as an arc of the view only. Paths from inputs that
# reach the port ahead of every register are skipped.
set output_count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach bound {max min} {
      set found 0
      foreach path_end [find_timing_paths -${rf}_to $port -path_delay $bound -group_path_count 20 -endpoint_path_count 20] {
        set startpoint [sta::path_end_property $path_end startpoint]
        if {[$startpoint is_top_level_port]} continue
        record $name $clock_port rising_edge $table_of($rf) $bound \
          [expr {[$path_end data_arrival_time] - $edge_time(rise)}]
        set found 1
        break
      }
      if {!$found && [llength [find_timing_paths -${rf}_to $port -path_delay $bound]]} {
        lappend faults "$name: no register path among the first 20 paths of its $rf $bound"
      }
    }
  }
  incr output_count
}
puts "port timing: $output_count outputs in [expr {[clock seconds] - $start}] s"

# Setup and hold of inputs, and input to output
# For each input and edge, every endpoint that it reaches gives its setup
# constraint as data delay - capture clock latency + setup time, and its hold
# constraint as capture clock latency - data delay + hold time. The input's
# constraint is the largest of these, as a Liberty check takes it. Data
# delays count from the port at its ideal slew.
set input_count 0
foreach port $data_inputs {
  set name [get_full_name $port]
  array unset constraint
  array unset through
  foreach input_rf {rise fall} {
    set path_ends [find_timing_paths -${input_rf}_from $port -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1]
    set outputs {}
    foreach path_end $path_ends {
      if {[$path_end is_output_delay]} {
        lappend outputs [$path_end pin]
        continue
      }
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        lappend faults "$name: a [expr {[$path_end is_path_delay] ? {path delay} : {unconstrained}}] path end"
        continue
      }
      set edge [[$path_end target_clk_edge] transition]
      set delay [data_delay $path_end]
      set latency [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set type setup_[expr {$edge eq "^" || $edge eq "rise" ? "rising" : "falling"}]
        set value [expr {$delay - $latency + [$path_end margin]}]
      } else {
        set type hold_[expr {$edge eq "^" || $edge eq "rise" ? "rising" : "falling"}]
        set value [expr {$latency - $delay + [$path_end margin]}]
      }
      set key $type,$input_rf
      if {![info exists constraint($key)] || $value > $constraint($key)} {
        set constraint($key) $value
      }
    }
    # Input to output: the latest and the earliest arrival of each output
    # edge, over both input edges
    if {[llength $outputs]} {
      set outputs [lsort -unique $outputs]
      foreach output_rf {rise fall} {
        foreach bound {max min} {
          foreach path_end [find_timing_paths -${input_rf}_from $port -${output_rf}_to $outputs -path_delay $bound \
                              -group_path_count 10000000 -endpoint_path_count 1] {
            if {![$path_end is_output_delay]} continue
            set key [get_full_name [$path_end pin]],$output_rf,$bound
            set value [data_delay $path_end]
            if {![info exists through($key)] || ($bound eq "max" ? $value > $through($key) : $value < $through($key))} {
              set through($key) $value
            }
          }
        }
      }
    }
  }
  foreach key [lsort [array names constraint]] {
    lassign [split $key ,] type input_rf
    record $name $clock_port $type $constraint_of($input_rf) max $constraint($key)
  }
  foreach key [lsort [array names through]] {
    lassign [split $key ,] output output_rf bound
    record $output $name combinational $table_of($output_rf) $bound $through($key)
  }
  incr input_count
}
puts "port timing: $input_count inputs in [expr {[clock seconds] - $start}] s"

# Clock insertion
# The earliest and latest clock arrival at the registers' clock pins, for
# each edge of the clock, counted from that edge at the clock port. Every
# register takes the clock uninverted, as the views' positive_unate clock
# tree paths say, so an inverted one shows as a difference.
set sinks [all_registers -edge_triggered -clock_pins]
if {![llength $sinks]} {
  error "port timing: no register clock pins"
}
foreach rf {rise fall} {
  foreach bound {min max} {
    set extreme ""
    foreach pin $sinks {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $bound]
      if {$path eq "NULL"} continue
      set arrival [$path arrival]
      if {$extreme eq "" || ($bound eq "min" ? $arrival < $extreme : $arrival > $extreme)} {
        set extreme $arrival
      }
    }
    if {$extreme eq ""} {
      lappend faults "no register clock pin has a $rf arrival"
      continue
    }
    record $clock_port "" ${bound}_clock_tree_path $table_of($rf) $bound \
      [expr {$extreme - $edge_time($rf)}]
  }
}
puts "port timing: [llength $sinks] register clock pins"

close $port_timing_file
if {[llength $faults]} {
  foreach fault $faults {
    puts "port timing: $fault"
  }
  error "port timing: [llength $faults] ports could not be measured"
}
file rename -force $::env(PORT_TIMING_FILE).tmp $::env(PORT_TIMING_FILE)
