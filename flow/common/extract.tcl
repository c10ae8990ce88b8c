# Parasitics of a routed database, in a session of their own: extraction
# drops the router's patches, so the database is not written after it
read_db $::env(EXTRACT_DB)

# The rules hold no via resistance, so the cuts get the platform's
# estimates, in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
