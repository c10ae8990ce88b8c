# Cesme-STC

Cesme-STC is the denoise stage's separable 5x5 stencil filter for a camera
ISP, built as an ASAP7 hard macro at 1.125 GHz. The image is split into
strips across 16 identical tiles, which exchange two columns of halo with
their image neighbours over a ring. Each cycle the line store sends one column
of five 12-bit pixels per strip over a 960-bit AXI4-Stream, and the cluster
returns 16 filtered pixels on a 192-bit AXI4-Stream. The tile (`stc_tile`) is
hardened once and placed 16 times under the top level (`cesme_stc`).

![Routed top level: 16 tiles in two rows, the north strip with the ingress and parser, the south strip with the output stage](runs/cesme_stc_route.png)

Both levels give **SIGNOFF PASS** from the installed `signoff` command: the
tile (run tile-4) and the top with the 16 tile views at full size (run
top-3), in both modes at SS, TT and FF. One target that `signoff` does not
measure is still missed: flat timing of the whole cluster reads -12.5 ps of
setup on one port path (see Open items). The RTL is frozen (see RTL freeze).

## Targets and results

Figures are from the runs named in the last column (records in `runs/`),
built from the RTL and flow of commit `8d9b13c`. Sign-off figures are from
`signoff run signoff/NAME.toml --record` on the final databases
(`runs/signoff.csv`); cluster figures are from `make own-checks` on the same
databases. Slack is at SS with 5% derates and 27 ps setup uncertainty; hold
at FF with 10 ps.

| target | limit | measured | run |
|---|---|---|---|
| setup, tile | slack >= 0 at 889 ps, SS | +13.8 ps | tile-4, sign-off |
| hold, tile | slack >= 0 at FF | +4.6 ps | tile-4, sign-off |
| setup, top | slack >= 0 in every mode and corner | +12.0 ps (func SS) | top-3, sign-off |
| hold, top | slack >= 0 in every mode and corner | +2.1 ps (FF), +19.0 ps (SS) | top-3, sign-off |
| flat timing of the cluster | slack >= 0, both modes, SS and FF | **setup -12.5 ps func SS (open)**; hold +2.2 ps FF, +19.0 ps SS | top-3 and tile-4, `make check-flat-timing` |
| clock insertion, clock pin to any flop | at most 595 ps | 468.0 ps at SS, 304.9 ps at FF, flat | top-3 and tile-4, `make check-clock-tree` |
| clock skew, flat cluster | at most 100 ps | 91.2 ps at SS, 66.9 ps at FF | same |
| adjacent tiles' clock-pin arrival | at most 15 ps | 13.3 ps at SS, 6.2 ps at FF | same |
| SLVT share | at most 25% of cells | 3.86% tile, 0.07% top, 3.63% flat | `make check-slvt` |
| port budgets, north and south | 355 / 355 ps, 400 / 445 ps | against the top's mean clock arrival; sign-off slack passes | top-3, sign-off |
| pin edges | stream, clock, reset, test north; results south | held by the floorplan check | top-3, `make own-floorplan` |
| outline | about 5:1 | 593.688 x 118.530 um, 5.01 | top-3 |
| tile starting utilization | 58% | 58.0% | tile-3 |
| plain channels | at most 10 um | 7.656 um between columns, 4.320 um between rows | top-3 |
| routing layers | M1-M6 tile, to M7 top, M8-M9 power | sign-off routing passes at both levels | tile-4, top-3 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile within 1% (sign-off); top 1.16% VSS, 1.11% VDD at the specification's feed points | tile-4, top-3, `signoff run --only power,ir` |
| power | none stated | 92.1 mW for the cluster, 5.07 mW a tile (workload, TT) | top-3, sign-off |
| neighbour links | in channel, at most 1.5 x channel width | 1,312 links in their channels, longest 1.30 x | top-3, `make check-links` |
| pin alignment | straight across every channel | 1,312 of 1,312, largest offset 0 um | top-3, `make check-pins` |
| scan chains | at most 1,000 flops | tile 835 and 834, top 447, 446, 786, 785; all 36 shift in simulation | tile-3, top-1 |
| throughput | at least 0.95 beats per cycle | 0.9956 | testbench workload |
| testbench, coverage | every run passes, 90% lines and branches | 11 of 11 runs, 100% lines, 99.4% branches | `signoff run --only bench,coverage` |
| mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | `signoff run --only mutants` |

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
  check (flat timing, clock insertion and skew, SLVT share, neighbour links,
  pin alignment, floorplan targets, scan shift, four-state reset), and lists
  every step that failed.
- `make check-floorplan` holds both placed levels to the floorplan and scan
  targets.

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

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/design_review.rst`: findings of the plan's review and their tests.
- `doc/pin_plan.rst`: the tile pin plan, generated by `flow/tile/pin_plan_doc.py`.
- `runs/`: the table of runs and their records.

## Open items

- Flat timing, func mode at SS: -12.5 ps of setup on one endpoint,
  `s_axis_tuser` into `u_ingress.gen_slice[4].pixel_valid_reg`, where
  sign-off reads +12.0 ps. Flat timing counts the port budget from the mean
  clock arrival over all flops, the tiles' included, which lies about 25 ps
  after the mean over the top's own registers. The strips' registers sit on
  average about 40 ps before the tiles' flops, where the specification's
  clocking puts them level (`runs/top_signoff.rst`).
- The flat skew (91.2 ps at SS) and the adjacent tiles' difference (13.3 ps)
  pass with little margin, for the same reason and because the repair stage
  routes the clock nets again after it has trimmed them.
- The top's DRC in sign-off ran on 144 of the die's 720 windows, as the
  command chooses; the rest were not checked.
