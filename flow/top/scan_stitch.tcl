# Scan chains of the top's strips, after global placement
#
# The scan ports sit in the middle of the north edge, and a chain that
# starts in the south strip takes its port across the die into its first
# flop. That port path carried the top's last hold misses (scan_in[33] at FF
# in runs top-7 and top-8), and its long wire is where the repair stage's
# estimate and the final route disagree most. So every chain starts in the
# north strip beside its port, runs outward to the die's side, crosses to the
# south strip there as one flop-to-flop hop between two registers of the
# strip trees, and runs back towards the middle. The halves left and right of
# the ports take half the chains each, and the chains of one half share its
# flops by height.

set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set port_offset $::env(SCAN_PORT_OFFSET)
set stripe_width [expr {$::env(SCAN_STRIPE_UM) * $stitch_dbu}]
set die [$stitch_block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {$chain_count % 2} {
  error "scan stitch: $chain_count chains do not split into two halves"
}
set side_chains [expr {$chain_count / 2}]

# Ports by side
# Chains on the west half take the ports with the lower x.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$port_offset + $chain}]
  set scan_in [$stitch_block findBTerm "scan_in\[$bit\]"]
  set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in\[$bit\] or scan_out\[$bit\] port"
  }
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  lappend ports [list $bit [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
set port_x [expr {([lindex $ports 0 1] + [lindex $ports end 1]) / 2}]

# Scan flops by strip and side
set groups [dict create]
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {$y >= $middle_y ? "north" : "south"}]
  set side [expr {$x < $port_x ? "west" : "east"}]
  dict lappend groups $strip,$side [list $inst $x $y]
}

# Stripes of about SCAN_STRIPE_UM across x, from the given end, down one and
# up the next
proc scan_stripes {members from_x} {
  global stripe_width
  set members [lsort -integer -index 1 $members]
  if {abs($from_x - [lindex $members end 1]) < abs($from_x - [lindex $members 0 1])} {
    set members [lreverse $members]
  }
  set length [llength $members]
  set span [expr {abs([lindex $members end 1] - [lindex $members 0 1])}]
  set stripes [expr {2 * max(1, int(round($span / (2.0 * $stripe_width))))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $length / $stripes}]
    set last [expr {($stripe + 1) * $length / $stripes - 1}]
    set by_y [lsort -integer -index 2 [lrange $members $first $last]]
    if {$stripe % 2 == 0} {
      set by_y [lreverse $by_y]
    }
    lappend order {*}$by_y
  }
  return $order
}

# Share of one chain among the chains of a half, by height
proc scan_share {members place count} {
  set members [lsort -integer -index 2 $members]
  set total [llength $members]
  set start [expr {$place * ($total / $count) + min($place, $total % $count)}]
  set length [expr {$total / $count + ($place < $total % $count ? 1 : 0)}]
  return [lrange $members $start [expr {$start + $length - 1}]]
}

set report [open $scan_chain_file w]
foreach side {west east} {
  for {set place 0} {$place < $side_chains} {incr place} {
    set index [expr {$side eq "west" ? $place : $side_chains + $place}]
    set bit [lindex $ports $index 0]
    foreach strip {north south} {
      if {![dict exists $groups $strip,$side] || [llength [dict get $groups $strip,$side]] < $side_chains} {
        error "scan stitch: the $strip strip's $side half holds too few scan flops for $side_chains chains"
      }
    }

    # North share outward from the ports, south share back towards them
    set north [scan_stripes [scan_share [dict get $groups north,$side] $place $side_chains] $port_x]
    set turn_x [lindex $north end 1]
    set south [scan_stripes [scan_share [dict get $groups south,$side] $place $side_chains] $turn_x]
    set order [concat $north $south]
    set length [llength $order]
    if {$length > $::env(SCAN_MAX_CHAIN)} {
      error "scan stitch: chain $bit would hold $length flops, over $::env(SCAN_MAX_CHAIN)"
    }

    # Links
    # QN drives the next SI directly, so every stage inverts.
    set scan_in [$stitch_block findBTerm "scan_in\[$bit\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $stitch_block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "chain $bit [string map {\\ {}} [$inst getName]]"
    }

    # scan_out from the last QN, in place of the RTL's tie cell
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
          error "scan stitch: scan_out\[$bit\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
      }
      $scan_out disconnect
      odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts [format "scan stitch: chain %d has %d flops, %d in the north strip and %d in the south strip, %s half" \
      $bit $length [llength $north] [llength $south] $side]
  }
}
close $report
