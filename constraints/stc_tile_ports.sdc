# Tile port budgets (ps, fF)
# A port is one end of a register-to-register path across a channel, 889 - 27
# = 862 ps. Each tile keeps 200 ps inside (SDFH clock-to-QN of 55 to 90 ps at
# SS, the inverter after QN and the port buffer, or the port buffer, hold
# buffers and 25 ps of setup), and the channel and strip nets get 462 ps.
set inside 200
set input_max [expr {889 - 27 - $inside}]
set output_max [expr {889 - 27 - $inside}]

# Hold across a link
# The fastest sender is SDFHx1 at FF, 27 ps from clock to QN. The receiver
# subtracts 15 ps of clock-pin skew between adjacent tiles and 16 ps of
# derate on the top tree branches the two tiles do not share, so its hold
# buffers sit inside the receiving tile.
set sender_clock_to_output 27
set link_input_min [expr {$sender_clock_to_output - 15 - 16}]

# Every output comes straight from a register, and must not arrive before
# the 27 ps that the receivers count on. The 10 ps hold uncertainty is part
# of the check.
set output_min [expr {10 - $sender_clock_to_output}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Column channel links
set column_links [get_ports {fwd_cfg_in[*] fwd_halo_in[*] bwd_halo_in[*]}]
set_input_delay {*}$outside -max $input_max $column_links
set_input_delay {*}$outside -min $link_input_min $column_links

# Row channel links
# pix_in comes from the north tile's pix_ft_out or from the top's north skew
# register, res_ft_in from the north tile's res_out.
set row_links [get_ports {pix_in[*] res_ft_in[*]}]
set_input_delay {*}$outside -max $input_max $row_links
set_input_delay {*}$outside -min $link_input_min $row_links

# Inputs from the top's registers and ties
# The top repairs hold on its own strip nets, so these only need data after
# the edge.
set top_inputs [get_ports {pix_ft_in[*] reset_in stall_in}]
set_input_delay {*}$outside -max $input_max $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Straps
# The top ties edge_left and edge_right, so they never switch, and the tile
# reads them without a register. Their budget is the tie cell's wire.
set straps [get_ports {edge_left edge_right}]
set_input_delay {*}$outside -max 50 $straps
set_input_delay {*}$outside -min 0 $straps

# Test ports
# test_mode is held by case analysis in both modes and scan_en in func. The
# chains and scan_en are timed in shift at 10 ns, where the top gets a short
# share of the cycle and the tile keeps the rest for the chain ends and the
# enable trees. The shift constraints add the tester's budget to scan_en's.
set test_share 200
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_share $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Outputs
set link_outputs [get_ports {fwd_cfg_out[*] fwd_halo_out[*] bwd_halo_out[*]}]
set row_outputs [get_ports {pix_ft_out[*] res_out[*] res_ft_out[*]}]
foreach outputs [list $link_outputs $row_outputs] {
  set_output_delay {*}$outside -max $output_max $outputs
  set_output_delay {*}$outside -min $output_min $outputs
}
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $test_share $test_outputs
set_output_delay {*}$outside -min $output_min $test_outputs
