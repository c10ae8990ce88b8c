# stc_tile final database, netlist, parasitics and reports
source flow/common/corners.tcl
read_db $::env(TILE_DIR)/6_3_power.odb
source flow/common/design_setup.tcl

# Checks
global_connect
check_placement -verbose
utl::teeStringBegin
check_antennas -report_file $::env(TILE_DIR)/6_final_antennas.rpt
set antenna_log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets} {
  error "final: $antenna_nets nets break antenna rules"
}

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $::env(TILE_DIR)/6_final.odb.tmp
write_def $::env(TILE_DIR)/6_final.def.tmp
write_verilog $::env(TILE_DIR)/6_final.v.tmp

# Parasitics
# The rules hold no via resistance and the technology LEF gives none, so the
# cuts get the platform's estimates (setRC.tcl), in ohms.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_DIR)/6_final.spef.tmp

# Timing on the extracted parasitics
# The kit has one set of extraction rules, so both corners read the same file.
# A node that the reader can't place is parasitics lost, so it stops here.
utl::teeStringBegin
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/6_final.spef.tmp
}
set spef_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $spef_log warning]} {
  error "final: parasitics not read in full: $warning"
}
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

set stage 6_final
set stage_lines [list "antenna_nets $antenna_nets" {*}[split [string trim [exec cat $::env(TILE_DIR)/6_2_detail_route.rpt $::env(TILE_DIR)/6_3_power.rpt]] "\n"]]
source flow/tile/stage_report.tcl
report_design_area

foreach file {6_final.def 6_final.v 6_final.spef 6_final.odb} {
  file rename -force $::env(TILE_DIR)/$file.tmp $::env(TILE_DIR)/$file
}
