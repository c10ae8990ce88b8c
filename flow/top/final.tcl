# cesme_stc final database, netlist, parasitics and reports
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/6_4_hold_eco.odb
source flow/common/design_setup.tcl
source flow/top/clock_arrival.tcl
source flow/top/endpoint_slack.tcl

set out_dir $::env(TOP_DIR)
set report_dir $out_dir/reports

# Checks
global_connect
check_placement -verbose
utl::teeStringBegin
check_antennas -report_file $report_dir/6_final_antennas.rpt
set antenna_log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets} {
  error "final: $antenna_nets nets break antenna rules"
}

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb.tmp
write_def $out_dir/6_final.def.tmp
write_verilog $out_dir/6_final.v.tmp

# Parasitics
# The rules hold no via resistance and the technology LEF gives none, so the
# cuts get the platform's estimates, in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef.tmp

# Timing on the extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# file. A node that the reader can't place is parasitics lost, so it stops
# here.
utl::teeStringBegin
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final.spef.tmp
}
set spef_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $spef_log warning]} {
  error "final: parasitics not read in full: $warning"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

set stage 6_final
set stage_lines [list "antenna_nets $antenna_nets" {*}[split [string trim [exec cat $report_dir/6_3_eco.rpt]] "\n"] \
  {*}[split [string trim [exec cat $report_dir/6_4_hold_eco.rpt]] "\n"]]
source flow/top/stage_report.tcl
report_design_area
write_endpoint_slack $report_dir/6_final_endpoints.txt

foreach file {6_final.def 6_final.v 6_final.spef 6_final.odb} {
  file rename -force $out_dir/$file.tmp $out_dir/$file
}
