# cesme_stc constraints for the timing views (ps)
# One view serves both modes, so scan_en and test_mode are left free.

# Core clock, 1.125 GHz
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# No port drivers, loads, budgets or derates. write_timing_model sets port
# delays, loads and derates aside, but it would count the clock port's driver
# into every arc, and a view written after a timing update with port loads
# keeps those loads in its output arcs.

# Reset
# The synchronizer's first stage takes rst_n asynchronously, so that path
# gets no arc. The paths through the test-mode bypass keep theirs for shift.
set_false_path -from [get_ports rst_n] -to [get_pins {u_reset_dist.u_reset_sync.sync_q[0]_reg/D}]
