# Top level in scan shift mode (ps, fF)

# Scan clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test mode holds test_mode high, so rst_n bypasses the synchronizer.
# scan_en stays free and is timed from the tester like the scan inputs: high
# it opens every clock gate and selects every flop's scan input, and low it
# gives the capture cycles between loads, both at the scan clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cesme_stc_common.sdc]

# Reset, driven by the tester in step with the scan clock
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# Test mode bypasses the synchronizer, whose flops are on no scan chain, so
# what its first stage takes from rst_n in shift is never used. A reset of
# at least five edges refills it before functional use.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_dist.u_reset_sync.sync_q[0]_reg/D}]

# Test interface, tester at a fifth of the shift period
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 2000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
