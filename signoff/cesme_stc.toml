# Cesme-STC cluster, top level with NUM_TILES hardened tiles
include = "signoff/cesme_stc.limits.toml"
design = "designs/cesme_stc.json"

[files]
synth = "build/cesme_stc/1_synth.v"
odb = "build/cesme_stc/6_final.odb"
gds = "build/cesme_stc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cesme_stc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cesme_stc_shift.sdc"]

[[macro]]
name = "stc_tile"
lef = "build/stc_tile/views/stc_tile.lef"
gds = "build/stc_tile/6_final.gds"
lib = { slow = "build/stc_tile/views/stc_tile_ss.lib", typical = "build/stc_tile/views/stc_tile_tt.lib", fast = "build/stc_tile/views/stc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL ties their outputs low"

# External reset into the three-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters stc_reset_sync, whose output gates the ports and starts the reset pipeline"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives rst_n in step with the scan clock"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports, static in functional use, at the north interface's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Shift mode: the stream ports keep their functional budgets, and the tester
# drives the scan ports and rst_n at a fifth of the scan period
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Feed points of the chip's supply bumps: on every M9 strap, where it
# crosses the rail's M8 straps nearest a quarter and three quarters of the
# die height, as the specification's power section states
[power]
sources.VDD = [
  ["M9", 13.328, 30.28], ["M9", 13.328, 95.08], ["M9", 56.528, 30.28], ["M9", 56.528, 95.08],
  ["M9", 99.728, 30.28], ["M9", 99.728, 95.08], ["M9", 142.928, 30.28], ["M9", 142.928, 95.08],
  ["M9", 186.128, 30.28], ["M9", 186.128, 95.08], ["M9", 229.328, 30.28], ["M9", 229.328, 95.08],
  ["M9", 272.528, 30.28], ["M9", 272.528, 95.08], ["M9", 315.728, 30.28], ["M9", 315.728, 95.08],
  ["M9", 358.928, 30.28], ["M9", 358.928, 95.08], ["M9", 402.128, 30.28], ["M9", 402.128, 95.08],
  ["M9", 445.328, 30.28], ["M9", 445.328, 95.08], ["M9", 488.528, 30.28], ["M9", 488.528, 95.08],
  ["M9", 531.728, 30.28], ["M9", 531.728, 95.08], ["M9", 574.928, 30.28], ["M9", 574.928, 95.08],
]
sources.VSS = [
  ["M9", 9.728, 26.68], ["M9", 9.728, 91.48], ["M9", 52.928, 26.68], ["M9", 52.928, 91.48],
  ["M9", 96.128, 26.68], ["M9", 96.128, 91.48], ["M9", 139.328, 26.68], ["M9", 139.328, 91.48],
  ["M9", 182.528, 26.68], ["M9", 182.528, 91.48], ["M9", 225.728, 26.68], ["M9", 225.728, 91.48],
  ["M9", 268.928, 26.68], ["M9", 268.928, 91.48], ["M9", 312.128, 26.68], ["M9", 312.128, 91.48],
  ["M9", 355.328, 26.68], ["M9", 355.328, 91.48], ["M9", 398.528, 26.68], ["M9", 398.528, 91.48],
  ["M9", 441.728, 26.68], ["M9", 441.728, 91.48], ["M9", 484.928, 26.68], ["M9", 484.928, 91.48],
  ["M9", 528.128, 26.68], ["M9", 528.128, 91.48], ["M9", 571.328, 26.68], ["M9", 571.328, 91.48],
]

# Workload power at TT, 10% below release 1.0.1's 92.5 mW. The figure holds
# each of the 16 tiles at the tile's own sign-off figure, 4.63 mW a tile in
# run tile-7 (5.07 mW in release 1.0.1).
[[goal]]
figure = "power_mw"
max = 83.2

# Planted faults in the top level's behaviour
[[fault]]
name = "stall_freeze_fifth_edge"
patch = "tests/cases/faults/stall_freeze_fifth_edge.patch"
fails = "bench"

[[fault]]
name = "skid_entry_drops_tlast"
patch = "tests/cases/faults/skid_entry_drops_tlast.patch"
fails = "bench"

[[fault]]
name = "right_edge_strap_on_row_end"
patch = "tests/cases/faults/right_edge_strap_on_row_end.patch"
fails = "bench"

[[fault]]
name = "one_tile_stall_late"
patch = "tests/cases/faults/one_tile_stall_late.patch"
fails = "bench"

[[fault]]
name = "ready_before_tiles_leave_reset"
patch = "tests/cases/faults/ready_before_tiles_leave_reset.patch"
fails = "bench"

[[fault]]
name = "packet_without_drain"
patch = "tests/cases/faults/packet_without_drain.patch"
fails = "bench"

# Committed hand-off views, as make handoff-commit copies them from the build
[[rebuilt]]
committed = "views/cesme_stc.lef"
built = "build/handoff/cesme_stc.lef"

[[rebuilt]]
committed = "views/cesme_stc_ss.lib"
built = "build/handoff/cesme_stc_ss.lib"

[[rebuilt]]
committed = "views/cesme_stc_ff.lib"
built = "build/handoff/cesme_stc_ff.lib"

[[rebuilt]]
committed = "views/cesme_stc_ss_early.lib"
built = "build/handoff/cesme_stc_ss_early.lib"

[[rebuilt]]
committed = "views/cesme_stc_ff_early.lib"
built = "build/handoff/cesme_stc_ff_early.lib"

[[rebuilt]]
committed = "views/cesme_stc_func.sdc"
built = "build/handoff/cesme_stc_func.sdc"

[[rebuilt]]
committed = "views/cesme_stc_shift.sdc"
built = "build/handoff/cesme_stc_shift.sdc"
