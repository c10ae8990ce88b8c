Strip clock matching and repair on the routed top
=================================================

These runs rework the repair stage (``flow/top/eco.tcl``) on the routed
database of run top-2, to close the flat setup miss of run top-3
(:doc:`top_signoff`). Each starts from the same routed and extracted
database; only the repair stage and the stages after it ran again. Runs
top-6 to top-9 ran on a rebuild of that database from an empty build
folder, which read as the first build did at global route (setup +11.9 ps,
hold +4.1 ps at FF) and, with top-3's repair stage, after it (setup
+12.1 ps, hold +2.2 ps at FF); the tile's rebuild gave the same sign-off
figures as tile-4.

The cause
---------

A flat session on the databases of top-3 read the mean clock arrival,
midway between early and late, at SS::

   MEAN tile0 n 1669 mean 408.3
   MEAN tile4 n 1669 mean 419.4
   MEAN tile11 n 1669 mean 420.6
   MEAN strips n 2483 mean 386.4
   PIN tile0 gen_tile[0].u_tile/clock_root1930/A 278.4

The tiles' flops averaged about 412 ps and the strips' registers 386 ps,
where the specification's clocking puts them level. The repair stage had
chosen weaker column buffers to bring image neighbours together, which
moved the tile pins later, and the strips had been matched to the tile pins
before that, on the global route's estimate. Inside the cluster the tile's
own tree is about 5 ps slower than in its view (129.9 ps from the first
buffer to the flops' mean against 125.3 ps alone), from the 28 to 36 ps
slew that the leaf buffers give at the tile pins.

Two runs on top-3 that changed nothing
--------------------------------------

- Hold repair with ``-setup_margin 30``: the stage's log was the same line
  for line (86 endpoints, 96 hold buffers, then 1 and 2), so the option
  does not keep hold buffers off paths with little setup slack. The run was
  stopped and the change taken back.
- A step after hold repair that delays the clock of any register capturing
  an input port with less than 30 ps of setup slack: it found none, since
  in the stage's own timing the path had more than 30 ps. The run was
  stopped and the change taken back.

Runs
----

top-4: after the column trim, the strip taps and then the gates and
stand-ins below them take delay buffers until each group's mean arrival is
within half a step of the tile pins' mean plus the middle of the tile view's
insertion::

   clock match: tile pins at 276.1 ps at SS, tile insertion 103.9 to 146.6 ps
   eco: 80 strip delay buffers, groups from -13.4 to 4.8 ps short of 401.4 ps at SS
   eco: 571 new or resized cells, 16206 nets rerouted
   drc_violations 0

The cluster checks on its final databases::

   flat timing func SS: PASS (setup WNS 6.2 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps)
   flat timing func FF: FAIL (setup WNS 182.4 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -2.3 ps)
   clock tree SS: PASS (insertion 466.8 ps, skew 43.8 ps, adjacent tiles 12.2 ps, to tile pins 308.0 ps, in tiles 160.6 ps)
   clock tree FF: PASS (insertion 304.3 ps, skew 33.5 ps, adjacent tiles 6.2 ps, to tile pins 202.7 ps, in tiles 102.7 ps)

Flat setup now equals the top's own (+6.2 ps against +6.0 ps in the flow
report), and the flat skew fell from 91.2 to 43.8 ps. One hold endpoint
missed by 2.3 ps at FF, between two output stage registers, after the
final route moved hold by up to 7 ps from the repair's 5 ps margin.

top-5: the repair stage's hold margin rose to 10 ps (its own setting,
``TOP_ECO_HOLD_MARGIN_PS``). Hold passed (+3.2 ps at FF, +17.7 ps at SS),
but setup fell to -19.6 ps on ``s_axis_tuser`` into
``u_ingress.gen_slice[4].pixel_valid_reg``, through three hold buffers at the
port (``hold10033``, ``hold10022``, ``hold10023``, 146 ps with their wires
at SS). Every hold path from ``s_axis_tuser`` then had 57.8 ps or more at FF:
the buffers overshot. The stage repairs with the extracted parasitics
loaded, and the nets that a repair creates have none, so each new hold
buffer looked as if it drove no wire.

top-6: before the repairs, every net takes the placement estimate and then
its extracted parasitics again, so the nets that the repairs create or
change keep an estimate that the repairs update. The stage's lines::

   clock match: tile pins at 276.1 ps at SS, tile insertion 103.9 to 146.6 ps
   eco: 55 strip delay buffers, groups from -17.4 to 4.7 ps short of 401.4 ps at SS
   [INFO RSZ-0046] Found 915 endpoints with hold violations.
   eco: 1212 new or resized cells, 16206 nets rerouted
   drc_violations 0

The endpoints that the repair's log lists are the ingress slices' lane
registers (``partner_lane``, ``skew_data``) and scan inputs of the output
stage, whose clocks the strip delay buffers made later. The final report
read setup +2.4 ps and hold +4.0 ps at FF. ``signoff run signoff/cesme_stc.toml -j 10 --record`` on its final
database::

   PASS  slack        30 of 30 items passed, 46 s
   figures: ... power_mw=92.477 period_ns=0.889 setup_slack_ns=0.002013 hold_slack_ns=0.003664 ...
   SIGNOFF PASS cesme_stc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The cluster checks::

   flat timing func SS: FAIL (setup WNS -7.8 ps TNS -7.8 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 173.7 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   clock tree SS: PASS (insertion 466.7 ps, skew 49.8 ps, adjacent tiles 12.2 ps, to tile pins 307.8 ps, in tiles 160.6 ps)
   clock tree FF: PASS (insertion 304.3 ps, skew 45.4 ps, adjacent tiles 6.2 ps, to tile pins 202.7 ps, in tiles 102.7 ps)

The flat miss moved to ``m_axis_tready`` into the enable of the output
stage's clock gate copy ``u_output_stage.u_output_gate.u_icg_copy1``: a hold
buffer at the port (``hold10403``, 25.6 ps) and a 59.8 ps edge at the gate's
enable, whose setup time is then 72.1 ps. The data path is the same in the
stage's report, which reads +2.4 ps; the port's reference is 431.2 ps there
and 441.4 ps flat. A flat session on the same databases read, midway
between early and late at SS::

   MEAN tiles n 26704 mean 411.9
   MEAN strips n 2483 mean 400.4
   TILE  0 mean 408.2 pin 278.3 in 129.9
   TILE 11 mean 419.4 pin 289.3 in 130.0

The strips now sit 11.5 ps before the tiles' flops, where they sat about
26 ps before in top-3. The stage's target, 401.4 ps, is the tile pins' mean
as the top sees it (276.1 ps at the view's pin) plus the middle of the
view's insertion (125.3 ps). Flat, the same flops arrive 10.5 ps later than
that: the tiles' clock inputs, read at the first buffer inside each tile,
average 281.3 ps, 5.2 ps later than the stage read the pins before its
final route, and from there the tiles' flops average 129.8 to 131.8 ps, not
125.3 ps.

top-7: the strip target takes a tile offset of 10 ps
(``TOP_ECO_TILE_OFFSET_PS``), from the 10.5 ps that top-6 read flat::

   eco: 57 strip delay buffers, groups from -16.1 to 5.0 ps short of 411.4 ps at SS
   [INFO RSZ-0046] Found 760 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco: 1082 new or resized cells, 16206 nets rerouted

The final report read setup +6.6 ps, hold +16.9 ps at SS and -1.6 ps at FF,
on ``scan_in[33]`` into ``u_output_stage.gen_entry[0].value[154]_reg/SI``.
The run went no further.

top-8: as top-7, with a setup repair after hold repair at a margin of
15 ps (``TOP_ECO_SETUP_MARGIN_PS``), to cover the 10 ps between the two
references and the final route. In the stage's own timing the setup repair
found one endpoint, the clock gate enable of top-6, and took it from
+14.4 to +20.6 ps with one resized cell::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 1083 new or resized cells, 16206 nets rerouted

The final report read setup +13.0 ps and hold -2.1 ps at FF, on the same
scan-in path as top-7 (its path report at FF, with the capture clock's
three lines merged into one)::

   0.0  241.4 v input external delay
  12.0  253.9 v hold9781/Y (BUFx2_ASAP7_75t_R)
  11.4  265.3 v hold5764/Y (BUFx2_ASAP7_75t_R)
  13.9  279.2 v hold9782/Y (BUFx2_ASAP7_75t_R)
  10.9  290.1 v input2359/Y (BUFx12f_ASAP7_75t_L)
  13.1  303.2 v u_output_stage.gen_entry[0].value[154]_reg/SI (SDFHx1_ASAP7_75t_L)
 289.2  299.2 clock network delay (propagated), with 10.0 ps uncertainty
   6.1  305.3 library hold time
        -2.1   slack (VIOLATED)

Every cluster check passed on it::

   flat timing func SS: PASS (setup WNS 15.8 ps TNS 0.0 ps, hold WNS 15.9 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 188.9 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps)
   flat timing shift SS: PASS (setup WNS 7310.3 ps TNS 0.0 ps, hold WNS 15.9 ps TNS 0.0 ps)
   flat timing shift FF: PASS (setup WNS 7429.5 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps)
   clock tree SS: PASS (insertion 466.6 ps, skew 44.7 ps, adjacent tiles 12.2 ps, to tile pins 307.8 ps, in tiles 160.6 ps)
   clock tree FF: PASS (insertion 304.2 ps, skew 37.5 ps, adjacent tiles 6.2 ps, to tile pins 202.7 ps, in tiles 102.7 ps)

Flat, the scan-in port counts from the later mean over every flop, so its
hold reads 5 ps better than at the top. Sign-off times the top as the flow
does, so top-8 was not taken to sign-off. Three repairs of that one hold
miss followed, each on top-8's repaired database:

- The repair stage's hold margin raised to 15 ps: 2,293 hold endpoints and
  1,504 hold buffers, and after the final route the same path at -1.5 ps
  (setup +15.2 ps). The repair aims at 15 ps on every hold endpoint, so
  on this path the stage's estimate and the routed wires differ by at
  least 16.5 ps. The cause was not found.
- A further stage that repairs hold on the extracted wires with buffers and
  routes only the nets they touch: it inserted 2 buffers (hold +6.3 ps at
  FF in its own timing), and the router stopped on an untouched scan
  enable pin (``[ERROR DRT-1231] Pin u_ingress.gen_slice\[0\].skew_data\[4\]_reg/SE
  does not have access point``). With that net's wires destroyed as well,
  three more routes each ended with 7 violations, shorts to VDD on M3 at the
  new buffers' nets among them. The stage was given up. In a first version
  of it, extraction and the route ran in one session and the route met
  79,775 violations, since extraction drops the router's patches.
- The same stage, swapping cells on the failing paths to their RVT twins
  instead, with no cell moved and no wire changed: ``input2359`` took its
  RVT twin and the path came to -0.4 ps; no other cell on it has a slower
  twin, and the scan register's own RVT twin did not raise its hold slack.
  The stage is kept in the flow, at a hold margin of 0, so that it acts
  only on a miss.

With those, top-8 closes every cluster check but misses top-level hold by
0.4 ps at FF, while top-6 passes sign-off and misses flat setup by 7.8 ps.
The flow keeps top-6's settings (tile offset 0, no setup repair after hold
repair), since sign-off is the bar.

top-9: tile offset 0, as in top-6, with the setup repair after hold repair
at 15 ps. The stage's own timing had no path below 15 ps
(``[INFO RSZ-0098] No setup violations found``), and the final report read
the same as top-6's: setup +2.4 ps, hold +27.4 ps at SS and +4.0 ps at FF.
The clock gate path that misses flat by 7.8 ps had more than 15 ps in the
stage and 2.4 ps after its final route.

Result of record
----------------

The flow as committed (tile offset 0, no setup repair after hold repair,
the last hold stage at a margin of 0) ran its repair stage and every
stage after it again on the routed top, which this session had built from an
empty build folder. The final report read setup +2.4 ps, hold +27.4 ps at SS and
+4.0 ps at FF, and the last hold stage swapped no cell. ``signoff run
signoff/cesme_stc.toml -j 10 --record`` and ``make -k own-checks`` ran on
that database and gave the same figures as on top-6's first build::

   PASS  slack        30 of 30 items passed, 37 s
   PASS  ir           2 of 2 items passed, 220 s
           note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 28 points of power.sources
   PASS  drc          3 of 3 items passed, 1038 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   figures: ... cell_area_um2=1860.6 wire_length_um=1.0136e+05 power_mw=92.477 period_ns=0.889 setup_slack_ns=0.002013 hold_slack_ns=0.003664 ...
   SIGNOFF PASS cesme_stc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack by mode and corner from the same run (ps):

=====  =====  ======  ======  ======
mode   check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +2.0    +120.2  +186.6
func   hold   +27.1   +15.3   +3.7
shift  setup  +7378   +7548   +7641
shift  hold   +27.1   +15.3   +3.7
=====  =====  ======  ======  ======

The worst setup path is the clock gate enable from ``m_axis_tready`` at
every corner, the worst hold path ``scan_in[33]`` into
``u_output_stage.gen_entry[0].value[154]_reg/SI``. IR drop with the
specification's feed points: VDD 1.11% (7.75 mV), VSS 1.16% (8.11 mV). The
cluster checks read as for top-6 above, and in full::

   floorplan targets tile: PASS (0 problems)
   floorplan targets top: PASS (0 problems)
   flat timing func SS: FAIL (setup WNS -7.8 ps TNS -7.8 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 173.7 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   flat timing shift SS: PASS (setup WNS 7314.4 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps)
   flat timing shift FF: PASS (setup WNS 7432.5 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps)
   clock tree SS: PASS (insertion 466.7 ps, skew 49.8 ps, adjacent tiles 12.2 ps, to tile pins 307.8 ps, in tiles 160.6 ps)
   clock tree FF: PASS (insertion 304.3 ps, skew 45.4 ps, adjacent tiles 6.2 ps, to tile pins 202.7 ps, in tiles 102.7 ps)
   slvt share: PASS (tile 3.86%, top 0.07%, flat 3.61%)
   neighbour links: PASS (1312 links, longest 1.30 times its channel, 0 other nets joining tiles, 0 misses)
   pin alignment: PASS (1312 of 1312 links straight across, largest offset 0.000 um, 0 misses)

``make check-scan check-scan-bad`` on the routed netlists of tile-4 and
top-6::

   PASS: scan shift build/stc_tile/6_final.v: 2 chains, 1669 scan flops, 834 to 835 flops a chain, 64 bits through each, 35 s
   PASS: scan shift build/cesme_stc/6_final.v: 36 chains, 29184 scan flops, 445 to 835 flops a chain, 64 bits through each, tile netlist in every tile over 4 runs, 221 s
   PASS: the scan shift check fails on every deliberate fault

The picture of the routed top (``runs/cesme_stc_route.png``) is renewed
with each run of record, and now shows run top-11 (:doc:`top_closure`).

Clock edits routed before hold repair (run top-14r)
---------------------------------------------------

In top-13 hold moved by -26 to +11 ps from the repair stage's last timing to
the final wires, mostly through the clocks of the strip groups whose delay
buffers the stage changes. The stage timed its hold repair on the
extraction from before its clock edits: the trimmed column buffers' nets
and the nets that the strip delay buffers split kept their old parasitics,
the delay buffers' own nets had only an estimate, and the stage's final
route then took every clock net again.

The stage now legalizes the changed cells after the clock edits, routes
every net again, and extracts the top in an OpenROAD session of its own
(extraction drops the router's patches from the database it reads). Both
repair rounds time on that extraction, and the final route keeps each clock
net whose cells did not change since (495 kept). Run top-14r is this stage
and the stages after it on top-14's routed database. Routing only the
changed nets among the old wires was tried first and left out: it brought
some tile clock pins up to 16 ps earlier and put image neighbours 19.8 ps
apart at SS, over the 15 ps limit.

The measure is ``flow/top/endpoint_compare.py`` on the stage's last timing
(``6_3_endpoints_legal.txt``) and the final wires before any swap
(``6_4_endpoints_routed.txt``, written by the hold ECO stage on
``6_3_eco.spef``), both from ``write_endpoint_slack``: the 3,000 hold
endpoints at FF below 40 ps.

========  =========  ================  ================  ==================
run       endpoints  hold change (ps)  moved over 5 ps   setup, moved over 5 ps
========  =========  ================  ================  ==================
top-14    2,945      -6.6 to +13.8     332               31 of 34
top-14r   2,989      -7.4 to +11.3     6                 7 of 34
========  =========  ================  ================  ==================

In top-14, 297 of the 332 were port paths whose launch moved by 5.9 ps from
the port reference, and 25 moved with their capture clock, mostly in the
output stage's skew groups. In top-14r the largest changes are data paths
on rerouted nets from ``scan_in[30]`` and ``scan_in[27]`` into tiles 15 and
13, and four endpoints move with the ``gen_skew[1]`` launch clock (-4.2 ps).

=============================  ===============  ===============
figure                         top-14           top-14r
=============================  ===============  ===============
setup, sign-off func SS        +21.5 ps         +23.8 ps
hold, sign-off FF              +10.3 ps         +15.6 ps
hold cells of the stage        416              350
HB4xp67 in the final netlist   2,861            2,796
power, sign-off                83.106 mW        83.088 mW
clock insertion SS / FF, flat  465.8 / 301.8    465.8 / 301.8
skew SS / FF, flat             54.0 / 45.5      54.1 / 45.8
adjacent tiles SS / FF         5.7 / 6.8        5.7 / 6.8
flat hold func SS / FF         +12.4 / +4.4     +18.3 / +4.4
=============================  ===============  ===============

Clock figures are in ps.

The hold ECO stage kept no launch clock swap in either run, since hold at
FF never fell below its 5 ps margin; the swaps stay in the stage for a
layout that needs them. On the routed clock the strip groups read -15.0 to
+25.6 ps short of their target, where the estimate had -19.5 to +4.5 ps;
the strip match still runs on the estimate and was not redone, and the
flat skew and the tile pins are those of top-14. The stage takes about
25 minutes instead of 10 (two full detailed routes of about 10 minutes
each). The router's DRT-1231 retry in the stage did not run. Top-14r's
sign-off ran only the timing, routing, placement and power groups, and
its GDS was not written; the release build carries the change (run top-15).
