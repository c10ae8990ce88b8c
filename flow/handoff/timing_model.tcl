# Timing view of one level at one corner, from its final database
source flow/common/liberty.tcl
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source flow/common/design_setup.tcl
read_spef $::env(HANDOFF_SPEF)

# Clocks propagate through the built tree. One corner per session: with
# several loaded, every view would get the slow delays.
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name $::env(HANDOFF_LIB).tmp
