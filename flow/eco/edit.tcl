# Configuration lock on release 1.2's routed top, in metal alone
#
# The patch gates are mapped onto the nearest free spares of their type, the
# spare flop joins the free clock's leaf beside the parser's ring registers
# and the nearest top chain, and every net whose pins change loses its wires
# for the route of the changed nets.
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_DIR)

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {reference} {
  lassign [split $reference /] name pin
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $reference"
  }
  return $iterm
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Changed nets and used spares, kept for the route and the records
set changed_nets {}
set used_spares {}
proc eco_touch {net} {
  global changed_nets
  if {$net ne "NULL" && [lsearch -exact $changed_nets [$net getName]] < 0} {
    lappend changed_nets [$net getName]
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# The net on an existing pin, or a net of the patch by name
proc eco_net {reference} {
  if {[string first / $reference] >= 0} {
    set net [[eco_iterm $reference] getNet]
    if {$net eq "NULL"} {
      error "eco: $reference has no net"
    }
    return $net
  }
  set block [ord::get_db_block]
  set net [$block findNet $reference]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $reference]
  }
  return $net
}

# Nearest free spare of a type
# Spare names are spare_SET_TYPE_INDEX, and a set's cells stand side by
# side, so the distance is taken to the set's flop.
proc eco_spare {type point} {
  global used_spares
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_${type}_\\d+$" $name -> set]} continue
    if {[dict exists $used_spares $name]} continue
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free $type spare"
  }
  return [lindex $best 1]
}

proc eco_anchor {names} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [eco_centre [eco_inst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Map one gate: a spare of the type nearest the anchor cells, its pins on
# the given nets
proc eco_gate {gate type anchor pins} {
  global used_spares dbu
  set point [eco_anchor $anchor]
  set spare [eco_spare $type $point]
  $spare setDoNotTouch 0
  foreach {pin reference} $pins {
    eco_connect [$spare findITerm $pin] [eco_net $reference]
  }
  lassign [eco_centre $spare] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
  dict set used_spares [$spare getName] [list $gate [[$spare getMaster] getName] $anchor $distance $pins]
  return [$spare getName]
}

# Spare tie nets are dont_touch, and so are the spares: both are released
# for the edits and held again at the end.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Free clock leaves
# A leaf is free when the buffers above it lead to the clock port with no
# clock gate on the way.
proc eco_free_leaf {net} {
  global free_leaves
  if {[dict exists $free_leaves [$net getName]]} {
    return [dict get $free_leaves [$net getName]]
  }
  set free 0
  if {[llength [$net getBTerms]]} {
    set free 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set input [[$iterm getInst] findITerm A]
        set free [eco_free_leaf [$input getNet]]
      }
    }
  }
  dict set free_leaves [$net getName] $free
  return $free
}
set free_leaves {}

# Lock flop
# It stores the lock inverted, so its QN is the lock itself. Its QN gates
# send on the ingress run term, where the path to the strip width copy has
# the least slack, so the flop is the spare nearest that gate and takes the
# free clock leaf of the register nearest to it.
set lock_flop [eco_spare sdfhx1 [eco_anchor {_6688_ ingress_run_reg}]]
$lock_flop setDoNotTouch 0
set lock_point [eco_centre $lock_flop]
set leaf ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![eco_free_leaf [$clock getNet]]} continue
  lassign [eco_centre $inst] x y
  set distance [expr {abs($x - [lindex $lock_point 0]) + abs($y - [lindex $lock_point 1])}]
  if {$leaf eq "" || $distance < [lindex $leaf 0]} {
    set leaf [list $distance [$clock getNet] [$inst getName]]
  }
}
lassign $leaf - leaf leaf_register

# Scan: the lock flop goes ahead of the top chain flop nearest to it
set chains [open $::env(ECO_START_CHAINS)]
set successor ""
while {[gets $chains line] >= 0} {
  lassign $line - chain name
  set inst [eco_inst [string map {[ \\[ ] \\]} $name]]
  lassign [eco_centre $inst] x y
  set distance [expr {abs($x - [lindex $lock_point 0]) + abs($y - [lindex $lock_point 1])}]
  if {$successor eq "" || $distance < [lindex $successor 0]} {
    set successor [list $distance $name $chain]
  }
}
close $chains
lassign $successor - successor_listed successor_chain
set successor [string map {[ \\[ ] \\]} $successor_listed]
set scan_in [[eco_iterm $successor/SI] getNet]
set scan_enable [[eco_iterm $successor/SE] getNet]

dict set used_spares [$lock_flop getName] [list lock_flop [[$lock_flop getMaster] getName] {_6688_ ingress_run_reg} \
  [expr {0.0}] [list CLK [$leaf getName] SE [$scan_enable getName] SI [$scan_in getName] D lock_next QN config_lock]]
eco_connect [$lock_flop findITerm CLK] $leaf
eco_connect [$lock_flop findITerm SE] $scan_enable
eco_connect [$lock_flop findITerm SI] $scan_in
eco_connect [$lock_flop findITerm D] [eco_net lock_next]
eco_connect [$lock_flop findITerm QN] [eco_net config_lock]
eco_connect [eco_iterm $successor/SI] [eco_net config_lock]

# Patch gates
# send carries the lock through the ingress run term of its OA21, so the
# ring valid, the in-flight count and the strip width copy all see it with
# one gate in place of the inverter. The decode of 0x42 reads the true
# address bits, which feed only the ring registers, except for bits 6 and 0
# and data bit 0, which the strip width copy reads too. Their gates stand in
# the set beside the address mux, so that the path to the row count takes
# a short stub alone. The second AOI22 input pair is rn and send together.
set lock_name [$lock_flop getName]
eco_gate send_enable nor2x1 [list $lock_name _6688_] \
  {A ingress_run_reg/QN B config_lock Y send_enable}
eco_connect [eco_iterm _6688_/B] [eco_net send_enable]

set ones [eco_gate decode_ones nand3x1 {_6604_ _5891_} \
  {A _6689_/A B {u_parser.ring_address\[1\]_reg/D} C {u_parser.ring_data\[0\]_reg/D} Y lock_ones}]
set zeros_low [eco_gate decode_zeros_low nor2x1 {_6606_} \
  {A {u_parser.ring_address\[2\]_reg/D} B _6689_/B Y lock_zeros_low}]
set zeros_middle [eco_gate decode_zeros_middle aoi22x1 {_6590_ _6599_} \
  {A1 {u_parser.ring_address\[4\]_reg/D} A2 {u_parser.ring_address\[4\]_reg/D} \
   B1 {u_parser.ring_address\[3\]_reg/D} B2 {u_parser.ring_address\[3\]_reg/D} Y lock_zeros_middle}]
set zeros_high [eco_gate decode_zeros_high nor2x1 {_6587_ _6593_} \
  {A {u_parser.ring_address\[7\]_reg/D} B {u_parser.ring_address\[5\]_reg/D} Y lock_zeros_high}]
set zeros [eco_gate decode_zeros nand3x1 [list $zeros_low $zeros_middle $zeros_high] \
  {A lock_zeros_low B lock_zeros_middle C lock_zeros_high Y lock_zeros_n}]
set sent [eco_gate decode_send nand2x1 {place1016} \
  {A _6984_/B B _6984_/A Y lock_send_n}]
set sent_true [eco_gate decode_send_true invx1 [list $sent] \
  {A lock_send_n Y lock_send}]
set match [eco_gate match nor2x1 [list $sent] \
  {A lock_ones B lock_zeros_n Y lock_match}]
eco_gate next aoi22x1 [list $lock_name] \
  {A1 config_lock A2 _6984_/A B1 lock_match B2 lock_send Y lock_next}

# Changed nets lose their wires
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Spares held again, used or not
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Records
set file [open $out_dir/used_spares.txt w]
puts $file "# spare gate cell anchor distance_um pins"
dict for {name entry} $used_spares {
  lassign $entry gate cell anchor distance pins
  puts $file [list $name $gate $cell $anchor [format %.1f $distance] $pins]
}
close $file
set file [open $out_dir/changed_nets.txt w]
foreach name [lsort $changed_nets] {
  puts $file $name
}
close $file
set file [open $out_dir/scan_chains.txt w]
set chains [open $::env(ECO_START_CHAINS)]
while {[gets $chains line] >= 0} {
  lassign $line - chain name
  if {$name eq $successor_listed} {
    puts $file "chain $chain $lock_name"
  }
  puts $file $line
}
close $chains
close $file

puts "eco: [dict size $used_spares] spares used, lock flop $lock_name on [$leaf getName] (leaf of $leaf_register), ahead of $successor_listed in chain $successor_chain"
puts "eco: [llength $changed_nets] nets changed"
write_db $out_dir/7_1_edit.odb
write_def $out_dir/7_1_edit.def
