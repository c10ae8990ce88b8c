# stc_tile placement
source flow/common/liberty.tcl
read_db $::env(TILE_DIR)/4_1_global_place.odb
read_sdc $::env(TILE_FLOW_SDC)
source flow/common/design_setup.tcl

# Every port gets its own buffer, so that no tile port drives or loads a
# register directly.
buffer_ports
estimate_parasitics -placement
repair_design

# Spare cells
set spare_bin_um $::env(TILE_SPARE_BIN_UM)
source flow/common/spare_cells.tcl
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
spare_hold
estimate_parasitics -placement

write_verilog $::env(TILE_DIR)/4_place.v
write_db $::env(TILE_DIR)/4_place.odb.tmp

# Cell counts
set cells 0
set slvt 0
set flops 0
set taps 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    incr taps
    continue
  }
  incr cells
  if {[string match spare_* [$inst getName]] && ![string match TIE* $master]} {
    incr spares
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
set report [open $::env(TILE_DIR)/4_place.rpt w]
puts $report [format "cells %d" $cells]
puts $report [format "taps %d" $taps]
puts $report [format "spare_cells %d" $spares]
puts $report [format "scan_flops %d" $flops]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

# Timing at SS
# First with the flow's constraints that repair saw, then in func, whose case
# analysis holds scan_en and test_mode low.
foreach mode {flow func} {
  if {$mode eq "func"} {
    read_sdc $::env(TILE_FUNC_SDC)
  }
  puts $report [format "${mode}_setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "${mode}_setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "${mode}_hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(TILE_DIR)/4_place_paths.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $::env(TILE_DIR)/4_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(TILE_DIR)/4_place_paths.rpt
report_design_area
puts [exec cat $::env(TILE_DIR)/4_place.rpt]

file rename -force $::env(TILE_DIR)/4_place.odb.tmp $::env(TILE_DIR)/4_place.odb
