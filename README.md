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
top-6), in both modes at SS, TT and FF. One target that `signoff` does not
measure is still missed: flat timing of the whole cluster reads -7.8 ps of
setup on one port path (see Open items). The RTL is frozen (see RTL freeze).

## Targets and results

Figures are from the runs named in the last column (records in `runs/`),
built from the RTL and flow of commit `cb4036a`. Sign-off figures are from
`signoff run signoff/NAME.toml --record` on the final databases
(`runs/signoff.csv`); cluster figures are from `make own-checks` on the same
databases. Slack is at SS with 5% derates and 27 ps setup uncertainty; hold
at FF with 10 ps.

| target | limit | measured | run |
|---|---|---|---|
| setup, tile | slack >= 0 at 889 ps, SS | +13.8 ps | tile-4, sign-off |
| hold, tile | slack >= 0 at FF | +4.6 ps | tile-4, sign-off |
| setup, top | slack >= 0 in every mode and corner | +2.0 ps (func SS) | top-6, sign-off |
| hold, top | slack >= 0 in every mode and corner | +3.7 ps (FF), +27.1 ps (SS) | top-6, sign-off |
| flat timing of the cluster | slack >= 0, both modes, SS and FF | **setup -7.8 ps func SS (open)**; hold +4.6 ps FF, +20.2 ps SS | top-6 and tile-4, `make check-flat-timing` |
| clock insertion, clock pin to any flop | at most 595 ps | 466.7 ps at SS, 304.3 ps at FF, flat | top-6 and tile-4, `make check-clock-tree` |
| clock skew, flat cluster | at most 100 ps | 49.8 ps at SS, 45.4 ps at FF | same |
| adjacent tiles' clock-pin arrival | at most 15 ps | 12.2 ps at SS, 6.2 ps at FF | same |
| SLVT share | at most 25% of cells | 3.86% tile, 0.07% top, 3.61% flat | top-6 and tile-4, `make check-slvt` |
| port budgets, north and south | 355 / 355 ps, 400 / 445 ps | against the top's mean clock arrival; sign-off slack passes | top-6, sign-off |
| pin edges | stream, clock, reset, test north; results south | held by the floorplan check | top-6, `make own-floorplan` |
| outline | about 5:1 | 593.688 x 118.530 um, 5.01 | top-6 |
| tile starting utilization | 58% | 58.0% | tile-3 |
| plain channels | at most 10 um | 7.656 um between columns, 4.320 um between rows | top-6 |
| routing layers | M1-M6 tile, to M7 top, M8-M9 power | sign-off routing passes at both levels | tile-4, top-6 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile within 1%; top 1.16% VSS, 1.11% VDD at the specification's feed points | tile-4, top-6, sign-off |
| power | none stated | 92.5 mW for the cluster, 5.07 mW a tile (workload, TT) | top-6, sign-off |
| neighbour links | in channel, at most 1.5 x channel width | 1,312 links in their channels, longest 1.30 x | top-6, `make check-links` |
| pin alignment | straight across every channel | 1,312 of 1,312, largest offset 0 um | top-6, `make check-pins` |
| scan chains | at most 1,000 flops | tile 835 and 834, top 446, 445, 795 and 794; all 36 shift 64 bits in simulation of the routed netlists | tile-4, top-6, `make check-scan` |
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

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/design_review.rst`: findings of the plan's review and their tests.
- `doc/pin_plan.rst`: the tile pin plan, generated by `flow/tile/pin_plan_doc.py`.
- `runs/`: the table of runs and their records.

## Open items

- Flat timing, func mode at SS: -7.8 ps of setup on one endpoint,
  `m_axis_tready` into the enable of the output stage's clock gate copy
  `u_output_stage.u_output_gate.u_icg_copy1`, where sign-off reads +2.0 ps.
  Flat timing counts the port budget from the mean clock arrival over all
  flops, which lies 10 ps after the mean over the top's own registers: the
  strips' registers sit on average 11.5 ps before the tiles' flops
  (`runs/top_repair.rst`). Matching the strips 10 ps later and repairing
  setup after hold (run top-8) passed every cluster check, but the final
  route then left top-level hold at -2.1 ps at FF on `scan_in[33]`, and a
  swap of that path's cells to RVT reached only -0.4 ps.
- The repair stage routes every signal net again, and on some port paths
  its own timing and the extracted wires after it differ by 12 ps and more
  (top-6, top-8). Which part of the new route moves them is not found; it
  decides both misses above.
- The top's sign-off margins are thin: +2.0 ps of setup (func SS) and
  +3.7 ps of hold (FF), both on port paths.
- The top's DRC in sign-off ran on 144 of the die's 720 windows, as the
  command chooses; the rest were not checked.
