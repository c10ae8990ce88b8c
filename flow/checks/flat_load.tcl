# Flat cluster in OpenSTA: both levels' netlists, parasitics and the top's constraints, one corner
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Netlists
# The tile is bound to its own netlist in every instance, so no tile view is read.
read_verilog $::env(TILE_CHECK_NETLIST)
read_verilog $::env(TOP_CHECK_NETLIST)
link_design $::env(TOP)

# Parasitics
# The SPEF is read before the constraints, so that their loads and the mean
# clock arrival that the port budgets count from are timed with it.
set tiles [get_cells -filter "ref_name == $::env(TILE)" *]
if {[llength $tiles] != $::env(NUM_TILES)} {
  error "found [llength $tiles] instances of $::env(TILE), planned $::env(NUM_TILES)"
}
read_spef $::env(TOP_CHECK_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_CHECK_SPEF)
}

# Every loaded net must be annotated. A netlist that differs from the SPEF,
# or a net named like an instance (OpenSTA then drops the net's SPEF nodes),
# leaves drivers unannotated without an error, so they are counted here.
# Drivers with no load, such as the tree builder's dummy loads, need none.
set load_faults {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated 0
set partial 0
set section ""
foreach line $annotation {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      incr unannotated
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line]} {
    incr partial
  }
}
if {$unannotated} {
  lappend load_faults "$unannotated loaded drivers without parasitics"
}
if {$partial} {
  lappend load_faults "$partial drivers with part of their net's parasitics"
}

# Constraints
# Clocks are propagated through the built trees. Ideal clocks serve only for
# databases from before the clock tree.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} elseif {$::env(FLAT_CLOCKS) eq "ideal"} {
  read_sdc $::env(FLAT_SDC)
} else {
  error "FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}
