# cesme_stc hold repair on the extracted wires of the repaired top by
# threshold voltage swaps alone, with no cell moved and no wire changed
#
# The repair stage routes every signal net again, and that route moves hold
# by 12 ps and more from the stage's own estimate (run top-8: scan_in[33] into
# the output stage's first scan register, +10 ps in the stage, -2.1 ps after
# extraction). A further repair with buffers needs a route of its own, and
# the router, with every other wire in place, left shorts to the supply at
# the new buffers' nets (tried on run top-8). An LVT or SLVT cell and its
# RVT twin share one layout but for the implant, so this stage swaps cells
# on the paths that are left below the margin to RVT, the slowest flavour
# in the flow's libraries, as long as setup keeps its margin through them.
# The routed database and its parasitics stay valid, and only the GDS
# changes.
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/6_3_eco.odb
source flow/common/design_setup.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports
set block [ord::get_db_block]
set margin $::env(TOP_POST_HOLD_MARGIN_PS)
set setup_margin $::env(TOP_POST_SETUP_MARGIN_PS)

foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc hold_eco_slack {label} {
  puts [format "hold eco: %s, hold %.1f ps at SS and %.1f ps at FF" $label \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
}

# The RVT twin of a faster cell, or nothing
proc rvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst setup slack at any pin of an instance, in ps
proc setup_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      set worst [expr {min($worst, [sta::time_sta_ui $slack])}]
    }
  }
  return $worst
}

# One round: on each path below the margin, the cells from its endpoint
# register back to its start are tried with their RVT twin, nearest first.
# A swap stays if it raises the endpoint's hold slack and every pin of the
# cell keeps the setup margin; the first that stays ends the path's turn.
# Clock tree cells keep their flavour.
set swapped {}
proc hold_eco_round {} {
  global block margin setup_margin swapped
  set changed 0
  foreach corner {FF SS} {
    # The paths' pins are read before any other query, which would free the
    # paths (reading a path after a pin's slack crashed)
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    set paths [lmap end $ends { lmap point [get_property $end points] { get_full_name [get_property $point pin] } }]
    foreach names $paths {
      set endpoint [get_pins [lindex $names end]]
      set instances {}
      foreach name [lreverse $names] {
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [lsearch -exact $instances $inst] >= 0} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        lappend instances $inst
      }
      foreach inst $instances {
        set master [$inst getMaster]
        set twin [rvt_twin [$master getName]]
        if {$twin eq ""} continue
        set hold [sta::time_sta_ui [get_property $endpoint slack_min]]
        replace_cell [get_cells [$inst getName]] $twin
        if {[sta::time_sta_ui [get_property $endpoint slack_min]] > $hold && [setup_through $inst] >= $setup_margin} {
          lappend swapped [$inst getName]
          incr changed
          break
        }
        replace_cell [get_cells [$inst getName]] [$master getName]
      }
    }
  }
  return $changed
}

proc hold_eco_repair {label} {
  for {set round 0} {$round < 20} {incr round} {
    if {![hold_eco_round]} break
  }
  hold_eco_slack $label
}

hold_eco_slack before
hold_eco_repair "after swaps"

# The same in scan shift, with the reset's hold check of the shift
# constraints (see the repair stage)
unset_path_exceptions -hold -from [get_ports rst_n]
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
hold_eco_slack "in shift, before"
hold_eco_repair "in shift, after swaps"
puts "hold eco: [llength [lsort -unique $swapped]] cells swapped to RVT: [lsort -unique $swapped]"

write_db $out_dir/6_4_hold_eco.odb.tmp
set report [open $report_dir/6_4_hold_eco.rpt w]
puts $report "hold_eco_swapped_cells [llength [lsort -unique $swapped]]"
close $report
file rename -force $out_dir/6_4_hold_eco.odb.tmp $out_dir/6_4_hold_eco.odb
