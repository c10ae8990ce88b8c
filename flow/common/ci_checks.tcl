# Landing checks on a globally placed database, one mode per session
source flow/common/liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "check FAIL: $text"
}

# Constraints
# OpenSTA only warns when a name matches nothing, so every warning while the
# SDC is read counts as a fault.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
foreach warning $sdc_warnings {
  fault "$::env(CHECK_SDC): $warning"
}
puts "check constraints: $::env(CHECK_SDC) read with [llength $sdc_warnings] warnings"

# Timing setup
set setup_checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks \
  -unconstrained_endpoints -no_clock}
sta::redirect_string_begin
check_setup -verbose {*}$setup_checks
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text "\n"] {
  if {[string match Warning* $line]} {
    fault "$::env(CHECK_MODE): $line"
  }
}
puts "check timing setup: [llength [regexp -all -inline -line {^Warning.*$} $setup_text]] warnings ([join $setup_checks { }])"

# Macros: fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check macros: [llength $macros] placed"

# Supplies
# Every supply pin of every instance is on a net of its kind, each supply net
# has block pins, and its grid is one connected piece down to the taps. The
# cells' own rail contacts are judged after legalization.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fault "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  if {![llength [$net getBTerms]]} {
    fault "supply net [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fault "supply net [$net getName]: $message"
  }
}
if {!$supplies} {
  fault "no supply nets"
}
puts "check supplies: $supplies nets, $open_pins supply pins off their net"

if {$faults} {
  error "$faults faults on $::env(CHECK_DB) in mode $::env(CHECK_MODE)"
}
puts "check passed: $::env(CHECK_MODE)"
