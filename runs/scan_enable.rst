Scan enable timing in scan shift
================================

Until this change the shift constraints of both levels held ``scan_en`` at
1 by case analysis, as the functional constraints hold it at 0. No path from
``scan_en`` to a scan flop's SE pin or a clock gate's test enable was timed
in any sign-off mode, although the integration notes give ``scan_en`` a
budget of 2,000 ps in scan shift. The flow's own constraints leave
``scan_en`` free with its setup cut, so repair saw its nets for slew and hold
only.

Fix
---

Shift now holds ``test_mode`` alone. ``scan_en`` is an input with the
tester's budget of 2,000 ps at the top's pin, and 2,200 ps at the tile's pin
(the tester's and the top's 200 ps share for its test buffer), so setup and
hold from ``scan_en`` are timed to every SE pin and clock-gate test enable at
SS and FF, in the shift cycles and the capture cycles alike. The tile's
sign-off configuration gives ``scan_en`` its port entry for shift. No RTL,
flow setting or layout changed, so the databases are those of tile-8, top-15
and eco-4.

A new own check, ``flow/checks/scan_enable.tcl`` (``make
check-scan-enable``), lists every SE pin of a scan flop and clock gate whose
net is not a spare's tie, and at the top level every tile's ``scan_en`` pin,
and fails unless each of them has a setup and a hold slack from ``scan_en``
and none is negative. It runs in the tile alone, in the top level with the
tiles as their views (as the top's sign-off reads them) and in the flat
cluster. Its bad input, the tile's shift constraints with ``scan_en`` held
at 1 again, fails with ``1728 of 1728 enable pins are not timed``.

Run scan-1: the change on the rebuild of release 1.3
----------------------------------------------------

``make signoff-build`` from commit ``a3da7b0`` in an empty build folder
rebuilt the tile and the top: every committed view of tile-8 and top-15 came
out equal byte for byte, the two shift constraint files aside, whose
reference pin moved (below). The repair stage printed top-15's lines again::

   eco: 592 new or resized cells, 12423 nets rerouted, 500 clock nets kept

Enable pins timed from ``scan_en`` in shift, before (held at 1) and after:

==========================  ======  ======  ==============================
level                       before  after   endpoints timed by sign-off
==========================  ======  ======  ==============================
tile alone                  0       1,728   7,076 before, 8,804 after
top with tile views         0       2,547   15,339 before, 17,886 after
flat cluster                0       30,179  (own check only)
==========================  ======  ======  ==============================

On the ECO's top (eco-4 as rebuilt) the lock flop adds one pin: 2,548 of
2,548 at the top with the tile views and 30,180 of 30,180 flat, worst setup
+3,090.5 ps and +3,053.6 ps at SS and worst hold +12.8 ps and +19.2 ps at
FF, and sign-off's timed endpoints rose from 15,343 to 17,891.

The tile has 1,669 scan flops and 59 clock gates, and its 24 spare flops
keep SE on a tie cell. The top has 2,531 SE pins of its own and 16 tile
pins, and the flat cluster 16 x 1,728 + 2,531 = 30,179. The sign-off counts
rose by exactly the enable pins.

Worst slack on those pins (``make check-scan-enable``, ps):

==========================  ========  ========  =========  =========
level                       setup SS  setup FF  hold SS    hold FF
==========================  ========  ========  =========  =========
tile alone                  +7,121.9  +7,438.3  +25.1      +11.8
top with tile views         +3,096.5  +5,674.8  +55.9      +13.4
flat cluster                +3,063.4  +5,646.0  +55.6      +19.7
==========================  ========  ========  =========  =========

The tile's worst setup is a clock gate's SE, and its worst hold
``u_horizontal_filter.u_dot_product.low[100]_reg/SE``. The top's worst
setup is tile 0's ``scan_en`` pin, at the end of the top's longest enable
branch::

    2000.0 2445.2 ^ input external delay
      78.9 2525.9 ^ hold5462/Y (HB4xp67_ASAP7_75t_R)
      72.1 2598.0 ^ fanout477/Y (BUFx3_ASAP7_75t_R)
     120.6 2718.6 ^ place1339/Y (BUFx2_ASAP7_75t_R)
     ...
     151.4 6693.8 ^ place1251/Y (BUFx2_ASAP7_75t_R)
      14.3 6708.2 ^ gen_tile[0].u_tile/scan_en (stc_tile)
    -420.6 9804.7   library setup time
           3096.5   slack (MET)

That branch is a string of 33 buffers, 4,263 ps at SS from the pin to
tile 0, because repair built the ``scan_en`` net for slew alone while its
setup was cut in the flow. It meets the shift clock with 3.1 ns to spare.
A tree built for delay would need a new top layout, so it stays as it is.

The worst shift setup of each level is now a ``scan_en`` path, where it was
+7,165.6 ps at the top before. Functional timing is unchanged, and the
sign-off timing groups of both levels pass on the rebuilt databases
(``signoff run --only timing``): tile setup +8.8 ps and hold +5.5 ps, top
setup +22.5 ps and hold +12.1 ps, as in tile-8 and top-15.

With the clock gates no longer held open by ``scan_en``, OpenSTA passes the
clock through them in shift, so the mean clock arrival that the port budgets
count from includes the gated registers. The reference register of the
shift constraints moved, in the tile from
``u_coefficient_bank.write_data[8]_reg`` to ``taps[29]_reg`` and in the top
from ``u_parser.ring_data[0]_reg`` to
``u_ingress.gen_slice[0].own_lane[8]_reg``. The hand-off shift constraints
were written again by ``make handoff``.

The flat class check puts the ``scan_en`` paths in the scan ports' class:
in shift at FF it holds 30,251 paths, worst setup +5,646.0 ps and worst hold
+19.7 ps. The landing checks now judge unconstrained endpoints in shift as
well, which the held clock gates had ruled out.

Repair stage repeatability
--------------------------

The repair stage had not repeated top-15 in the release 1.3 build (run
top-15r). In run scan-1 it did. In the release build below (run scan-2),
built beside other work, its log reads two nets more::

   eco: 592 new or resized cells, 12425 nets rerouted, 500 clock nets kept

Every stage before it wrote the same database as in scan-1, but for the
global route, whose database differs while the detailed route's that
follows it is the same again, and so did the first part of the repair stage
(``6_3_eco_clock.odb``, and its parasitics but for the date). To find where the two part, the stage ran twice more
side by side on scan-1's routed top, as a copy of ``flow/top/eco.tcl`` that
writes a digest after each step: every instance with its master, place and
status, and the names of the nets that carry wires. The copies were not
committed. Their lines::

   probe A repair: 13980 insts D8F6AF7C4992, 14390 nets, 12923 wired 6698ED0053F4
   probe B repair: 13980 insts D8F6AF7C4992, 14390 nets, 12925 wired 55DDD93E37F1
   probe A before_final_route: 13984 insts 40FF028828CA, 14394 nets, 500 wired 616B42F16399
   probe B before_final_route: 13984 insts 40FF028828CA, 14394 nets, 500 wired 616B42F16399

The hold and setup repairs on the routed clock give the same cells in the
same places in both runs, but they take the wires off a different set of
nets: in run A ``net1560`` and ``net3791`` lose theirs, the two nets on
either side of the input buffer ``input1560`` between the hold buffers
``hold3796`` and ``hold3797``, and in run B they keep them. The stage then
removes every wire but those of 500 clock nets, so the database that the
final route starts from is the same again, but the incremental global route
still takes a different set of nets as changed (its M2 and M3 capacities
differ by 11 and 9), and the final routes differ. The repair commands give
no reason for the difference in their log, which is the same in both runs.
The seven committed top views came out equal all the same in scan-2.

Run scan-2: the release build
-----------------------------

A fresh clone of commit ``4fb0d99`` built from an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--release``. The tile, the top's views
and the ECO (37 nets, eco-4's figures) came out as in scan-1. The tile
failed ``record``, which compares the run's main figures with
``runs/signoff.csv``::

   fail exceptions: 3, recorded as 4 (within 0.02)
   fail timed_endpoints: 8804, recorded as 7076 (within 142)

Both are what the change meant to do, one case analysis fewer and the
enable pins timed, and both tops failed ``levels`` on the tile's verdict.
``signoff run --record`` with the timing group, and with size, routing and
power, wrote the build's figures into ``runs/signoff.csv`` (commit
``da4b289``). A fresh clone of that commit on a copy of the build folder,
in which no stage ran again, then gave under the same command
(``runs/release_1_3_1_signoff.txt``)::

   SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS cesme_stc_lock: 32 passed; not applicable: antenna, rebuilt
   signoff: failed: eco-check-floorplan eco-check-own

The two own steps that failed are the spare distance rule on the ECO's top,
open since release 1.3. The scan enable check passed in the same run with
the figures of scan-1, and its bad input failed as it must.

==========================  ===============  ===============
figure                      before           scan-2
==========================  ===============  ===============
tile setup / hold (ps)      +8.8 / +5.5      +8.8 / +5.5
top setup / hold (ps)       +22.5 / +12.1    +22.5 / +12.1
ECO top setup / hold (ps)   +21.5 / +11.9    +21.5 / +11.9
top shift setup at SS (ps)  +7,165.6         +3,096.5
power, top / ECO top (mW)   83.054 / 83.061  83.054 / 83.061
==========================  ===============  ===============

DRC ran on the default draw of each top's sign-off only.
