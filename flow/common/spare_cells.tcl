# Spare cell sets, placed near the registers after global placement
#
# The registers are grouped into bands of at most SPARE_BAND_UM in y and,
# within a band, bins of at most spare_bin_um in x. Each bin gets one set at
# the middle of its registers' bounding box, so that no register lies
# further than half the bin's width and half the band's height from a set.
# The caller sets spare_bin_um. Every input of a set hangs on the set's own
# tie-low cell and the outputs stay open. Once the supplies are connected
# and the sets legalized, spare_hold fixes them and marks them and their tie
# nets dont_touch, so no later repair, recovery or legalization moves or
# changes them. It must come after global_connect, which skips dont_touch
# cells. The spare flops' clock pins are tied low too, so they are no
# sinks of the clock tree and draw no clock power.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

proc spare_master {name} {
  global spare_db
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

# Set contents
set spare_types {}
foreach {base count} $::env(SPARE_SET) {
  lappend spare_types [spare_master ${base}_ASAP7_75t_$::env(SPARE_VT)] $count
}
set spare_tie [spare_master $::env(SPARE_TIE_CELL)]
set spare_tie_hi [spare_master $::env(SPARE_TIE_HI_CELL)]

# Register positions
set spare_registers {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set box [$inst getBBox]
  lappend spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $spare_registers]} {
  error "spare cells: no registers to place sets by"
}

# Bands in y, then bins in x
set band_limit [expr {round($::env(SPARE_BAND_UM) * $spare_dbu)}]
set bin_limit [expr {round($spare_bin_um * $spare_dbu)}]
set bands {}
set band {}
foreach point [lsort -integer -index 1 $spare_registers] {
  if {[llength $band] && [lindex $point 1] - [lindex $band 0 1] > $band_limit} {
    lappend bands $band
    set band {}
  }
  lappend band $point
}
lappend bands $band

set spare_centres {}
foreach band $bands {
  set bin {}
  foreach point [concat [lsort -integer -index 0 $band] {{}}] {
    if {[llength $bin] && ($point eq "" || [lindex $point 0] - [lindex $bin 0 0] > $bin_limit)} {
      set xs [lmap p $bin { lindex $p 0 }]
      set ys [lmap p $bin { lindex $p 1 }]
      lappend spare_centres [list \
        [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      set bin {}
    }
    if {$point ne ""} {
      lappend bin $point
    }
  }
}

# Row nearest a point, for the first places
set spare_rows [lmap row [$spare_block getRows] {
  set box [$row getBBox]
  list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]
}]
proc spare_row {x y} {
  global spare_rows
  set best ""
  foreach row $spare_rows {
    lassign $row y0 y1 x0 x1
    if {$x < $x0 || $x > $x1} continue
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "spare cells: no row under [expr {$x / 1000.0}] um"
  }
  return [lindex $best 1]
}

# Sets
# The cells of a set stand side by side in the row nearest the centre, and
# detailed placement then finds them legal sites.
set spare_cells 0
set spare_index 0
foreach centre $spare_centres {
  lassign $centre cx cy
  set prefix spare_[format %03d $spare_index]
  set members {}
  foreach {master count} $spare_types {
    set type [regsub {_ASAP7_75t_.*$} [$master getName] ""]
    for {set k 0} {$k < $count} {incr k} {
      lappend members $master ${prefix}_[string tolower $type]_$k
    }
  }
  lappend members $spare_tie_hi ${prefix}_tie_hi $spare_tie ${prefix}_tie_lo
  set width 0
  foreach {master name} $members {
    incr width [$master getWidth]
  }
  lassign [spare_row $cx $cy] y0 y1 x0 x1 orient site
  set x [expr {max($x0, min($x1 - $width, $cx - $width / 2))}]
  set x [expr {$x0 + (($x - $x0) / $site) * $site}]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
  set insts {}
  foreach {master name} $members {
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend insts $inst
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {[$inst getMaster] eq $spare_tie && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  incr spare_cells [expr {[llength $insts] - 2}]
  incr spare_index
}
puts "spare cells: $spare_index sets of [expr {$spare_cells / $spare_index}] cells, $spare_cells cells, from [llength $spare_registers] registers in [llength $bands] bands"

proc spare_hold {} {
  set block [ord::get_db_block]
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
}
