# Router's DRC over the routed nets' region of the merged DEF
#
# Lists each violation that involves a routed net, and the held nets that
# take part in one, for the next round of the route.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(ECO_CHECK_DEF)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set routed {}
set file [open $::env(ECO_ROUTED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file

# Region of the routed nets' cells, with a margin of five microns
set region ""
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route check: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq ""} {
      set region $rect
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
        [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
    }
  }
}
if {$region eq ""} {
  error "eco route check: the routed nets have no pins"
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
lassign $region x0 y0 x1 y1
set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco route check: region [lmap value $region { expr {$value / 1000.0} }] um"
drt::check_drc -output_file $::env(ECO_CHECK_REPORT) -box $region

# Violations by their nets
set file [open $::env(ECO_CHECK_REPORT)]
set text [read $file]
close $file
set ours 0
set others 0
set neighbours {}
foreach {- type nets} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
  set names [lmap source [regexp -all -inline {net:\S+} $nets] { string range $source 4 end }]
  set touched [llength [lmap name $names { if {[dict exists $routed $name]} { set name } else continue }]]
  if {!$touched} {
    incr others
    continue
  }
  incr ours
  puts "eco route check: $type between [join $names { and }]"
  foreach name $names {
    if {![dict exists $routed $name] && [lsearch -exact $neighbours $name] < 0} {
      lappend neighbours $name
    }
  }
}
set file [open $::env(ECO_CHECK_NEIGHBOURS) w]
foreach name $neighbours {
  puts $file $name
}
close $file
puts "eco route check: $ours violations on routed nets, [llength $neighbours] held nets beside them, $others others in the region"
