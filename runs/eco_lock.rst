Configuration lock ECO (runs eco-1 to eco-4)
============================================

Release 1.3 adds the configuration lock (specification, Configuration lock)
as a metal-only change on the routed top of release 1.2 (run top-15). The
RTL change is ``eco/stc_parser.patch``. ``make eco-build`` applies it to a
copy in ``build/eco/src``, synthesizes the copy with the top's own script
and changes release 1.2's final database in four scripted stages:
``flow/eco/edit.tcl`` maps the patch onto spares, ``flow/eco/route_loop.py``
routes the changed nets with every other net held, ``flow/eco/final.tcl``
writes the database, netlist and parasitics, and the GDS is streamed as the
top's is.

The functional patch
--------------------

No tool computes the patch. ``flow/eco/cones.py`` compares the synthesized
parser of release 1.2 with that of the patched RTL. Seventeen registers read
other sources than before: the new ``config_locked`` and every register that
the gated write strobe reaches, which are the ring valid, the five in-flight
count bits and the ten bits of the strip width copy. Twenty-two more parser
registers come out of ABC with other gate counts but read the same
registers and ports, so their logic is unchanged.

::

   u_parser.config_locked_reg new 27 +ingress_run_reg +port_valid_reg +reset_reg ...
   u_parser.in_flight[0]_reg 8 8 +u_parser.config_locked_reg
   u_parser.last_column[0]_reg 60 75 +u_parser.config_locked_reg
   u_parser.ring_valid_reg 5 4 +u_parser.config_locked_reg
   cones: 17 registers read other sources, 22 more only mapped otherwise

In release 1.2's netlist every use of ``send`` hangs on one gate, the OA21
``_6688_`` whose B input is the ingress run term. The patch gates that
input with the lock, so the ring valid, the in-flight count and the strip
width copy all see the gated strobe through one NOR2 in place of the
inverter ``_5836_``, which is left without a load. The lock's next state
decodes ``0x42`` with data bit 0 from the address and data bits that the
ring registers load. Only address bits 6 and 0 and data bit 0 also feed the
strip width copy, whose path to the row count has the least slack, and
their gates stand in the set beside the address mux. The flop holds the
lock inverted, since ``SDFHx1`` has only QN, so its QN is the lock.

===================  ================================================  =======================  ========
patch gate           function                                          spare                    distance
===================  ================================================  =======================  ========
lock flop            stores not-locked, QN is ``config_lock``          ``spare_014_sdfhx1_0``   0.0 um
send_enable          ingress run and not locked                        ``spare_014_nor2x1_0``   10.1 um
decode_ones          NAND of address bits 6, 1 and data bit 0          ``spare_011_nand3x1_0``  7.6 um
decode_zeros_low     NOR of address bits 2 and 0                       ``spare_011_nor2x1_0``   5.2 um
decode_zeros_middle  NOR of address bits 4 and 3 (AOI22, pins paired)  ``spare_011_aoi22x1_0``  2.1 um
decode_zeros_high    NOR of address bits 7 and 5                       ``spare_012_nor2x1_0``   29.8 um
decode_zeros         NAND of the three zero terms                      ``spare_012_nand3x1_0``  20.6 um
decode_send          NAND of send and not reset                        ``spare_013_nand2x1_0``  6.2 um
decode_send_true     its inverse                                       ``spare_013_invx1_0``    1.7 um
match                NOR of the ones and zeros terms                   ``spare_013_nor2x1_0``   0.3 um
next                 AOI22 of lock and not reset, match and send       ``spare_014_aoi22x1_0``  2.2 um
===================  ================================================  =======================  ========

The distance is from the cell's anchor, the mean of the cells it connects
to, as ``build/eco/used_spares.txt`` lists it with every pin's net. Eleven
spares of four sets at the west end of the north strip are used, and 213
stay as release 1.2 left them. The lock flop's clock is the ungated leaf
``clock_strip_leaf_net2840`` of the register nearest to it, and the flop is
stitched into top chain 35 ahead of ``u_ingress.gen_slice[2].partner_lane[23]_reg``,
which now takes its scan input from the lock flop's QN.

Runs
----

==========  ===========================================================  ============  ============
run         change                                                       setup SS      hold FF
==========  ===========================================================  ============  ============
eco-1       lock flop next to the ring registers, decode taps on the     -100.2 ps     +12.2 ps
            0x41 decode's nets
eco-2       lock flop next to ``_6688_``, its QN kept local              -14.0 ps      +11.6 ps
eco-3       decode from the ring registers' address bits, critical taps  +21.2 ps      +11.5 ps
            beside the address mux; 31 nets routed once
eco-4       route in rounds with the router's check, 37 nets             +21.5 ps      +11.9 ps
==========  ===========================================================  ============  ============

In eco-1 the lock flop's QN drove 20 fF over about 100 um to its three loads,
with 323 ps of slew, and the gated strobe reached the strip width copy
100 ps late. In eco-2 the decode's NOR2 sat 35 um from address bit 0's
OAI21x1, whose slew on the critical path rose to 198 ps. eco-3 put every
gate that taps a critical net within 8 um of its driver.

Route
-----

``flow/eco/route.py`` reads the edited DEF in a scratch session, turns every
net but the routed ones into a special net with its wires as special wires,
and routes the rest with the top's layers. ``flow/eco/merge.py`` splices the
routed nets' wiring into the edited DEF, so every held net keeps its wiring
exactly as release 1.2 wrote it. The router does not hold corner spacing
against special wires: eco-3 routed clean in the router's view, and
sign-off's DRC then found three M3.S.6 markers and its routing check four
corner spacing faults, each between a new wire and a held one. The route
now runs in rounds. Each round ends with the router's DRC over the routed
nets' region of the merged DEF, and a held net in a fault joins the routed
nets in the next round.

=====  ===========  =================================================================
round  nets routed  faults of the router's check on routed nets
=====  ===========  =================================================================
1      31           4 corner spacing: ``_3130_``, ``_3234_``, ``_3283_``, ``net1274``
2      35           2 corner spacing: ``clock_strip_leaf_net2676``,
                    ``clock_strip_branch_net2802``
3      37           none
=====  ===========  =================================================================

The region holds four more faults, on ``_3352_``, which release 1.2's
database shows in the same check and sign-off passes. Of the 37 nets, 31
are the patch's own (eight new nets, the nets whose pins changed and the
four spare tie nets) and six are held neighbours routed again, two of them
clock nets of the north strip. Sign-off's ``frozen`` check counts 37 nets
rerouted.

Timing
------

Both columns are the final stage's report on the extracted wires of each
database (``build/cesme_stc/reports/6_final.rpt`` and
``build/eco/reports/6_final.rpt``).

====================================  ============  ============
figure                                top-15        eco-4
====================================  ============  ============
setup WNS at SS                       +21.7 ps      +21.5 ps
hold WNS at SS                        +35.6 ps      +34.7 ps
hold WNS at FF                        +12.1 ps      +11.9 ps
slew violations                       0             0
top register insertion, max at SS     432.9 ps      432.9 ps
top register skew at SS               43.3 ps       43.3 ps
adjacent tile pins at SS / FF         3.3 / 3.9 ps  3.3 / 3.9 ps
====================================  ============  ============

The patch's own paths: setup through the patch cells is +63.7 ps at SS
(ingress run to the row start registers), hold at FF is +15.4 ps on the lock
flop's scan input and +16.3 ps on the scan link from its QN. The final stage
fails if a patch path meets hold at FF by less than 5 ps or a pin breaks
its slew limit, so no spare buffer was needed as delay.

.. figure:: cesme_stc_eco.png

   The ECO region of run eco-4 (``make eco-image``): the eleven used spares
   boxed in magenta, the 37 routed nets' wires in colour by layer, other
   wires grey.

Sign-off
--------

The early probe ran ``signoff run signoff/cesme_stc_lock.toml --only
frozen,equiv,structure,rtl,gatesim`` on the first database routed with the
decode of eco-3 (``make eco-probe``). Every check passed. ``frozen`` found
no cell added, removed, moved or resized and counted 31 nets rerouted.
``equiv`` proved the ECO netlist against the synthesized patched RTL with
``scan_en`` and ``test_mode`` at 0, the lock flop matched to
``config_locked`` although it stores the lock inverted. ``rtl`` and
``gatesim`` passed on the patched testbench of that time.

::

   PASS  structure    6 of 6 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  frozen       5 of 5 items passed, 42 s
   PASS  rtl          6 of 6 items passed, 43 s
   PASS  gatesim      24 of 24 items passed, 79 s

A run of the layout checks on eco-3 then failed ``routing`` (four corner
spacing faults) and ``drc`` (``rule/M3.S.6``, three markers), each between a
new wire and a held one, which led to the route's rounds. On eco-4 the whole
configuration passes (``signoff run --record``):

::

   PASS  frozen       5 of 5 items passed, 61 s
   PASS  routing      6 of 6 items passed, 161 s
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 92 s
   figures: power_mw=83.061 setup_slack_ns=0.02152 hold_slack_ns=0.011866 ...
   SIGNOFF PASS cesme_stc_lock: 31 passed; not applicable: antenna, rebuilt, record

Own checks
----------

``make eco-own-checks`` ran every own check of the top on eco-4 with the
tile of run tile-8, into ``build/checks_eco``. All pass, each with its bad
inputs, but the floorplan and spare check.

=========================  ==========================================================================
check                      result on eco-4
=========================  ==========================================================================
flat timing                setup +10.0 ps func SS, +209.5 ps func FF; hold +18.5 ps SS, +5.5 ps FF
path classes               16 classes in both modes at SS and FF; the stall distribution class, which
                           now holds the lock's path, fell from +67.5 to +50.0 ps of setup at SS
clock tree                 insertion 467.3 ps, skew 44.9 ps, adjacent tiles 3.3 ps at SS; 300.4, 37.7
                           and 4.0 ps at FF; the lock flop a sink at 441.6 ps (SS)
SLVT, links, pins          2.27% flat; 1,312 links, longest 1.30 times its channel; 1,312 pins straight
scan shift                 36 chains, chain 35 at 655 flops with the lock flop 154th, its output
                           inverted; five bad inputs caught
four-state reset           the lock known and clear from the fifth edge in the patched RTL, its
                           synthesis and the ECO's netlist; three bad inputs caught
views                      0 of 4,490 arcs over 5 ps, late and early views at SS and FF
power breakdown            tile 4.624 mW, top 9.084 mW, cluster 83.061 mW, each as sign-off gives it
floorplan and spares       FAIL: the used spares listed and held, but the distance rule missed
abstract                   equal to release 1.2's ``views/cesme_stc.lef`` in every pin and the rest, the
                           supply pins listed first (``make eco-check-lef``)
=========================  ==========================================================================

The floorplan check counts the distance rule without the used cells, as
the plan asks. It finds registers up to 91.3 um from a free NOR2 (470
register and type pairs beyond 25 um), 61.0 um from a free NAND3 (246),
40.0 um from a free NAND2 (112), 39.3 um from a free AOI22 (194) and 33.7 um
from a free ``SDFHx1`` (52). A set holds one cell of each type but the
inverter, and neighbouring sets stand about 30 um apart, so any used cell
leaves the registers beside its set further than 25 um from the next one of
its type. The patch took the NOR2 of four neighbouring sets, which opens a
gap of 176 um between free NOR2s. The miss stays listed, and no spare was
moved or added to hide it.

Release build
-------------

The release build (one ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of commit ``ee93435`` with an empty build folder) rebuilt the
tile byte for byte as tile-8. Its top (run top-15r) has top-15's cells in
the same places, but the repair stage routed 708 nets otherwise, so the ECO
there (run eco-5) starts from another routing. It took the same eleven
spares, and its route's rounds added the same six neighbours, 37 nets in
all. ``cesme_stc_lock`` gave SIGNOFF PASS under the release bars, 32 checks
passed, with setup +21.4 ps, hold +11.8 ps, 83.062 mW and 37 nets rerouted,
and the patch's worst hold at FF was +15.3 ps.

DRC windows
-----------

Sign-off's DRC ran on eco-4's GDS in the default draw of its sign-off and
fourteen seeds that ``make drc-seeds`` planned, the first six for the windows
of the ECO region. They checked 674 of the 720 windows, with no marker
outside the stock classes (``runs/drc_windows_eco.txt``). Seven planned
seeds for the last 46 windows did not run in time. eco-5's GDS was checked
by the default draw of its release sign-off alone.
