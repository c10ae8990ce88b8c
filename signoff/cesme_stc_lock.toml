# Release 1.3: the top with the configuration lock, a metal-only change on
# release 1.2's routed top with its spare cells
include = "signoff/cesme_stc.limits.toml"
name = "cesme_stc_lock"
design = "designs/cesme_stc_lock.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The start is release 1.2's final top, rebuilt by make from the same RTL
# and scripts.
# base_layers: the masks below the first metal stay those of release 1.2
# pins and pin_order: the macro's abstract and the integrator's pin map stay
# outline: the die and core stay, so the macro drops into the same place
# ports: the port list of the macro and its views stay
[frozen]
start = "build/cesme_stc/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 1.3 changes metal and vias alone: cells, fill, taps and decaps keep their places and masters, so the base layer masks are shared with release 1.2, and the pins, their order on each edge, the outline and the ports stay, so the macro and its abstract drop into an integration of release 1.2 unchanged"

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


# Goals of the metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes 31 nets, and the held route's check added six held
# neighbours, 37 in the trial route (runs/eco_lock.rst). The ceiling leaves
# room for a hold or slew repair's own nets and a neighbour round more.
[[goal]]
figure = "nets_rerouted"
max = 45

# Workload power at TT, the goal of release 1.2
[[goal]]
figure = "power_mw"
max = 83.2

# Planted fault of the patch
[[fault]]
name = "lock_ignored"
patch = "eco/faults/ignore_lock.patch"
fails = "bench"
