# cesme_stc clock tree, strip delay matching and timing repair at both corners
source flow/common/corners.tcl
read_liberty -corner SS $::env(TILE_LIB_SS)
read_liberty -corner FF $::env(TILE_LIB_FF)
read_db $::env(TOP_DIR)/4_place.odb
read_sdc $::env(TOP_FLOW_SDC)
source flow/common/design_setup.tcl
source flow/top/clock_arrival.tcl

set out_dir $::env(TOP_DIR)

# Clock tree
source flow/top/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strip delay matching
# The strips' registers are brought to the tiles' registers: the mean
# arrival at the tile clock pins plus the middle of the tile's insertion, at
# TOP_CTS_MATCH_CORNER. Arrivals are taken midway between early and late, as
# sign-off takes them. The global route stage matches them again on its
# wires.
source flow/top/clock_match.tcl
set clock_parasitics -placement
set match_corner $::env(TOP_CTS_MATCH_CORNER)
clock_match $match_corner [clock_target $match_corner] $::env(TOP_CTS_DELAY_STEP_PS)

# Legalization
# A buffer whose net crosses a tile can land over it, so every legalization
# here allows the long moves of placement.
global_connect
detailed_placement -max_displacement {100 60}
check_placement -verbose
estimate_parasitics -placement

# Port budgets against the built tree
# The constraints are read again once the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Electrical repair
# The clock gates moved to their registers, which lengthens their enable and
# scan enable nets.
repair_design
detailed_placement -max_displacement {100 60}
estimate_parasitics -placement

# Setup repair at SS and hold repair at FF
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -verbose
# Every s_axis input has a minimum delay of 0 against the registers' mean
# arrival, so with the 5% derates each port register needs a few tens of ps
# of hold delay at FF. That alone is a buffer or two for each of the 960
# inputs, more than the repair's default share of the cell count.
repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose

# Hold buffers on the scan enable nets can leave slow edges at clock gates
repair_design

# Legalization
detailed_placement -max_displacement {100 60}
check_placement -verbose
global_connect
estimate_parasitics -placement

set stage 5_cts
source flow/top/stage_report.tcl
write_db $out_dir/5_cts.odb.tmp
file rename -force $out_dir/5_cts.odb.tmp $out_dir/5_cts.odb
