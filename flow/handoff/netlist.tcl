# Logical and LVS netlists of one level, from its final database
read_db $::env(HANDOFF_DB)

# Physical cells
# Fill, decap and tap cells have supply pins alone. The LVS netlist keeps
# them, since it must match the layout, and the logical one leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "netlist: no physical cell masters found"
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).tmp
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST).tmp
