# ECO final database, netlist, parasitics and reports, from the merged DEF
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(ECO_DIR)/7_3_merged.def
source flow/common/design_setup.tcl
source flow/top/clock_arrival.tcl
source flow/top/endpoint_slack.tcl

set out_dir $::env(ECO_DIR)
set report_dir $out_dir/reports
set block [ord::get_db_block]

# Spares fixed and held, as release 1.2 left them
# DEF keeps neither the FIRM status nor dont_touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Checks
global_connect
check_placement -verbose
utl::teeStringBegin
check_antennas -report_file $report_dir/6_final_antennas.rpt
set antenna_log [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets} {
  error "eco final: $antenna_nets nets break antenna rules"
}

# Database, DEF and netlist
write_db $out_dir/6_final.odb.tmp
write_def $out_dir/6_final.def.tmp
write_verilog $out_dir/6_final.v.tmp

# Parasitics, as the top's final stage extracts them
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef.tmp

utl::teeStringBegin
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final.spef.tmp
}
set spef_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $spef_log warning]} {
  error "eco final: parasitics not read in full: $warning"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

set stage 6_final
set stage_lines [list "antenna_nets $antenna_nets"]
source flow/top/stage_report.tcl
write_endpoint_slack $report_dir/6_final_endpoints.txt

# Paths of the patch
set lock_pins {}
foreach line [split [string trim [exec cat $out_dir/used_spares.txt]] "\n"] {
  if {[string match #* $line]} continue
  lappend lock_pins [lindex $line 0]
}
set patch_outputs [get_pins -of_objects [get_cells $lock_pins] -filter "direction == output"]
set patch_inputs [get_pins -of_objects [get_cells $lock_pins] -filter "direction == input"]
report_checks -through $patch_outputs -path_delay max -scenes SS -group_path_count 10 -digits 1 \
  > $report_dir/6_final_patch_setup.rpt
report_checks -through $patch_outputs -path_delay min -scenes FF -group_path_count 10 -digits 1 \
  > $report_dir/6_final_patch_hold.rpt
report_checks -to $patch_inputs -path_delay min -scenes FF -group_path_count 10 -digits 1 \
  > $report_dir/6_final_patch_inputs_hold.rpt

# The patch's paths must meet hold at FF with the stage's margin and break
# no slew limit. A miss stops the stage: its fix is a spare buffer or
# inverter pair in the edit stage.
set patch_hold {}
foreach report {6_final_patch_hold.rpt 6_final_patch_inputs_hold.rpt} {
  set file [open $report_dir/$report]
  set text [read $file]
  close $file
  lappend patch_hold {*}[lmap {- slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} $text] { set slack }]
}
if {![llength $patch_hold]} {
  error "eco final: the patch's hold reports hold no path"
}
set patch_hold [tcl::mathfunc::min {*}$patch_hold]
puts [format "patch_hold_ff_ps %.1f" $patch_hold]
if {$patch_hold < $::env(ECO_HOLD_MARGIN_PS)} {
  error "eco final: a patch path meets hold by [format %.1f $patch_hold] ps, under $::env(ECO_HOLD_MARGIN_PS) ps"
}
if {[sta::max_slew_violation_count]} {
  error "eco final: [sta::max_slew_violation_count] pins break the slew limit"
}

foreach file {6_final.def 6_final.v 6_final.spef 6_final.odb} {
  file rename -force $out_dir/$file.tmp $out_dir/$file
}
