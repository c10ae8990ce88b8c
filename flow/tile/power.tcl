# stc_tile threshold recovery on the extracted routes
# The swaps keep every cell's footprint and pins, so the routes and the
# parasitics that were extracted from them stay valid.
source flow/common/corners.tcl
read_db $::env(TILE_DIR)/6_2_detail_route.odb
source flow/common/design_setup.tcl

foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/6_2_detail_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set vt_margin $::env(TILE_VT_MARGIN_PS)
source flow/common/vt_recover.tcl

# Worst slack by path search, since the worst-slack report misreads some
# endpoints after the swaps
puts "worst slack max [format %.2f [vt_worst_slack max]]"
puts "worst slack min [format %.2f [vt_worst_slack min]]"

write_db $::env(TILE_DIR)/6_3_power.odb.tmp
set report [open $::env(TILE_DIR)/6_3_power.rpt w]
puts $report "vt_recovered_cells $vt_swapped"
puts $report "vt_reverted_cells $vt_reverted"
close $report
file rename -force $::env(TILE_DIR)/6_3_power.odb.tmp $::env(TILE_DIR)/6_3_power.odb
