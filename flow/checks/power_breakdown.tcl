# Workload power of one level by instance, with each register's clock pin share
set label "power rows $::env(POWER_DESIGN)"
set out $::env(POWER_OUT)
file mkdir $out

# Inputs
set faults {}
set inputs [concat $::env(POWER_LIBS) $::env(POWER_BLOCK_LIBS) \
  [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_PORTS) $::env(POWER_ACTIVITY)]]
foreach input $inputs {
  if {![file isfile $input]} {
    lappend faults "input $input is missing"
  }
}
if {[llength $faults]} {
  foreach fault $faults { puts "FAIL: $fault" }
  puts "$label: FAIL ([llength $faults] inputs missing)"
  exit 1
}

# Liberty
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
# OpenSTA leaves the nets behind a block's rising_edge arcs without their
# annotated activity (0.42 mW less in the top), so each block view is read
# with its clock-to-output arcs as combinational. Nothing here is timed.
foreach lib $::env(POWER_BLOCK_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set copy [file join $out [file tail $lib]]
  set stream [open $copy w]
  puts -nonewline $stream [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
  close $stream
  read_liberty $copy
}

# Layout, parasitics, port drivers and loads
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# Activity
# The file is Tcl that sets one array entry per pin and then applies them.
# Only the entries are read, and every other line must be the applying loop.
set applying {^\s*(foreach |set name |if \{\[info exists |\}$)}
set entry {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$}
set stream [open $::env(POWER_ACTIVITY)]
set number 0
set unparsed 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp $entry $line -> name density duty] && [string is double $density] && [string is double $duty]} {
    set activity([string map {\\[ [ \\] ]} $name]) [list $density $duty]
  } elseif {![regexp $applying $line]} {
    incr unparsed
    if {$unparsed <= 5} {
      lappend faults "unparsed activity line $number: [string range $line 0 80]"
    }
  }
}
close $stream
if {$unparsed} {
  lappend faults "$unparsed unparsed activity lines"
}

proc plain_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set applied 0
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set name [plain_name $pin]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    set used($name) 1
    incr applied
  }
}
foreach port [get_ports *] {
  set name [plain_name $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    set used($name) 1
    incr applied
  }
}
set unmatched [expr {[array size activity] - [array size used]}]
if {$unmatched} {
  lappend faults "$unmatched activity entries match no pin or port"
}

# Every signal pin of a cell with a Liberty model must keep its activity
proc unannotated_pins {pins} {
  set count 0
  foreach pin $pins {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr count
    }
  }
  return $count
}
set unannotated [unannotated_pins $pins]
if {$unannotated} {
  lappend faults "$unannotated pins without the workload's activity"
}

# Clock network
# Traced from the clock port through every cell that it reaches, up to the
# register clock pins and the blocks' clock pins
# Spare flops, whose clock pins sit on their set's tie net, are priced as
# logic, since they have no clock to share.
set spare_flops 0
foreach register [all_registers -cells] {
  set spare 0
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set spare_net [get_nets -quiet -of_objects $pin]
    if {$spare_net ni {"" NULL} && [string match *spare_*_low [get_full_name $spare_net]]} {
      set spare 1
    }
  }
  if {$spare} {
    incr spare_flops
    continue
  }
  set is_register([get_full_name $register]) 1
}
puts "spare flops: $spare_flops unclocked, their clock pins tied low by the spare plan"
set clock_port $::env(POWER_CLOCK_PORT)
set queue [get_nets -quiet $clock_port]
if {$queue eq ""} {
  lappend faults "no net on clock port $clock_port"
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set clock_net([get_full_name $net]) 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin eq "NULL" || [get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[info exists is_register($name)]} {
      set clock_pin($name) $pin
      set register_inst($name) $inst
    } elseif {[$inst liberty_cell] eq "NULL" || [info exists clock_cell($name)]} {
      continue
    } elseif {[get_property $inst ref_name] in $::env(POWER_BLOCKS)} {
      set block_clock($name) 1
    } else {
      set clock_cell($name) 1
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL} && ![info exists clock_net([get_full_name $next])]} {
          lappend queue $next
        }
      }
    }
  }
}
set unclocked [expr {[array size is_register] - [array size clock_pin]}]
if {$unclocked} {
  lappend faults "$unclocked registers not reached from $clock_port"
}

# Spares that an ECO used
# A listed spare flop has a clock now and is priced as a register. An
# unlisted one keeps its clock pin on its tie net.
if {[info exists ::env(POWER_USED_SPARES)] && $::env(POWER_USED_SPARES) ne ""} {
  set used_spares {}
  if {[catch {open $::env(POWER_USED_SPARES)} stream]} {
    lappend faults "used-spare list $::env(POWER_USED_SPARES) is missing"
  } else {
    foreach line [split [read $stream] "\n"] {
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
      dict set used_spares [lindex $line 0] 1
    }
    close $stream
  }
  set priced {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![string match spare_* $name]} continue
    if {[dict exists $used_spares $name]} {
      if {[info exists clock_pin($name)]} {
        lappend priced $name
      } else {
        lappend faults "used spare flop $name is not priced as a clocked register"
      }
    } elseif {[info exists is_register($name)]} {
      lappend faults "spare flop $name has a clock but is not in the used-spare list"
    }
  }
  puts "used spare flops: [llength $priced] priced as clocked registers ([join $priced {, }])"
}

# Instance power
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
foreach inst $instances {
  set power([get_full_name $inst]) [sta::instance_power $inst $scene]
}

# Clock pin share
# Each register is priced again with only its clock pin toggling: every other
# pin keeps its duty, which the Liberty conditions read, at zero density.
# Reading an activity back makes OpenSTA propagate them all again, so the
# duties come from the file.
set registers [array names clock_pin]
foreach name $registers {
  foreach pin [get_pins -of_objects $register_inst($name)] {
    set key [plain_name $pin]
    if {$pin eq $clock_pin($name) || ![info exists activity($key)]} continue
    sta::set_power_pin_activity $pin 0 [lindex $activity($key) 1]
  }
}
foreach name $registers {
  set clock_only($name) [lindex [sta::instance_power $register_inst($name) $scene] 0]
}
foreach name $registers {
  foreach pin [get_pins -of_objects $register_inst($name)] {
    set key [plain_name $pin]
    if {[info exists activity($key)]} {
      sta::set_power_pin_activity $pin {*}$activity($key)
    }
  }
}

# Totals again with the workload's activity restored
set total 0.0
set again 0.0
foreach inst $instances {
  set name [get_full_name $inst]
  set total [expr {$total + [lindex $power($name) 3]}]
  set again [expr {$again + [lindex [sta::instance_power $inst $scene] 3]}]
}
if {abs($again - $total) > 1e-6 * $total} {
  lappend faults [format "total %.6f mW after the clock pin pass, %.6f mW before" [expr {$again * 1e3}] [expr {$total * 1e3}]]
}

# Rows
proc pin_density {pin} {
  lindex [get_property $pin activity] 0
}
set rows [open [file join $out instances.tsv] w]
puts $rows [join {instance cell kind internal_w switching_w leakage_w total_w clock_pin_w clock_density output_density} \t]
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set clock_pin_power ""
  set clock_density ""
  set output_density ""
  if {[$inst liberty_cell] eq "NULL"} {
    set kind physical
  } elseif {[info exists clock_pin($name)]} {
    set kind register
    set clock_pin_power $clock_only($name)
    set clock_density [pin_density $clock_pin($name)]
    set output_density 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set output_density [expr {max($output_density, [pin_density $output])}]
    }
  } elseif {[info exists clock_cell($name)]} {
    set kind clock
  } elseif {[info exists block_clock($name)] || $cell in $::env(POWER_BLOCKS)} {
    set kind block
  } else {
    set kind logic
  }
  puts $rows [join [list [string map {\\ {}} $name] $cell $kind {*}$power($name) $clock_pin_power $clock_density $output_density] \t]
}
close $rows

# Connections, for tracing cells to the registers that they feed
set nets [open [file join $out nets.tsv] w]
puts $nets [join {net clock drivers loads} \t]
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port eq "NULL"} continue
    set name "port:[string map {\\ {}} [get_full_name $port]]"
    if {[get_property $port direction] eq "input"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  set net_name [get_full_name $net]
  puts $nets [join [list [string map {\\ {}} $net_name] [info exists clock_net($net_name)] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

# Block pins with their activity, for the rows that a block's own run cannot see
set stream [open [file join $out block_pins.tsv] w]
puts $stream [join {pin direction density duty} \t]
foreach inst $instances {
  if {[get_property $inst ref_name] ni $::env(POWER_BLOCKS)} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    lassign [get_property $pin activity] density duty
    puts $stream [join [list [string map {\\ {}} [get_full_name $pin]] [get_property $pin direction] $density $duty] \t]
  }
}
close $stream

# The tool's own summary
report_power -digits 4 > [file join $out report_power.txt]

# What-ifs
# Each swaps cells in memory, prices the level with the same activity and
# swaps them back. Timing is not looked at, so these are estimates only.
# An item is a label, then swaps of instance pattern, cell pattern, and the
# regsub pattern and replacement that give the new cell's name.
set whatifs [open [file join $out whatifs.tsv] w]
puts $whatifs [join {whatif swaps total_mw change_mw} \t]
foreach item $::env(POWER_WHATIFS) {
  set whatif [lindex $item 0]
  set swapped {}
  foreach swap [lrange $item 1 end] {
    lassign $swap names pattern from to
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" $names] {
      if {[$inst liberty_cell] eq "NULL"} continue
      set cell [get_property $inst ref_name]
      set target [regsub $from $cell $to]
      if {$target eq $cell} continue
      set lib_cell [get_lib_cells -quiet */$target]
      if {$lib_cell eq ""} {
        lappend faults "what-if $whatif: no cell $target for $cell"
        continue
      }
      replace_cell $inst $lib_cell
      lappend swapped [list $inst $cell]
    }
  }
  if {![llength $swapped]} {
    lappend faults "what-if $whatif matches no cell"
  }
  foreach pair $swapped {
    foreach pin [get_pins -of_objects [lindex $pair 0]] {
      set key [plain_name $pin]
      if {[info exists activity($key)]} {
        sta::set_power_pin_activity $pin {*}$activity($key)
      }
    }
  }
  set sum 0.0
  foreach inst $instances {
    set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  puts $whatifs [join [list $whatif [llength $swapped] [format %.4f [expr {$sum * 1e3}]] \
    [format %+.4f [expr {($sum - $total) * 1e3}]]] \t]
  puts [format "what-if %s: %d swaps, %.4f mW (%+.4f mW), timing not checked" $whatif [llength $swapped] \
    [expr {$sum * 1e3}] [expr {($sum - $total) * 1e3}]]
  foreach pair [lreverse $swapped] {
    replace_cell [lindex $pair 0] [get_lib_cells */[lindex $pair 1]]
  }
  foreach pair $swapped {
    foreach pin [get_pins -of_objects [lindex $pair 0]] {
      set key [plain_name $pin]
      if {[info exists activity($key)]} {
        sta::set_power_pin_activity $pin {*}$activity($key)
      }
    }
  }
}
close $whatifs
if {[llength $::env(POWER_WHATIFS)]} {
  set restored 0.0
  foreach inst $instances {
    set restored [expr {$restored + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  if {abs($restored - $total) > 1e-6 * $total} {
    lappend faults [format "total %.6f mW after the what-ifs, %.6f mW before" [expr {$restored * 1e3}] [expr {$total * 1e3}]]
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s: %s (%.4f mW, %d registers, %d clock cells, %d activities of %d lines, %d pins unannotated)" \
  $label $verdict [expr {$total * 1e3}] [array size clock_pin] [array size clock_cell] $applied $number $unannotated]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
