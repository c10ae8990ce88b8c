# Cesme-STC tile, hardened once and placed NUM_TILES times
include = "signoff/stc_tile.limits.toml"
design = "designs/stc_tile.json"

[files]
synth = "build/stc_tile/1_synth.v"
odb = "build/stc_tile/6_final.odb"
gds = "build/stc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Port budgets, from the tile constraints: 200 ps of each 862 ps path across a
# channel is spent inside the tile, and link inputs keep a minimum delay of
# the sender's fastest clock-to-output less the adjacent-tile skew and the
# unshared branch derate.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fwd_cfg_in*"
input_ns = [-0.004, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "fwd_halo_in*"
input_ns = [-0.004, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "bwd_halo_in*"
input_ns = [-0.004, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "pix_in*"
input_ns = [-0.004, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "res_ft_in*"
input_ns = [-0.004, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "pix_ft_in*"
input_ns = [0.0, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "reset_in"
input_ns = [0.0, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "stall_in"
input_ns = [0.0, 0.662]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "edge_*"
input_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

# scan_en is timed in shift only, from the tester's 2,000 ps at the top's pin
# and the top's share of 200 ps
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.200]
driver = "BUFx2_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "scan_out*"
output_ns = [-0.017, 0.200]
load_ff = 4
against = "mean"

[[timing.port]]
name = "*_out*"
output_ns = [-0.017, 0.662]
load_ff = 4
against = "mean"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypasses the top's reset synchronizer; the tile keeps the pin so that every tile and the top carry the same test port set, and the pin plan reserves it"

# Planted faults in the tile's behaviour
[[fault]]
name = "left_halo_one_column_late"
patch = "tests/cases/faults/left_halo_one_column_late.patch"
fails = "bench"

[[fault]]
name = "coefficients_kept_through_reset"
patch = "tests/cases/faults/coefficients_kept_through_reset.patch"
fails = "bench"

[[fault]]
name = "one_tile_stall_register_late"
patch = "tests/cases/faults/one_tile_stall_register_late.patch"
fails = "bench"

# Committed hand-off views, as make handoff-commit copies them from the build
[[rebuilt]]
committed = "views/stc_tile.lef"
built = "build/handoff/stc_tile.lef"

[[rebuilt]]
committed = "views/stc_tile_ss.lib"
built = "build/handoff/stc_tile_ss.lib"

[[rebuilt]]
committed = "views/stc_tile_tt.lib"
built = "build/handoff/stc_tile_tt.lib"

[[rebuilt]]
committed = "views/stc_tile_ff.lib"
built = "build/handoff/stc_tile_ff.lib"

[[rebuilt]]
committed = "views/stc_tile_ss_early.lib"
built = "build/handoff/stc_tile_ss_early.lib"

[[rebuilt]]
committed = "views/stc_tile_tt_early.lib"
built = "build/handoff/stc_tile_tt_early.lib"

[[rebuilt]]
committed = "views/stc_tile_ff_early.lib"
built = "build/handoff/stc_tile_ff_early.lib"

[[rebuilt]]
committed = "views/stc_tile_func.sdc"
built = "build/handoff/stc_tile_func.sdc"

[[rebuilt]]
committed = "views/stc_tile_shift.sdc"
built = "build/handoff/stc_tile_shift.sdc"

[[rebuilt]]
committed = "doc/pin_plan.csv"
built = "build/handoff/stc_tile_pin_plan.csv"
