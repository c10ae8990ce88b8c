# Stage summary in TOP_DIR/reports/STAGE.rpt, with clock arrivals by corner

set report_block [ord::get_db_block]
set lines {}

# Cell counts
set cells 0
set slvt 0
set fill 0
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
lappend lines [format "cells %d" $cells]
lappend lines [format "fill_cells %d" $fill]
lappend lines [format "slvt_cells %d" $slvt]
lappend lines [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]

# Slack, setup at SS and hold at both corners
foreach {corner side name} {SS max setup SS min hold FF min hold} {
  set scene [sta::find_scene $corner]
  set corner_name [string tolower $corner]
  lappend lines [format "${name}_wns_${corner_name}_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  lappend lines [format "${name}_tns_${corner_name}_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
lappend lines [format "max_slew_violations %d" [sta::max_slew_violation_count]]
lappend lines [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]

# Clock arrivals
# Each arrival is midway between early and late, as sign-off takes it. The
# top's registers count from the clock port, the tiles from their clock pins,
# and the flat estimate adds the tile's own insertion from its view to each
# tile pin. Image neighbours, the ring turns included, are compared at their
# clock pins.
clock_update
set report_tiles {}
foreach inst [$report_block getInsts] {
  if {[regexp {^gen_tile\\\[([0-9]+)\\\]\.u_tile$} [$inst getName] -> k]} {
    dict set report_tiles $k [get_pins "[$inst getName]/clk"]
  }
}
set report_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq $::env(TILE) || [string match ICG* $cell]} continue
  # A spare flop's clock pin sits on its set's tie net
  if {[string match spare_*_low [get_full_name [get_nets -of_objects $pin]]]} continue
  lappend report_registers $pin
}

set clock_lines {}
foreach corner {SS FF} {
  set corner_name [string tolower $corner]
  set pins {}
  dict for {k pin} $report_tiles {
    dict set pins $k [clock_arrival $pin $corner]
  }
  set registers [lmap pin $report_registers { clock_arrival $pin $corner }]
  set ranked [lsort -real -index 1 [lmap pin $report_registers time $registers { list [get_full_name $pin] $time }]]
  foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    lappend clock_lines [format "$corner register %-60s %.1f" {*}$entry]
  }
  set adjacent 0
  set adjacent_pair ""
  for {set k 0} {$k < [dict size $pins] - 1} {incr k} {
    set difference [expr {abs([dict get $pins $k] - [dict get $pins [expr {$k + 1}]])}]
    if {$difference > $adjacent} {
      set adjacent $difference
      set adjacent_pair "$k-[expr {$k + 1}]"
    }
  }
  lassign [tile_insertion $::env(TILE_LIB_$corner)] tile_min tile_max
  set pin_min [tcl::mathfunc::min {*}[dict values $pins]]
  set pin_max [tcl::mathfunc::max {*}[dict values $pins]]
  set register_min [tcl::mathfunc::min {*}$registers]
  set register_max [tcl::mathfunc::max {*}$registers]
  set flat_min [expr {min($register_min, $pin_min + $tile_min)}]
  set flat_max [expr {max($register_max, $pin_max + $tile_max)}]
  lappend lines [format "tile_pin_min_${corner_name}_ps %.1f" $pin_min]
  lappend lines [format "tile_pin_max_${corner_name}_ps %.1f" $pin_max]
  lappend lines [format "tile_adjacent_max_${corner_name}_ps %.1f" $adjacent]
  lappend lines [format "top_insertion_min_${corner_name}_ps %.1f" $register_min]
  lappend lines [format "top_insertion_max_${corner_name}_ps %.1f" $register_max]
  lappend lines [format "top_skew_${corner_name}_ps %.1f" [expr {$register_max - $register_min}]]
  lappend lines [format "tile_insertion_view_${corner_name}_ps %.1f %.1f" $tile_min $tile_max]
  lappend lines [format "flat_insertion_estimate_max_${corner_name}_ps %.1f" $flat_max]
  lappend lines [format "flat_skew_estimate_${corner_name}_ps %.1f" [expr {$flat_max - $flat_min}]]
  lappend clock_lines "$corner adjacent worst pair $adjacent_pair"
  dict for {k arrival} $pins {
    lappend clock_lines [format "$corner tile %2d pin %.1f" $k $arrival]
  }
}

if {[info exists stage_lines]} {
  lappend lines {*}$stage_lines
}
set report [open $::env(TOP_DIR)/reports/$stage.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
set report [open $::env(TOP_DIR)/reports/${stage}_clock.rpt w]
puts $report [join $clock_lines "\n"]
close $report

# Paths
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(TOP_DIR)/reports/${stage}_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $::env(TOP_DIR)/reports/${stage}_hold.rpt
