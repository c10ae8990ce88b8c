# cesme_stc global route, repair on its wires, and fill
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/5_cts.odb
source flow/common/design_setup.tcl
source flow/top/clock_arrival.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports

# The legalizer runs once ahead of the route. Buffers inserted while the
# route is incremental are legalized at once, which crashes in a session
# whose legalizer has not been set up.
detailed_placement -max_displacement {100 60}

# Global route
# Signals and clocks stay on M7 and below, since M8 and M9 carry power only.
# The constraints come first, so that the router knows the clock nets.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_GRT_ADJUSTMENT)
pin_access
utl::teeStringBegin
global_route -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Strip delay matching on the global routes
# The spine's long wires come out faster on their routed layers than the
# placement estimate had them, and the strips' short nets slower, so the
# strips are matched to the tiles' registers again.
global_route -start_incremental
source flow/top/clock_match.tcl
set clock_parasitics -global_routing
set match_corner $::env(TOP_CTS_MATCH_CORNER)
clock_match $match_corner [clock_target $match_corner] $::env(TOP_CTS_DELAY_STEP_PS)

# Repair, rerouting the nets that it changes
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -verbose
repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose
detailed_placement -max_displacement {100 60}
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_repair.rpt -verbose
append route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# Overflow of both routes
set overflow 0
foreach {line value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $route_log] {
  set overflow [expr {max($overflow, $value)}]
}
if {$overflow} {
  error "global route: $overflow overflowing edges, see $report_dir/6_1_congestion.rpt"
}

# Antennas
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so the repair finds nothing to do and the check confirms it.
repair_antennas
utl::teeStringBegin
check_antennas -report_file $report_dir/6_1_antennas.rpt
set antenna_log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets} {
  error "global route: $antenna_nets nets break antenna rules"
}

# Fill
# Filler and decap cells go in before detailed routing, so that the router
# sees the decap cells' M1 and keeps its wires clear of it.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/6_1_global_route.odb.tmp

set stage 6_1_global_route
set stage_lines [list "overflow $overflow" "antenna_nets $antenna_nets"]
source flow/top/stage_report.tcl
file rename -force $out_dir/6_1_global_route.odb.tmp $out_dir/6_1_global_route.odb
