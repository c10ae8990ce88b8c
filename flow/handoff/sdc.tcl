# Standalone constraints of one mode of one level, from its final database
source flow/common/corners.tcl
foreach corner {SS FF} {
  foreach lib $::env(HANDOFF_MACRO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
source flow/common/design_setup.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The port budgets count from the register whose clock arrival lies nearest
# the mean at both corners, found on the built tree with extracted wires.
# write_sdc names that register's clock pin as the reference pin, so the
# written file needs neither the sign-off procedures nor a second search.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC).tmp
