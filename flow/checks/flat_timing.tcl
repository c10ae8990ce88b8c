# Flat setup and hold of the whole cluster, one mode and corner per session
source flow/checks/flat_load.tcl
set label "flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
set clocks [expr {$::env(FLAT_CLOCKS) eq "ideal" ? ", ideal clocks" : ""}]

report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT)

set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    puts "$label: FAIL (no $check check found)"
    exit 1
  }
  dict set figures $check wns [sta::time_sta_ui $worst]
  dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# Every register must be clocked, or the slack would pass on what is left
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    incr [expr {[regexp {(^|/)spare_[0-9]+_} [get_full_name $pin]] ? "spare_flops" : "unclocked"}]
  }
}
if {$unclocked} {
  lappend load_faults "$unclocked register clock pins get no clock edge"
}
puts "spare flops: $spare_flops unclocked, their clock pins tied low by the spare plan"
foreach fault $load_faults {
  puts "FAIL: $fault"
}

set setup_wns [dict get $figures setup wns]
set hold_wns [dict get $figures hold wns]
set verdict [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $load_faults] ? "FAIL" : "PASS"}]
puts [format "%s: %s (setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s)" $label $verdict \
  $setup_wns [dict get $figures setup tns] $hold_wns [dict get $figures hold tns] $clocks]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
