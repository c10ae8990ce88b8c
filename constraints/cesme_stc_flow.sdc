# Top level for the implementation flow (ps, fF): the functional constraints
# with scan_en and test_mode left free, so that repair also serves their nets
# and the shift paths

# Core clock, 1.125 GHz
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source [file join [file dirname [info script]] cesme_stc_common.sdc]

# Repair builds buffer trees on the wide enable and reset nets
set_max_fanout 20 [current_design]

# Reset
# rst_n is asynchronous to clk, so its wire to the synchronizer's first stage
# is bounded to half a cycle from the pin instead of being timed against a
# clock edge. Its input delay has no reference pin, which would add the
# tree's latency to that bound. Its paths through the test-mode bypass are
# timed as they are.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 445 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_reset_dist.u_reset_sync.sync_q[0]_reg/D}]
# The synchronizer takes a reset edge that falls in its hold window one
# cycle later, so the asynchronous reset has no hold check
set_false_path -hold -from [get_ports rst_n]

# Test interface
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 355 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# test_mode only changes between modes, and scan_en only between the load
# and capture cycles of shift at 10 ns, where the shift constraints time its
# setup. Here their nets need only electrical repair and hold.
set_false_path -setup -from [get_ports {scan_en test_mode}]
