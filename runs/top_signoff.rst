Top repair stage and sign-off
=============================

Run top-3 is the repair stage (``flow/top/eco.tcl``) on the routed and
extracted top of run top-2, followed by the final stage, the GDS, a full
``signoff run`` of the top and the cluster checks of ``make own-checks``.

Repair stage
------------

The stage reads the extracted parasitics of the routed top, chooses each
column buffer of the clock tree so that image neighbours' clock pins come
closest, repairs slew and hold, and routes every signal net again. Its lines::

   worst slack max 38.03
   worst slack min -27.76
   eco: column buffers BUFx8 BUFx8 BUFx6f BUFx10 BUFx4 BUFx3 BUFx2 BUFx2, expected neighbour gap 5.8 ps
   eco: largest clock pin difference between image neighbours 5.9 ps
   eco: 204 long wire drivers made stronger
   eco: 302 new or resized cells, 16206 nets rerouted
   drc_violations 0

==========================  ==================  ==================
figure, flow report         top-2, extracted    top-3, extracted
==========================  ==================  ==================
setup WNS at SS             +38.0 ps            +12.1 ps
hold WNS at SS              -27.8 ps            +19.0 ps
hold WNS at FF              -23.1 ps            +2.2 ps
slew violations             1                   0
tile pins at SS             242 to 272 ps       275.4 to 289.3 ps
adjacent tiles at SS        13.3 ps             13.3 ps
router violations           0                   0
==========================  ==================  ==================

The neighbour gap of 5.9 ps that the stage expected on the old wires came
out at 13.3 ps after every net was routed again: the router took the clock
nets on other layers than before. The gap is within its 15 ps limit.

Sign-off
--------

``signoff run signoff/cesme_stc.toml -j 10 --record`` on the final database
of top-3 ended::

   PASS  slack        30 of 30 items passed, 32 s
           note: timed by the project's Liberty views as given, not flat: stc_tile
   PASS  ir           2 of 2 items passed, 220 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  drc          3 of 3 items passed, 876 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   figures: ... power_mw=92.146 period_ns=0.889 setup_slack_ns=0.01204 hold_slack_ns=0.002143 timed_endpoints=15339 exceptions=7 excepted_endpoints=5 max_delays_ns=0.445
   SIGNOFF PASS cesme_stc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack by mode and corner from the same run (ps):

=====  =====  ======  ======
mode   check  SS      FF
=====  =====  ======  ======
func   setup  +12.0   +209.3
func   hold   +19.0   +2.1
shift  setup  +7317   +7435
shift  hold   +19.0   +2.1
=====  =====  ======  ======

That run fed each supply over all of its M9 pins, which shows little. The
specification's power section now gives the bumps' feed points, and
``signoff run --only power,ir`` was run with them twice on the same database:

- Feed points at a quarter and three quarters of the die height on every
  strap, off the rails' M8 straps: VSS 2.61% (18.3 mV at a clock buffer in
  the south strip), over the top's 2% share. The current crossed up to 2 um
  of M9 to the nearest VSS M8 strap at every VSS point, and the VSS M9 straps
  carried 1.29 A of segment current against 0.55 A on VDD.
- Feed points where each strap crosses its rail's M8 straps nearest those
  heights, as a bump lands over a via stack: VDD 1.11%, VSS 1.16% (8.1 mV).
  This is the case that the specification states and the configuration
  keeps.

Cluster checks
--------------

``make -k own-checks`` on the final databases of tile-4 and top-3::

   floorplan targets tile: PASS (0 problems)
   floorplan targets top: PASS (0 problems)
   flat timing func SS: FAIL (setup WNS -12.5 ps TNS -12.5 ps, hold WNS 19.0 ps TNS 0.0 ps)
   flat timing func FF: PASS (setup WNS 189.1 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps)
   flat timing shift SS: PASS (setup WNS 7317.5 ps TNS 0.0 ps, hold WNS 19.0 ps TNS 0.0 ps)
   flat timing shift FF: PASS (setup WNS 7435.4 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps)
   clock tree SS: PASS (insertion 468.0 ps, skew 91.2 ps, adjacent tiles 13.3 ps, to tile pins 309.2 ps, in tiles 160.6 ps)
   clock tree FF: PASS (insertion 304.9 ps, skew 66.9 ps, adjacent tiles 6.2 ps, to tile pins 203.4 ps, in tiles 102.7 ps)
   slvt share: PASS (tile 3.86%, top 0.07%, flat 3.63%)
   neighbour links: PASS (1312 links, longest 1.30 times its channel, 0 other nets joining tiles, 0 misses)
   pin alignment: PASS (1312 of 1312 links straight across, largest offset 0.000 um, 0 misses)

The flat hold misses of top-2, scan_in[4] into tile 2 among them, are gone.
One flat setup miss is left, on one endpoint: ``s_axis_tuser`` into
``u_ingress.gen_slice[4].pixel_valid_reg``, -12.5 ps, where sign-off reads
+12.0 ps on the same path. The data path is the same in both to 1 ps; the
difference is the port's reference. Sign-off counts the port budget from the
mean clock arrival over the top's own registers (416.4 ps late at SS, the
tiles being views); flat timing counts it over all flops, and the 26,704
tile flops arrive later (440.9 ps late). At SS the strips' registers sit at
344 to 409 ps midway between early and late (mean 385 ps), and the two means
put the tiles' flops about 40 ps later on average. Two causes add up:

- The strips' registers were matched on global-route estimates to the tile
  pins plus the middle of the tile view's insertion. On the extracted wires
  the ingress registers came out 27 ps earlier on average than that target.
- In the cluster, the tile's own tree is about 12 ps slower at SS than in
  its view (pin to flops 160.6 ps flat against 146.6 ps in the view), since
  the view is written with an ideal edge at the clock pin.

The repair stage's hold buffers on ``s_axis_tuser`` (``hold9741``,
``hold9742``, 95 ps with their wire) took the path from +38 ps to +12 ps in
the stage's own timing, which does not see the 25 ps of reference. The next
repair stage keeps a setup margin of 30 ps for its hold buffers.
