# cesme_stc repair on the extracted wires of the repaired top by threshold
# voltage swaps alone, with no cell moved and no wire changed
#
# The repair stage routes every signal net again, and that route moves slack
# by 12 ps and more from the stage's own estimate (run top-8: scan_in[33] into
# the output stage's first scan register, +10 ps in the stage, -2.1 ps after
# extraction). A further repair with buffers needs a route of its own, and
# the router, with every other wire in place, left shorts to the supply at
# the new buffers' nets (tried on run top-8). An RVT, LVT or SLVT cell and
# its twins share one layout but for the implant, so this stage swaps cells
# on the paths that are left below a margin: towards RVT on hold paths, as
# long as setup keeps its margin through them, and towards SLVT on setup
# paths, as long as hold keeps its margin. The routed database and its
# parasitics stay valid, so the stage's timing is the final one, and only
# the GDS changes.
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/6_3_eco.odb
source flow/common/design_setup.tcl
source flow/top/endpoint_slack.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports
set block [ord::get_db_block]
set hold_margin $::env(TOP_POST_HOLD_MARGIN_PS)
set setup_margin $::env(TOP_POST_SETUP_MARGIN_PS)
set setup_target $::env(TOP_POST_SETUP_TARGET_PS)
set hold_keep $::env(TOP_POST_HOLD_KEEP_PS)

foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
write_endpoint_slack $report_dir/6_4_endpoints_routed.txt

# Worst slack at one corner in ps, by path search
# OpenSTA's worst-slack call reads slack stored on the endpoints, which can
# be stale after replace_cell (flow/common/vt_recover.tcl).
proc worst_slack {check corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc post_eco_slack {label {setup 1}} {
  set hold [format "hold %.1f ps at SS and %.1f ps at FF" [worst_slack min SS] [worst_slack min FF]]
  if {$setup} {
    set hold [format "setup %.1f ps at SS, %s" [worst_slack max SS] $hold]
  }
  puts "hold eco: $label, $hold"
}

# Twins of a cell, one step slower or faster, or nothing
set flavours {SL L R}
proc vt_twin {master_name step} {
  global flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set twin $stem[lindex $flavours $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Worst slack of one kind at any signal pin of an instance, in ps
proc slack_through {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $kind]
    if {$slack ne "" && abs($slack) < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# One round: on each path below its margin, the cells from its endpoint
# back to its start are tried with their twin, nearest first. A swap stays
# if it raises the endpoint's slack and every pin of the cell keeps the
# other check's margin, and the first that stays ends the path's turn. Clock
# tree cells keep their flavour.
set swapped {}
proc post_eco_round {check} {
  global block hold_margin setup_margin setup_target hold_keep swapped
  if {$check eq "hold"} {
    lassign [list min slack_min slack_max 1 $hold_margin $setup_margin {FF SS}] delay kind other step limit keep corners
  } else {
    lassign [list max slack_max slack_min -1 $setup_target $hold_keep {SS}] delay kind other step limit keep corners
  }
  set changed 0
  foreach corner $corners {
    # The paths' pins are read before any other query, which would free the
    # paths (reading a path after a pin's slack crashed)
    set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit -group_path_count 1000 \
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
        set twin [vt_twin [$master getName] $step]
        if {$twin eq ""} continue
        set slack [get_property $endpoint $kind]
        replace_cell [get_cells [$inst getName]] $twin
        if {[get_property $endpoint $kind] > $slack && [slack_through $inst $other] >= $keep} {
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

proc post_eco_repair {check label {setup 1}} {
  for {set round 0} {$round < 20} {incr round} {
    if {![post_eco_round $check]} break
  }
  post_eco_slack $label $setup
}

# Setup first, then hold, in the flow's constraints
post_eco_slack before
post_eco_repair setup "after setup swaps"
post_eco_repair hold "after hold swaps"

# Threshold recovery
# Cells with setup slack to spare move to RVT, which only adds hold slack.
set vt_margin $::env(TOP_VT_RECOVER_MARGIN_PS)
set vt_slew_limit $::env(TOP_VT_RECOVER_SLEW_PS)
source flow/common/vt_recover.tcl
post_eco_slack "after threshold recovery"

# Hold on the launch clock path
# The repair stage's route moves a strip group's clock from its estimate, by
# 15 ps at FF for the output stage's gen_skew[0] in run top-13, and the data
# cells of the short paths that it leaves are RVT already. Where hold is
# still under the margin at FF, the buffers of the launch register's clock
# path below the strip taps take their slower twin, nearest the register
# first. A swap stays only if the worst hold at FF rises, the worst setup at
# SS keeps its target and the worst hold at SS its margin.
proc launch_clock_cells {clock_pin} {
  global block
  set cells {}
  set slash [string last / $clock_pin]
  set name [string map {[ \\[ ] \\]} [string range $clock_pin 0 [expr {$slash - 1}]]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold eco: no instance $name"
  }
  set iterm [$inst findITerm [string range $clock_pin [expr {$slash + 1}] end]]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    if {![regexp {^(clock_delay|clock_strip_leaf|clock_strip_branch|clkbuf_)} $name]} break
    lappend cells $inst
    set iterm [$inst findITerm A]
  }
  return $cells
}

set clock_swapped {}
for {set round 0} {$round < 20} {incr round} {
  set hold_ff [worst_slack min FF]
  if {$hold_ff >= $hold_margin} break
  set path [lindex [find_timing_paths -path_delay min -corner FF -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set slash [string last / $start]
  if {$slash < 0} break
  set start [string range $start 0 [expr {$slash - 1}]]/CLK
  set kept 0
  foreach inst [launch_clock_cells $start] {
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master 1]
    if {$twin eq ""} continue
    set setup_ss [worst_slack max SS]
    set hold_ss [worst_slack min SS]
    replace_cell [get_cells [$inst getName]] $twin
    if {[worst_slack min FF] > $hold_ff && [worst_slack max SS] >= min($setup_target, $setup_ss) &&
        [worst_slack min SS] >= min($hold_margin, $hold_ss)} {
      lappend clock_swapped [$inst getName]
      set kept 1
      break
    }
    replace_cell [get_cells [$inst getName]] $master
  }
  if {!$kept} break
}
puts "hold eco: [llength $clock_swapped] clock cells on launch paths one flavour slower: $clock_swapped"
post_eco_slack "after clock path swaps"

# The same hold repair in scan shift, with the reset's hold check of the
# shift constraints (see the repair stage). Setup is not read here, since
# the shift constraints come on top of the flow's.
unset_path_exceptions -hold -from [get_ports rst_n]
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
post_eco_slack "in shift, before" 0
post_eco_repair hold "in shift, after hold swaps" 0
set swapped [lsort -unique $swapped]
set slvt 0
foreach name $swapped {
  if {[string match *_SL [[[$block findInst $name] getMaster] getName]]} {
    incr slvt
  }
}
puts "hold eco: [llength $swapped] cells swapped, $slvt of them now SLVT: $swapped"

write_db $out_dir/6_4_hold_eco.odb.tmp
set report [open $report_dir/6_4_hold_eco.rpt w]
puts $report "post_eco_swapped_cells [llength $swapped]"
close $report
file rename -force $out_dir/6_4_hold_eco.odb.tmp $out_dir/6_4_hold_eco.odb
