# Cesme-STC

Cesme-STC is the denoise stage's separable 5x5 stencil filter for a camera
ISP, built as an ASAP7 hard macro at 1.125 GHz. The image is split into
strips across 16 identical tiles, which exchange two columns of halo with
their image neighbours over a ring. Each cycle the line store sends one column
of five 12-bit pixels per strip over a 960-bit AXI4-Stream, and the cluster
returns 16 filtered pixels on a 192-bit AXI4-Stream. The tile (`stc_tile`) is
hardened once and placed 16 times under the top level (`cesme_stc`).

![Routed top level: 16 tiles in two rows, the north strip with the ingress and parser, the south strip with the output stage](runs/cesme_stc_route.png)

Release 1.0.1 (`doc/release_notes.rst`) is signed off: both levels give
**SIGNOFF PASS** under the release bars from the installed `signoff`
command, the tile (run tile-5) and the top with the 16 tile views at full
size (run top-12), in both modes at SS, TT and FF. The flat cluster, with
the tile netlist in all 16 tiles, meets every target that `signoff` does
not measure, on the same databases. What is still open is listed under
Open items.

## Targets and results

Figures are from runs tile-5 and top-12. Sign-off figures are from
`runs/signoff.csv`, written by `signoff run --record` on the build of
commit `65e245d` and committed in `5ef3a35`, and cluster figures from the
own checks on the same databases. The release build (a fresh clone of
commit `65e245d` built from an empty build folder with `make all`, then
`make signoff SIGNOFF_FLAGS=--release` at commit `5ef3a35`, which adds only
the record) gave the same layout (equal DEF and netlists), every figure
above, and the verdicts in `doc/release_notes.rst`. Slack is at SS with 5% derates and
27 ps setup uncertainty, hold at FF with 10 ps.

| target | limit | measured | run |
|---|---|---|---|
| setup, tile | slack >= 0 at 889 ps, SS | +13.8 ps | tile-5, sign-off |
| hold, tile | slack >= 0 at FF | +4.6 ps | tile-5, sign-off |
| setup, top | slack >= 0 in every mode and corner | +39.8 ps (func SS) | top-12, sign-off |
| hold, top | slack >= 0 in every mode and corner | +6.2 ps at FF in both modes (scan path into `tile_stall[1]_reg`), +13.7 ps TT, +24.1 ps SS | top-12, sign-off |
| flat timing of the cluster | slack >= 0, both modes, SS and FF | setup +30.0 ps func SS, +208.3 ps FF; hold +20.2 ps SS, +4.6 ps FF | top-12 and tile-5, `make check-flat-timing` |
| flat timing by path class | every class positive | 16 classes; worst setup +30.0 ps (multiplier stages), worst hold +4.6 ps at FF (scan chains) (`runs/flat_classes.rst`) | top-12 and tile-5, `make check-flat-classes` |
| clock insertion, clock pin to any flop | at most 595 ps | 459.4 ps at SS, 299.9 ps at FF, flat | top-12 and tile-5, `make check-clock-tree` |
| clock skew, flat cluster | at most 100 ps | 49.2 ps at SS, 40.7 ps at FF | same |
| adjacent tiles' clock-pin arrival | at most 15 ps | 13.3 ps at SS, 6.5 ps at FF | same |
| SLVT share | at most 25% of cells | 3.86% tile, 0.07% top, 3.61% flat | top-12 and tile-5, `make check-slvt` |
| port budgets, north and south | 355 / 355 ps, 400 / 445 ps | against the top's mean clock arrival, 407.9 ps at SS and 256.8 ps at FF after the clock pin; sign-off passes | top-12, sign-off |
| pin edges | stream, clock, reset, test north; results south | held by the floorplan check | top-12, `make own-floorplan` |
| outline | 70,370.0 um2 at most, about 5:1 | 593.688 x 118.530 um, 70,369.8 um2, 5.01 | top-12 |
| tile outline | 3,085.0 um2 at most | 64.920 x 47.520 um, 3,085.0 um2 | tile-5 |
| tile starting utilization | 58% | 58.0% | tile-3 |
| placed cells | about 360,000 planned | 226,933 without fill (16 x 13,269 in the tiles, 14,629 in the top, taps included), 485,425 with filler and decap cells | tile-5, top-12 |
| plain channels | at most 10 um | 7.656 um between columns, 4.320 um between rows | top-12 |
| routing layers | M1-M6 tile, to M7 top, M8-M9 power | sign-off routing passes at both levels | tile-5, top-12 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile within 1%; top 1.11% VDD, 1.16% VSS at the specification's feed points | tile-5, top-12, sign-off |
| power | none stated | 92.5 mW for the cluster, 5.07 mW a tile (workload, TT) | top-12, sign-off |
| neighbour links | in channel, at most 1.5 x channel width | 1,312 links in their channels, longest 1.30 x | top-12, `make check-links` |
| pin alignment | straight across every channel | 1,312 of 1,312, largest offset 0 um | top-12, `make check-pins` |
| scan chains | at most 1,000 flops | tile 835 and 834, top 587, 588, 652 and 653; all 36 shift 64 bits in simulation of the routed netlists | tile-5, top-12, `make check-scan` |
| throughput | at least 0.95 beats per cycle | 0.9956 | testbench workload |
| testbench, coverage | every run passes, 90% lines and branches | every run passes; top 100% lines, 99.4% branches; tile 100% and 100% | sign-off |
| mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | sign-off |
| planted faults | each caught | 6 of 6 at the top, 3 of 3 in the tile, all by the testbench | sign-off |
| hand-off views | equal to a fresh build | 5 of 5 top views, 7 of 7 tile views | sign-off, `rebuilt` |
| Liberty views against each level's own timing | within 5 ps (top), 2.5 ps (tile) | every arc within 0.001 ps at SS and FF, both levels | top-12, tile-5, `make check-handoff-liberty` |
| DRC windows of the top | every window checked once | every one of the 720 windows checked by 21 runs (the default draw and 20 further seeds), no marker outside the stock classes | top-12, sign-off DRC with further seeds (`runs/drc_windows.txt`) |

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
- `make signoff` rebuilds every level, runs `signoff` on each and every own
  check (flat timing and timing by path class, clock insertion and skew,
  SLVT share, neighbour links, pin alignment, floorplan targets, scan shift,
  four-state reset, Liberty views against each level's own timing), and
  lists every step that failed.
  `SIGNOFF_FLAGS="--release"` applies the release bars.
- `make handoff` writes the hand-off views of both levels into
  `build/handoff` with a manifest of sizes and SHA-256 (`doc/integration.rst`
  lists them), and `make handoff-commit` copies the reviewable ones into
  `views/`, which sign-off holds to a fresh build.
- `make drc-seeds` plans `--seed` values whose draws of sign-off's DRC
  windows together cover the top's die, and `make drc-windows
  DRC_SEEDS="..."` runs sign-off's DRC with each and tables the windows that
  the runs checked (`runs/drc_windows.txt`).
- `make check-floorplan` holds both placed levels to the floorplan and scan
  targets.
- `make tile-image top-image` draws the routed tile and the placed and
  routed top, as in `runs/`.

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
- `doc/release_notes.rst`: what release 1.0.1 holds and what it leaves open.
- `doc/design_review.rst`: findings of the plan's review and their tests.
- `doc/pin_plan.rst` and `doc/pin_plan.csv`: the tile pin plan, generated by
  `flow/tile/pin_plan_doc.py` and `flow/handoff/pin_plan_table.py`.
- `views/`: LEF, Liberty and SDC of both levels, written by
  `make handoff-commit`.
- `runs/`: the table of runs and their records.

## Open items

- Sign-off on paths that start at a tile output (links, row feedthroughs,
  results) reads 6 to 18 ps (median) better than flat timing in top-12, at
  SS for setup and at FF for hold. The tile views no longer carry the tile's
  own port load, which moved the gap by about 5 ps at FF and 10 ps at SS,
  and what is left comes from what a Liberty view of a block can hold: a
  lumped-load arc where the tile's port buffer drives a long strip net,
  check arcs that sign-off does not derate, and one clock-to-output table an
  arc, filled with the latest value (the tile's earliest is up to 10.6 ps
  earlier at FF). Flat timing is the check of these paths, and their least
  margin there is +25.4 ps of hold and +451.3 ps of setup
  (`runs/top_views.rst`).
- The Liberty views of both levels hold the latest clock to output only.
  `make check-handoff-liberty` lists the gap to the earliest and does not
  judge it: up to 22.0 ps (tile) and 41.4 ps (top) at SS, 10.6 ps and
  27.7 ps at FF, on the hand-off files of tile-5 and top-12
  (`doc/integration.rst`, Open items). Hold read from the views at those
  outputs is optimistic by that much. Views for the early analysis alone
  were not written.
- The repair stage routes every signal net again, and from its last timing
  to the final wires hold moves by -6.9 to +9.1 ps in top-12. A selective
  route that kept 14,452 of 16,121 nets and 441 of 497 clock nets as they
  were, tried on top-11's databases, moved hold just as much (-8.0 to
  +6.1 ps), since the movement comes from the clock nets that the stage
  changes and their coupling to the spine (`runs/top_views.rst`). It was
  not taken into the flow. The last stage times the final wires, and it and
  sign-off agree within 1 ps.
- The planted fault that drops TLAST in a skid entry is caught by eight
  testbench runs but not by the `config` run, whose traffic never holds a
  TLAST beat in the second skid entry. The fault that freezes the stall on
  the fifth edge is caught by the `s_axis_tready` timing rule at the port;
  its variant inside one tile (`one_tile_stall_register_late`) is caught on
  the data.
- The GDS holds filler, decap and tap cells but no metal fill: the ASAP7
  platform in this flow has no fill rules, and its deck has no density rule.
