# Cesme-STC

Cesme-STC is the denoise stage's separable 5x5 stencil filter for a camera
ISP, built as an ASAP7 hard macro at 1.125 GHz. The image is split into
strips across 16 identical tiles, which exchange two columns of halo with
their image neighbours over a ring. Each cycle the line store sends one column
of five 12-bit pixels per strip over a 960-bit AXI4-Stream, and the cluster
returns 16 filtered pixels on a 192-bit AXI4-Stream. The tile (`stc_tile`) is
hardened once and placed 16 times under the top level (`cesme_stc`).

![Routed top level: 16 tiles in two rows, the north strip with the ingress and parser, the south strip with the output stage](runs/cesme_stc_route.png)

Release 1.3.1 (`doc/release_notes.rst`) changes the sign-off constraints
and the documents, not the design. Scan shift now times `scan_en` at both
levels, from its 2,000 ps budget to every scan flop's SE pin and every clock
gate's test enable, which no sign-off mode had timed before
(`runs/scan_enable.rst`). The documents now give a minimum reset of 5
edges, say when the beat after a packet's first beat is taken, and state
seven rules that they had left unstated. The layouts are release 1.3's.

Release 1.3 added a configuration lock: a write to `CONFIG_LOCK` at `0x42`
with bit 0 set keeps every later configuration packet from changing the
filter until reset. It is made as a metal-only ECO on the routed top of
release 1.2 with its spare cells, so the two releases share the base layer
masks, the pins, the outline and the tile master. The RTL change, the model
and the testbench are patches in `eco/`, applied to a copy in the build
folder, and `flow/eco` turns release 1.2's final top into the ECO's.
Release 1.2 added the spare cells to both levels.

The release build of 1.3.1 is a fresh clone of commit `4fb0d99` built from
an empty build folder. It rebuilt tile-8 and top-15 with every committed
view equal and applied the ECO with eco-4's spares, nets and figures, and
was judged at commit `da4b289`, which adds only the recorded sign-off
figures and documents, so no stage ran again, by one run of `make signoff
SIGNOFF_FLAGS=--release` (run scan-2, `runs/release_1_3_1_signoff.txt`):
**SIGNOFF PASS** for `stc_tile`, `cesme_stc` and `cesme_stc_lock` under
the release bars. Every own check passed on both tops, `scan_en` timing at
every enable pin among them, but the spare distance rule on the ECO's top,
which `eco-check-own` and `eco-check-floorplan` report (Open items). The
first `make signoff` on the same build, at commit `4fb0d99`, had failed the
tile's `record` check on the timed endpoints and exceptions that the change
was meant to add and remove, and the tops' `levels` check with it.

## Release 1.3: configuration lock ECO

Figures are from run eco-4 (`runs/eco_lock.rst`), the ECO on top-15. The
release build of 1.3.1 (run scan-2) applied it again with the same spares
and the same 37 nets, and gave the same setup, hold and power, which
`runs/signoff.csv` holds as `signoff run --record` wrote them there. The
release build of 1.3 (run eco-5, on the rebuild top-15r) read +21.4 ps,
+11.8 ps and 83.062 mW.

| target | limit | measured | check |
|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0 and 0; base layers, pins, pin order, outline and ports as in release 1.2 | sign-off `frozen` and `goals` |
| spares used | from the sets near the parser | 11 of 224: the lock flop and ten gates of sets 011 to 014 | `build/eco/used_spares.txt`, `runs/eco_lock.rst` |
| nets rerouted | at most 45 (trial route 37 with margin) | 37: the patch's 31 and six held neighbours, two of them clock nets | sign-off `frozen` |
| setup | slack >= 0 in every mode and corner | +21.5 ps (func SS) | sign-off |
| hold | slack >= 0 in every mode and corner | +11.9 ps at FF; the patch's own paths +15.4 ps | sign-off, `flow/eco/final.tcl` |
| `scan_en` in scan shift (release 1.3.1) | setup and hold >= 0 at every enable pin | 2,548 of 2,548 pins timed at the top with the tile views, the lock flop's SE among them, hold +12.8 ps at FF; 30,180 of 30,180 flat, setup +3,053.6 ps at SS, hold +19.2 ps at FF | scan-1, `make check-scan-enable` on the ECO's top; sign-off's timed endpoints 15,343 before, 17,891 after |
| power, workload at TT | at most 83.2 mW | 83.061 mW (9.084 mW in the top) | sign-off, `make eco-power-breakdown` |
| static IR drop | 2% at the top | 1.05% | sign-off |
| flat timing of the cluster | slack >= 0, both modes, SS and FF | setup +10.0 ps func SS, hold +5.5 ps FF | `make eco-check-own` |
| clock tree | 595 ps, 100 ps, 15 ps | insertion 467.3 ps, skew 44.9 ps, adjacent tiles 3.3 ps at SS (4.0 ps at FF), the lock flop a sink | `make eco-check-own` |
| SLVT share, links, pins | as release 1.2 | 2.27% flat; 1,312 links in their channels; 1,312 pins straight across | `make eco-check-own` |
| scan chains | every chain shifts | 36 chains; chain 35 holds 655 flops with the lock flop, its `scan_out` inverted against 1.2 | `make eco-check-scan` |
| four-state reset | every register known after reset | the lock known and clear from the fifth edge, in the patched RTL, its synthesis and the ECO's netlist | `make eco-check-reset-x` |
| views against the ECO's own timing | within 5 ps | 0 of 4,490 arcs over 5 ps, late and early, SS and FF | `make eco-check-handoff-liberty` |
| spare distance after the ECO | every register within 25 um of a free spare of every type | **missed**: up to 91.3 um to a free NOR2 (470 register and type pairs beyond 25 um) | `make eco-check-floorplan` |
| testbench, mutants, faults | every run passes, 26 of 30 and 14 of 20, the planted lock fault caught | 12 runs pass; mutants 29 of 30 and 20 of 20; `lock_ignored` caught | sign-off on the patched RTL |
| DRC windows of the ECO's top | every window checked once | **674 of 720** windows of eco-4's layout by 15 runs (the default draw and 14 seeds of `make drc-seeds`), no marker outside the stock classes; the layouts of eco-5 and of the release build of 1.3.1 by their default draw only (`runs/drc_windows_eco.txt`) | sign-off DRC with `--seed` |

## Targets and results of release 1.2

Figures are from runs tile-8 and top-15, the release build: a fresh clone
of commit `0660c42` built from an empty build folder, brought up to commit
`bf3bc05` (the repair stage's long-wire rule for inverters) before its
top's repair stage ran, then to commit `eb68e7f` (committed views, pictures
and documents only, so no stage ran again), and judged there by `make
signoff SIGNOFF_FLAGS=--release`. Sign-off figures are from
`runs/signoff.csv` as `signoff run --record` wrote them on that build
(the file now holds the release 1.3.1 build's, with the same setup, hold
and power as top-15, and the timed endpoints that `scan_en` adds), and
cluster figures from the own checks on the same databases. Slack is at SS
with 5% derates and 27 ps setup uncertainty, hold at FF with 10 ps.

| target | limit | measured | run |
|---|---|---|---|
| setup, tile | slack >= 0 at 889 ps, SS | +8.8 ps | tile-8, sign-off |
| hold, tile | slack >= 0 at FF | +5.5 ps | tile-8, sign-off |
| setup, top | slack >= 0 in every mode and corner | +22.5 ps (func SS) | top-15, sign-off |
| hold, top | slack >= 0 in every mode and corner | +12.1 ps at FF (scan link from the ingress's `gen_slice[6].row_start`) | top-15, sign-off |
| flat timing of the cluster | slack >= 0, both modes, SS and FF | setup +10.0 ps func SS, +210.0 ps FF; hold +18.5 ps SS, +5.5 ps FF | top-15 and tile-8, `make check-flat-timing` |
| flat timing by path class | every class positive | 16 classes; worst setup +10.1 ps (multiplier stages), worst hold +5.5 ps at FF (scan chains) (`runs/flat_classes.rst`) | top-15 and tile-8, `make check-flat-classes` |
| `scan_en` in scan shift (release 1.3.1) | setup and hold >= 0 at every scan flop's SE and clock gate's test enable | 30,179 of 30,179 pins timed flat, none before; worst setup +3,063.4 ps at SS, hold +19.7 ps at FF; in the tile 1,728 of 1,728, hold +11.8 ps at FF | scan-1, `make check-scan-enable` (`runs/scan_enable.rst`) |
| clock insertion, clock pin to any flop | at most 595 ps | 467.3 ps at SS, 300.4 ps at FF, flat | top-15 and tile-8, `make check-clock-tree` |
| clock skew, flat cluster | at most 100 ps | 44.9 ps at SS, 37.7 ps at FF | same |
| adjacent tiles' clock-pin arrival | at most 15 ps | 3.3 ps at SS, 4.0 ps at FF | same |
| SLVT share | at most 25% of cells | 2.38% tile, 0.04% top, 2.27% flat | top-15 and tile-8, `make check-slvt` |
| port budgets, north and south | 355 / 355 ps, 400 / 445 ps | against the top's mean clock arrival; sign-off passes | top-15, sign-off |
| pin edges | stream, clock, reset, test north; results south | held by the floorplan check | top-15, `make own-floorplan` |
| outline | 70,370.0 um2 at most, about 5:1 | 593.688 x 118.530 um, 70,369.8 um2, 5.01 | top-15 |
| tile outline | 3,085.0 um2 at most | 64.920 x 47.520 um, 3,085.0 um2 | tile-8 |
| tile starting utilization | 58% | 58.0% | tile-3 |
| placed cells | about 360,000 planned | 227,565 without taps and fill (16 x 13,511 in the tiles, 11,389 in the top, spares included), 238,432 with the 10,867 taps, 499,331 with filler and decap cells as well | tile-8, top-15 |
| plain channels | at most 10 um | 7.656 um between columns, 4.320 um between rows | top-15 |
| routing layers | M1-M6 tile, to M7 top, M8-M9 power | sign-off routing passes at both levels | tile-8, top-15 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.37%; top 1.01% VDD, 1.05% VSS at the specification's feed points | tile-8, top-15, sign-off |
| power, workload at TT (goal of release 1.1) | at most 83.2 mW for the cluster, 10% below release 1.0.1 | 83.054 mW, 4.624 mW a tile and 9.076 mW in the top (release 1.1: 83.106 mW; release 1.0.1: 92.469 mW) | top-15 and tile-8, sign-off; `make power-breakdown` (`runs/power.rst`) |
| neighbour links | in channel, at most 1.5 x channel width | 1,312 links in their channels, longest 1.30 x | top-15, `make check-links` |
| pin alignment | straight across every channel | 1,312 of 1,312, largest offset 0 um | top-15, `make check-pins` |
| scan chains | at most 1,000 flops | tile 835 and 834, top 586, 587, 653 and 654; all 36 shift 64 bits in simulation of the routed netlists; the 412 spare flops on none | tile-8, top-15, `make check-scan` |
| spare cells | about 1.5% of each level's cells, at least 8 flops, every register within 25 um of a spare of every type | tile 24 sets, 192 spares (1.4%), 24 flops, farthest register 13.2 um; top 28 sets, 224 spares (2.0%), 28 flops, farthest register 20.2 um; inputs tied, outputs open, fixed and dont_touch, none on a chain | tile-8, top-15, `make own-floorplan` (`runs/spares.rst`) |
| throughput | at least 0.95 beats per cycle | 0.9956 | testbench workload: one configuration packet, then 8 rows of NUM_TILES x 512 columns, both streams at full rate |
| testbench, coverage | every run passes, 90% lines and branches | every run passes; top 100% lines, 99.4% branches; tile 100% and 100% | tile-8, top-15, sign-off |
| mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | tile-8, top-15, sign-off |
| planted faults | each caught | 6 of 6 at the top, 3 of 3 in the tile, all by the testbench | tile-8, top-15, sign-off |
| hand-off views | equal to a fresh build | 7 of 7 top views, 10 of 10 tile views | tile-8, top-15, sign-off, `rebuilt` |
| Liberty views against each level's own timing | within 5 ps (top), 2.5 ps (tile) | every arc of the late and the early views at 0.00 ps, as the check prints it, at SS and FF, both levels | top-15, tile-8, `make check-handoff-liberty` |
| DRC windows of the top | every window checked once | 720 of 720 windows checked by 22 runs (the default draw of the release sign-off and 21 seeds of `make drc-seeds`), no marker outside the stock classes | top-15, sign-off DRC with further seeds (`runs/drc_windows.txt`) |

## RTL freeze

The RTL is frozen at the state of `rtl/` in commit `1a6801a`, the last
change to it. It gives a tile of 64.920 x 47.520 um (3,085.0 um2, from
1,718.7 um2 of synthesized cells with scan at 58% starting utilization) and
a die of 593.688 x 118.530 um (70,369.8 um2). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, make and Python 3
with pytest, and the ASAP7 platform under `$FLOW_HOME`.

- `make ci` is the test command: the model's tests, the testbench and
  mutants through `signoff`, the tile flow through global placement with its
  constraint and supply checks, the floorplan and scan target check and its
  failure on a bad input, and the early sign-off of both levels.
  `.ci/run` installs what it needs and calls it.
- `make` builds both levels to GDS and the tile's views. Stages save a
  database each and rerun only when the content of their inputs changes.
- `make signoff` rebuilds every level and the ECO, runs `signoff` on
  `stc_tile`, `cesme_stc` and `cesme_stc_lock` and every own check on both
  tops (flat timing and timing by path class, `scan_en` timing at every
  scan enable pin, clock insertion and skew,
  SLVT share, neighbour links, pin alignment, floorplan targets, scan shift,
  four-state reset, late and early Liberty views against each level's own
  timing, the power breakdown against sign-off's figure), and lists every
  step that failed.
  `SIGNOFF_FLAGS="--release"` applies the release bars.
- `make handoff` writes the hand-off views of both levels into
  `build/handoff` with a manifest of sizes and SHA-256 (`doc/integration.rst`
  lists them), and `make handoff-commit` copies the reviewable ones into
  `views/`, which sign-off holds to a fresh build.
- `make power-breakdown` prices both levels by group, unit and idle
  clocking on the workload's activity from their sign-off runs
  (`runs/power.rst`).
- `make drc-seeds` plans `--seed` values whose draws of sign-off's DRC
  windows together cover the top's die, and `make drc-windows
  DRC_SEEDS="..."` runs sign-off's DRC with each and tables the windows that
  the runs checked (`runs/drc_windows.txt`).
- `make check-floorplan` holds both placed levels to the floorplan, scan and
  spare cell targets, and fails on each of its bad inputs.
- `make check-vt-guard` runs threshold recovery's slew guard on the routed
  tile, and again with one driver swapped to its weakest twin, where it must
  stop the recovery.
- `make tile-image top-image` draws the routed tile and the placed and
  routed top, and each level with its spare sets marked, as in `runs/`.
- `make eco-build` applies the patches in `eco/` to a copy in
  `build/eco/src`, synthesizes it, and makes release 1.2's final top into
  the ECO's database, netlist, parasitics, GDS and picture in `build/eco`.
  `make signoff-lock` runs `signoff` on `signoff/cesme_stc_lock.toml`, and
  `make eco-own-checks` runs every own check on the ECO's top with the
  unchanged tile, into `build/checks_eco`.

`build/` is where every stage writes. It is not part of the repository.

## Surviving mutants

The mutant draws pass their bars at both levels. These survivors cannot
change a valid beat at the ports, as read from the RTL (not simulated):

- Clock inverted at the gate of one coefficient register: the register loads
  half a cycle early, and the active set that reads it reloads on the next
  rising edge with the same value, long before any pixel reaches a
  multiplier.
- `row_position >= 2` stuck at 1 in the window's `own_column`: the window
  also shifts in columns W-2 and W-1, but the outputs that would read those
  taps use the left halo or column 0 instead, and the tail copy reads only
  own columns.
- `reload` inverted in the coefficient bank: the active set takes the final
  coefficients one edge later, and no row is in flight while a packet is
  applied, so the first pixel after a packet arrives at least five cycles
  after the last write.
- Bit 10 of `strip_width - 1` stuck at 0: the strip width is at most 1,024,
  so that bit is always 0 after reset.

For the first three, the only trace is in `m_axis_tdata` while
`m_axis_tvalid` is low, which the interface leaves undefined.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and known risks.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/integration.rst`: notes for placing the cluster in a chip, with the
  measured figures that the neighbours need.
- `doc/release_notes.rst`: what releases 1.3.1, 1.3, 1.2, 1.1 and 1.0.1 hold and what they leave open.
- `doc/design_review.rst`: findings of the plan's review and their tests.
- `doc/pin_plan.rst` and `doc/pin_plan.csv`: the tile pin plan, generated by
  `flow/tile/pin_plan_doc.py` and `flow/handoff/pin_plan_table.py`.
- `views/`: LEF, late and early Liberty and SDC of both levels, written by
  `make handoff-commit`.
- `runs/`: the table of runs and their records.

## Open items

- After the ECO the spare distance rule, counted without the used cells,
  fails near the parser: a register lies up to 91.3 um from a free NOR2,
  61.0 um from a free NAND3, 40.0 um from a free NAND2, 39.3 um from a free
  AOI22 and 33.7 um from a free `SDFHx1`. A set holds one cell of each type
  but the inverter and the sets stand about 30 um apart, so a register
  beside a used set is further than 25 um from the next cell of that type,
  and the patch took the NOR2 of four neighbouring sets. `make signoff`
  lists `eco-check-own` and `eco-check-floorplan` as failed for this alone.
- Sign-off's DRC has checked 674 of the 720 windows of eco-4's layout
  (`runs/drc_windows_eco.txt`), and of the ECO in the release builds of 1.3
  (eco-5) and 1.3.1 only the 144 of each one's default draw. Fourteen seed runs took about 125 CPU minutes
  each beside the release build, and the seven planned seeds left for the
  last 46 windows did not run in time.
- The top's repair stage does not always repeat itself. Two runs of it side
  by side on the same routed top give the same cells in the same places,
  but its hold and setup repairs take the wires off a different set of nets
  (12,923 or 12,925 nets keep theirs, the two nets at the input buffer
  `input1560`), and the final incremental global route then changes other
  routes (`runs/scan_enable.rst`). In the release build of 1.3 (top-15r)
  that moved 708 nets and the views missed by 0.51 ps, so `rebuilt` failed;
  in the rebuild of scan-1 the stage repeated top-15's counts and every
  view, and in the release build of 1.3.1 its routes differ from scan-1's
  but every committed view is equal and `rebuilt` passes. The repair commands' log gives no reason, and the cause
  inside them was not found.
- The top's `scan_en` branch to tile 0 is a string of 33 buffers, 4,263 ps
  from the pin at SS, because the flow cuts `scan_en`'s setup and repair
  built its nets for slew alone. It meets scan shift by 3.1 ns; a tree built
  for delay needs a new top layout.
- The final ECO stage stops on a patch path under 5 ps of hold at FF or a
  slew miss, but does not insert spare delay cells itself. None was needed
  (+15.3 ps on eco-5).
- The top's strip match still runs on the global route's estimate. On the
  repair stage's routed clock the strip groups read -8.6 to +22.1 ps short
  of their target at SS, and the flat skew is 44.9 ps at SS.
- The top's spares are 2.0% of its cells against about 1.5% planned, since
  the 25 um rule along its two strips of about 570 um needs 28 sets. The
  tile's floorplan check cannot fail on one moved set, whose neighbours lie
  within 16 um of its registers, so its bad input moves every set; the
  top's bad input moves one.
- The repair stage's retry after a pin without access point (DRT-1231) has
  not run on any layout.
- Sign-off on paths that start at a tile output (links, row feedthroughs,
  results) reads better than flat timing, since a Liberty view of a block
  holds a lumped-load arc where the tile's port buffer drives a long strip
  net, check arcs that sign-off does not derate, and, with one view a corner
  in the top's configuration, the tile's latest clock to output only (the
  early view is for an integrator's own timer). Flat timing is the check of
  these paths (`runs/top_views.rst` for top-12).
- The planted fault that drops TLAST in a skid entry is caught by eight
  testbench runs but not by the `config` run, whose traffic never holds a
  TLAST beat in the second skid entry. The fault that freezes the stall on
  the fifth edge is caught by the `s_axis_tready` timing rule at the port;
  its variant inside one tile (`one_tile_stall_register_late`) is caught on
  the data.
- The GDS holds filler, decap and tap cells but no metal fill: the ASAP7
  platform in this flow has no fill rules, and its deck has no density rule.
