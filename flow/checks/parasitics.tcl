# Parasitics of one level for the flat cluster checks
source flow/common/liberty.tcl
foreach lib $::env(PARASITICS_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(PARASITICS_DB)
source flow/common/design_setup.tcl

# A routed database is extracted with the kit's rules. A placed one, used
# only while the routed databases are not there yet, gets the placement
# estimate instead.
if {$::env(PARASITICS_SOURCE) eq "extract"} {
  # The cuts take the platform's resistance estimates, in ohms, as in both
  # levels' final stage, since the rules and the technology LEF give none.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
  write_spef $::env(PARASITICS_SPEF).tmp
} elseif {$::env(PARASITICS_SOURCE) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF).tmp
} else {
  error "PARASITICS_SOURCE is $::env(PARASITICS_SOURCE), not extract or placement"
}
file rename -force $::env(PARASITICS_SPEF).tmp $::env(PARASITICS_SPEF)
