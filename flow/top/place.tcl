# cesme_stc placement: global placement around the fixed tiles, scan stitch, repair and legalization
source flow/common/liberty.tcl
read_liberty $::env(TILE_LIB_SS)
read_db $::env(TOP_DIR)/3_pdn.odb
read_sdc $::env(TOP_FLOW_SDC)
source flow/common/design_setup.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signals route on M2 to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# Row channel fence
# The global placer diverges on a region without movable cells, so the
# region's group, which the legalizer honours, is made only now.
set region [$block findRegion row_channel]
set fence [odb::dbGroup_create $region row_channel]
foreach inst [$region getRegionInsts] {
  $fence addInst $inst
}

# Legalization out of the channels
# Global placement pulls the drivers of the south row's north-edge pins into
# the row channel and over the tiles, and the nearest free rows are up to a
# tile height away, so these first moves are long.
detailed_placement -max_displacement {100 60}

# Scan chains
# Four chains on the scan ports after the tiles' own
set scan_chain_file $out_dir/scan_chains.txt
source $::env(TOP_SCAN_STITCH_TCL)

# Port buffers and electrical repair
# Repair buffers on nets that cross a tile land over it, and legalizing moves
# them by as much again, so the repair runs a second time on the legal places.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement
repair_design

# Spare cells
set spare_bin_um $::env(TOP_SPARE_BIN_UM)
source flow/common/spare_cells.tcl

# Final legalization
# The second repair can again leave a buffer over a tile, as far from a row
# as in the first round.
detailed_placement -max_displacement {100 60}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the port and repair buffers
global_connect

# Channels
# No movable cell may sit in a channel. The column channels have no rows, and
# the row channel holds only the tie cells and test buffers that the
# floorplan fixed there. This confirms both after legalization.
set strays {}
set channels [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach box [concat $channels [$region getBoundaries]] {
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst getPlacementStatus] eq "PLACED" &&
        [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
        [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend strays [$inst getName]
    }
  }
}
if {[llength $strays]} {
  error "place: [llength $strays] cells in the channels: [lrange $strays 0 9]"
}
spare_hold

# Cell count, flavours and strip utilization
# The strips are the core outside the tile rows and the row channel.
set core [$block getCoreArea]
set tile_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set south_top [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box yMax }]]
set cells 0
set slvt 0
set physical 0
set north_area 0
set south_area 0
set other_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$box yMin] >= $north_bottom} {
    set north_area [expr {$north_area + $area}]
  } elseif {[$box yMax] <= $south_top} {
    set south_area [expr {$south_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set north_strip [expr {double([$core yMax] - $north_bottom) * $core_width}]
set south_strip [expr {double($south_top - [$core yMin]) * $core_width}]

set report [open $report_dir/4_place.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "taps_and_endcaps %d" $physical]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "north_strip_utilization_pct %.1f" [expr {100.0 * $north_area / $north_strip}]]
puts $report [format "south_strip_utilization_pct %.1f" [expr {100.0 * $south_area / $south_strip}]]
puts $report [format "between_rows_cell_area_um2 %.1f" [expr {$other_area / double($dbu * $dbu)}]]
puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $report [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]

# Timing at SS
# First with the flow's constraints, then in the functional mode, which
# adds the case analysis that holds scan_en and test_mode low.
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_place_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/4_place_${mode}_hold.rpt
  puts $report [format "${mode}_setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "${mode}_setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "${mode}_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Static drop estimate
# The top's own cells at SS with the default activity, fed from every M9
# strap. The tiles' views carry no power, and signoff judges the drop with
# the workload and the real feed points. The platform gives M8 and M9 no
# resistance, which stops the analysis, so they get the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The sources sit at the supply, so each net's drop is the spread of its node
# voltages, here taken as a share of VDD's highest node.
set spread {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report_dir/4_place_ir_$net.csv
  set fh [open $report_dir/4_place_ir_$net.csv]
  gets $fh
  set volts {}
  while {[gets $fh line] >= 0} {
    lappend volts [lindex [split $line ,] end]
  }
  close $fh
  dict set spread $net [list [tcl::mathfunc::min {*}$volts] [tcl::mathfunc::max {*}$volts]]
}
set supply [lindex [dict get $spread VDD] 1]
dict for {net range} $spread {
  lassign $range low high
  puts $report [format "ir_drop_estimate_[string tolower $net]_pct %.2f" [expr {100.0 * ($high - $low) / $supply}]]
}
close $report
report_design_area
puts [exec cat $report_dir/4_place.rpt]

write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v
write_db $out_dir/4_place.odb.tmp
file rename -force $out_dir/4_place.odb.tmp $out_dir/4_place.odb
