Top closure on the flat cluster
===============================

Run top-10 closes the flat cluster's last miss, the -7.8 ps of setup at SS
on ``m_axis_tready`` into the enable of
``u_output_stage.u_output_gate.u_icg_copy1`` in run top-6
(:doc:`top_repair`), and makes the repair stage's timing agree with the
final route closely enough that the top's margins hold. It reran the top
from placement on the tile of run tile-4.

Where the repair stage and the final route part
-----------------------------------------------

The repair stage now writes the slack of every endpoint below 150 ps of
setup at SS and 40 ps of hold at FF just before its route
(``flow/top/endpoint_slack.tcl``), and the final stage writes the same on
the extracted wires. ``flow/top/endpoint_compare.py`` joins them with
sign-off's own endpoint slack and splits each change into launch (the
clock at the start of the path, or a port's input delay), data and capture.
On top-6's databases, with the repair stage of that run (its hold list
holds only the 1,000 worst endpoints, so ``scan_in[33]`` is missing from
it; the ten worst of each class are in ``runs/top6_endpoint_slack.txt``)::

   check  class            endpoint                                          repair  final  signoff  launch   data capture
   setup  south ports      u_output_stage.u_output_gate.u_icg_copy1/ENA        16.8    2.4      2.0    +8.0   +1.3    -5.2
   setup  south ports      u_output_stage.u_output_gate.u_icg/ENA               36.7   28.4     28.0    +8.0   +0.3    -0.0
   setup  south ports      output_last_reg/D                                    60.6   52.6     52.2    +8.0   +0.1    +0.1
   setup  north ports      u_ingress.gen_slice[4].pixel_valid_reg/D             17.5   53.3     52.9    +8.0  -47.3    -3.6
   setup  north ports      ready_register_reg/D                                115.7   72.0     71.6    +8.0  +32.4    -3.3
   hold   strip registers  u_ingress.gen_slice[1].skew_data[59]_reg/D           13.4    8.8      8.8    -4.3   -0.1    +0.2
   hold   strip scan       u_ingress.gen_slice[7].own_lane[29]_reg/SI           10.0   10.0     10.0    -4.0   -0.0    -3.9
   hold   scan ports       u_output_stage.gen_entry[0].value[154]_reg/SI           -    4.0      3.7       -      -       -

   repair to final, setup: 31 endpoints, change from -43.7 to +36.2 ps, median -8.3 ps
   final to signoff, setup: 41 endpoints, change from -0.4 to +0.4 ps, median -0.4 ps
   final to signoff, hold: 1000 endpoints, change from -0.4 to +0.0 ps, median +0.0 ps

Three causes show:

- Every port path's launch moved by 8.0 ps. The port budgets count from the
  register whose clock lies nearest the mean when the constraints are read
  (the specification's port budgets, and sign-off's ``at_mean_arrival``).
  The stage read them before its strip delay buffers moved the strips'
  registers later, so it timed every port against a reference 8 ps too
  early. This alone is the 8 ps between +2.4 ps and the stage's +16.8 ps on
  the clock gate enable.
- The data of some port paths moved by 30 to 47 ps. Those are the paths
  with the stage's new hold buffers, which legalization then moved by up to
  100 um from where the repair had put and timed them.
- The capture clocks moved by up to 5 ps, after the route took every clock
  net again.

The flow's final stage and sign-off agree within 0.4 ps, as before, so the
part to fix was the stage's own view, not the extraction or the SPEF that
each corner reads.

Changes in run top-10
---------------------

- The repair stage reads the constraints again after its strip clock match
  (``eco: port reference`` in its log), so its repairs count the port
  budgets from the reference that the final route will have.
- After legalization the stage takes every net's placement estimate again,
  then the extracted parasitics of the untouched nets, and runs hold and
  setup repair a second time on the legal places.
- The strips are matched 10 ps later (``TOP_ECO_TILE_OFFSET_PS``), so the
  top's own reference and the flat cluster's agree, and setup is repaired
  after hold at a 15 ps margin without removing the hold buffers
  (``TOP_ECO_SETUP_MARGIN_PS``).
- The top's scan chains (``flow/top/scan_stitch.tcl``) start in the north
  strip beside their ports, two on each side of them, and cross to the south
  strip at the die's side as one register-to-register hop. In top-6 and
  top-8 the south chains took ``scan_in[33]`` across the die into the
  output stage, the last hold miss of two runs.
- The last stage (``flow/top/hold_eco.tcl``) swaps cells to a faster
  threshold voltage on setup paths below 5 ps and to a slower one on hold
  paths below 3 ps, on the extracted wires, with no cell moved and no wire
  changed. Its timing is therefore the final one. The stage's pin slack
  had been read in ps and scaled by 10^12 again, so in top-6 to top-9 its
  setup margin of 15 ps only kept the sign. Tried on top-6's databases,
  the mended stage swapped the clock gate copy itself to LVT and took the
  top's setup from +2.4 to +22.4 ps.

The stage's lines::

   eco: 58 strip delay buffers, groups from -18.1 to 4.8 ps short of 411.1 ps at SS
   eco: port reference {clk,m_axis_tdata[106]_reg/CLK} {clk,tile_stall[11]_reg/CLK}
   [INFO RSZ-0046] Found 691 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 792 hold buffers.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 183 hold buffers.
   eco: 1238 new or resized cells, 16121 nets rerouted
   drc_violations 0
   hold eco: before, setup 21.9 ps at SS, hold 27.5 ps at SS and 9.3 ps at FF
   hold eco: in shift, before, hold 28.4 ps at SS and 4.3 ps at FF
   hold eco: 0 cells swapped, 0 of them now SLVT:

The second round found 200 endpoints that legalization had pushed below the
hold margin. The scan stitch gave chains of 654, 653, 587 and 586 flops.
The last stage found nothing below its margins.

The stage against the final route
---------------------------------

The same comparison on the databases of top-11 (top-10 with the last
stage's one swap, below): the stage's first repair, its second round on the
legal places, the final extracted wires, sign-off, and the flat cluster
(``make flat-endpoints``, in the flow's constraints, with the tile netlist
in every tile). The ten worst endpoints of each class and check are written by the
stages to ``build/cesme_stc/reports/6_3_endpoints_*.txt`` and
``6_final_endpoints.txt``, and ``flow/top/endpoint_compare.py`` joins them
(``runs/top11_endpoint_slack.txt``); a selection::

   check  class            endpoint                                        repair  legal  final  signoff   flat  launch   data capture
   setup  south ports      u_output_stage.u_output_gate.u_icg_copy1/ENA      39.6   18.7   21.9     23.0   24.9    -5.5  +18.7    -4.5
   setup  south ports      output_last_reg/D                                 73.2   64.6   61.5     62.5   64.4    -5.5  +20.0    +2.7
   setup  north ports      u_ingress.gen_slice[4].pixel_valid_reg/D          37.7   25.1   26.4     27.4   29.4    -5.5   +7.0    -9.8
   setup  strip registers  u_ingress.gen_slice[7].row_start_reg/D            95.0  116.6  101.2    101.2  101.2   -15.1   +9.5    +0.7
   hold   south ports      u_output_stage.gen_entry[0].value[123]_reg/SI     10.8   10.5    9.3      9.3    9.3    -1.2   -0.0    +0.3
   hold   scan ports       gen_tile[3].u_tile/scan_in[0]                     13.8   10.8    9.4      9.6      -    -2.5   -0.2    +1.7
   hold   strip scan       u_ingress.gen_slice[2].own_lane[6]_reg/SI         10.3   10.2    9.4      9.4    9.4    -0.9   +0.1    +0.2
   hold   strip registers  u_ingress.gen_slice[5].skew_data[0]_reg/D         11.1   10.8   10.2     10.2   10.2    -3.1   -0.1    -2.3
   hold   north ports      u_ingress.gen_slice[2].partner_lane[28]_reg/D     16.8   10.1   14.0     14.2   19.6    -2.5   -0.1    +0.2

   repair to legal, setup: 34 endpoints, change from -21.0 to +21.6 ps, median +7.7 ps
   repair to legal, hold: 2583 endpoints, change from -7.1 to +11.1 ps, median +0.0 ps
   legal to final, setup: 36 endpoints, change from -25.6 to +4.2 ps, median -2.1 ps
   legal to final, hold: 2590 endpoints, change from -8.1 to +6.6 ps, median +0.0 ps
   final to signoff, setup: 41 endpoints, change from -0.0 to +28.0 ps, median +1.0 ps
   final to signoff, hold: 2984 endpoints, change from -0.0 to +0.2 ps, median +0.0 ps
   signoff to flat, setup: 41 endpoints, change from -28.0 to +1.9 ps, median +1.9 ps
   signoff to flat, hold: 4488 endpoints, change from -11.5 to +5.4 ps, median +0.0 ps

The launch column now moves the other way, by 5.5 ps: the reference that
the stage chose after its strip match lies 5.5 ps later than sign-off's on
the final wires, which errs on the safe side for setup. From the second
round to the final wires, hold moved by 8.1 ps at most, and the endpoints
that moved most did so in their capture clock (``gen_tile[4].u_tile/scan_in[1]``:
capture +8.5 ps, data 0.0 ps; ``u_ingress.gen_slice[6].partner_lane[31]_reg/SI``:
capture +14.6 ps), since the route takes the clock nets again. Setup moved
by up to 25.6 ps on the ``s_axis_tuser`` paths through the new hold
buffers, all of which keep 60 ps or more. The 28 ps between final and
sign-off on one setup endpoint (``tile_reset[8]_reg/D``) is a path that the
flow's constraints time and the functional ones do not (``scan_en`` free).

Flat timing agrees with sign-off within 2 ps on the strips' own paths and
reads the port paths 1.9 ps better, since its reference, the mean over every
flop, now lies that much after the top's. Hold from a tile output into the
output stage reads 11.5 ps worse flat than at sign-off
(``gen_tile[12].u_tile/result[11]_reg`` into
``u_output_stage.gen_skew[4].value[11]_reg``, +30.7 ps flat, +42.2 ps at
sign-off): the tile's timing view counts the tile's own 4 fF port load in
its clock-to-output arcs, on top of the load that the top adds (an open
item, see the README).

The last stage times the final wires, and it and sign-off agree within
1.0 ps on setup and 0.2 ps on hold, so the top's margins stand above the
error between the stage that judges them and sign-off. The one exception is
a port path at FF: sign-off, one corner a session, takes another register
as the port reference than the flow, which has SS and FF loaded, and on
``rst_n`` into ``reset_reg`` in shift the two read 4.3 and 2.3 ps (run
top-11 below).

Not tried: keeping the wires of the clock nets that the stage does not
change through its route, which is where the remaining hold movement comes
from.

Result
------

``signoff run signoff/cesme_stc.toml -j 10 --record`` on top-10's final
database, after the tile's own run::

   PASS  slack        30 of 30 items passed, 34 s
   PASS  drc          3 of 3 items passed, 867 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  faults       6 of 6 items passed, 56 s
   figures: ... cell_area_um2=1855.9 wire_length_um=1.0283e+05 power_mw=92.482 period_ns=0.889 setup_slack_ns=0.022963 hold_slack_ns=0.002346 ...
   SIGNOFF PASS cesme_stc: 31 passed; not applicable: frozen, antenna, record

An earlier run of the top, started while the tile's own run was emptying
its folder, failed ``levels`` and read 11.4 mW without the tiles' power. It
is not counted.

Sign-off's worst slack by mode and corner (ps):

=====  =====  ======  ======  ======
mode   check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +23.0   +135.2  +202.6
func   hold   +28.4   +17.3   +9.3
shift  setup  +7318   +7393   +7436
shift  hold   +28.4   +14.7   +2.3
=====  =====  ======  ======  ======

The worst hold is ``rst_n`` into ``reset_reg`` in shift at FF, through the
test-mode bypass, where the flow's last stage read 4.3 ps.

The cluster checks on the same databases::

   flat timing func SS: PASS (setup WNS 24.9 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 196.5 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   flat timing shift SS: PASS (setup WNS 7317.5 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing shift FF: PASS (setup WNS 7435.6 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   clock tree SS: PASS (insertion 466.4 ps, skew 47.6 ps, adjacent tiles 12.2 ps, to tile pins 307.6 ps, in tiles 160.8 ps)
   clock tree FF: PASS (insertion 304.0 ps, skew 40.8 ps, adjacent tiles 6.2 ps, to tile pins 202.5 ps, in tiles 102.7 ps)
   slvt share: PASS (tile 3.86%, top 0.08%, flat 3.62%)
   neighbour links: PASS (1312 links, longest 1.30 times its channel, 0 other nets joining tiles, 0 misses)
   pin alignment: PASS (1312 of 1312 links straight across, largest offset 0.000 um, 0 misses)
   floorplan targets tile: PASS (0 problems)
   floorplan targets top: PASS (0 problems)

The flat worst hold at FF, +4.6 ps, is a tile's own scan path, as in
top-6; flat slack by path class is in :doc:`flat_classes`.

=================================  ================  ================
figure                             top-6             top-10
=================================  ================  ================
top setup, sign-off (func SS)      +2.0 ps           +23.0 ps
top hold, sign-off (FF)            +3.7 ps           +2.3 ps (shift)
flat setup, func SS                -7.8 ps           +24.9 ps
flat hold, FF                      +4.6 ps           +4.6 ps
clock skew, flat, SS               49.8 ps           47.6 ps
top chains (flops)                 446, 445,         654, 653,
                                   795, 794          587, 586
cells, flow report                 14,626            14,571
=================================  ================  ================

Run top-11
----------

Run top-11 is top-10 with the last stage aiming for 5 ps of hold instead
of 3 ps, to cover the 2 ps between its port reference and sign-off's. On
top-10's repaired database it swapped one cell::

   hold eco: in shift, before, hold 28.4 ps at SS and 4.3 ps at FF
   hold eco: in shift, after hold swaps, hold 30.3 ps at SS and 7.8 ps at FF
   hold eco: 1 cells swapped, 0 of them now SLVT: reset_reg

``reset_reg`` went from SLVT to LVT. Top-11 is the release build, made
from a fresh clone and an empty build folder.

``signoff run signoff/cesme_stc.toml -j 6 --record`` on top-11's final
database (``runs/signoff.csv``)::

   PASS  rebuilt      7 of 7 items passed
   PASS  faults       6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2016 s
   figures: ... cell_area_um2=1855.9 wire_length_um=1.0283e+05 power_mw=92.482 period_ns=0.889 setup_slack_ns=0.022963 hold_slack_ns=0.005875 ...
   SIGNOFF PASS cesme_stc: 31 passed; not applicable: frozen, antenna, record

Sign-off's worst slack by mode and corner (ps):

=====  =====  ======  ======  ======
mode   check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +23.0   +135.2  +202.6
func   hold   +28.4   +17.3   +9.3
shift  setup  +7318   +7393   +7436
shift  hold   +28.4   +17.3   +5.9
=====  =====  ======  ======  ======

IR drop at the specification's feed points: VDD 1.11% (7.76 mV), VSS 1.16%
(8.11 mV).

Release build
-------------

A fresh clone of commit ``9306043``, with an empty build folder, gave the
same netlists and DEF files as above (``cmp``), and the same stage lines
(``make all``, 35 minutes on 8 threads). ``make signoff`` then passed every
own step, with the same figures as top-10's cluster checks above::

   flat timing func SS: PASS (setup WNS 24.9 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 196.5 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   flat timing shift SS: PASS (setup WNS 7317.6 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing shift FF: PASS (setup WNS 7435.6 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   flat classes func SS: PASS (16 classes, setup 24.9 ps in south ports, hold 20.2 ps in scan chains)
   flat classes func FF: PASS (16 classes, setup 196.5 ps in south ports, hold 4.6 ps in scan chains)
   clock tree SS: PASS (insertion 466.4 ps, skew 47.6 ps, adjacent tiles 12.2 ps, to tile pins 307.6 ps, in tiles 160.8 ps)
   clock tree FF: PASS (insertion 304.0 ps, skew 40.8 ps, adjacent tiles 6.2 ps, to tile pins 202.5 ps, in tiles 102.7 ps)
   slvt share: PASS (tile 3.86%, top 0.08%, flat 3.62%)
   neighbour links: PASS (1312 links, longest 1.30 times its channel, 0 other nets joining tiles, 0 misses)
   pin alignment: PASS (1312 of 1312 links straight across, largest offset 0.000 um, 0 misses)
   PASS: scan shift build/cesme_stc/6_final.v: 36 chains, 29184 scan flops, 586 to 835 flops a chain, 64 bits through each, tile netlist in every tile over 4 runs, 163 s
   PASS: reset x: 10 runs on rtl, top netlist with tile RTL, top and tile netlists, no unknown control output after reset, 59 s

Its two sign-off steps stopped at once, since they had been given
``--release --record`` and sign-off writes the record only in a run of its
own (``SIGNOFF ERROR: CI and releases compare figures with the record``).
After the record above was committed, both levels ran again with
``--release`` on the release build::

   signoff run signoff/stc_tile.toml -j 12 --release
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 30 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   signoff run signoff/cesme_stc.toml -j 12 --release
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  faults       6 of 6 items passed, 43 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1855.9 wire_length_um=1.0283e+05 power_mw=92.482 period_ns=0.889 setup_slack_ns=0.022963 hold_slack_ns=0.005875 ...
   SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna

The release build's figures equal the record of top-11 in every digit
shown, and the tile's those of tile-4.

The DRC ran with two more draws of windows, ``--seed 2`` and ``--seed 3``,
on the same GDS. With the default draw, the three checked about 261 of the
die's 720 windows (``runs/drc_windows.txt``, by ``flow/checks/drc_windows.py``,
which locates each window by its clip to 1 um), and found no violation
outside the 18 rules that stock blocks break too. The other windows, about
459, were not checked.

.. figure:: cesme_stc_route.png

   The routed top of the run of record, top-15 since release 1.2 (``make
   top-image``; earlier records showed top-11 and top-14 here): tiles in blue, the
   strips' cells in orange and red, signal and clock wires from M2 to M7.
   The supply wires are left out.
