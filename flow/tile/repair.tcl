# Setup and hold repair on the loaded design, with propagated clocks

# Setup repair at SS, with a margin for the routed wires
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -verbose

# Hold repair at FF
# Flat timing of the cluster reads hold inside a tile a few ps worse than the
# tile alone, so paths between the tile's own registers get TILE_HOLD_MARGIN.
# Two kinds of path get the smaller TILE_EDGE_HOLD_MARGIN in a second pass.
# Each scan input is one wire from the previous flop's QN, with 0 to 15 ps of
# hold slack at FF by nature, and the full margin there would cost a buffer
# per flop. The link inputs' minimum delays already allow for the clock skew
# between tiles, and at SS their hold buffers eat into the 200 ps that the
# input path has inside the tile.
set scan_flops [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to SI $scan_flops
set_false_path -hold -from [all_inputs]
repair_hold $::env(TILE_HOLD_CELLS) -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
unset_disable_timing -from CLK -to SI $scan_flops
unset_path_exceptions -hold -from [all_inputs]
repair_hold $::env(TILE_HOLD_CELLS) -hold_margin $::env(TILE_EDGE_HOLD_MARGIN) -verbose
