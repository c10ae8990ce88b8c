Cesme-STC integration
=====================

Cesme-STC (``cesme_stc``) is one hard macro with one clock, one reset and two
AXI4-Streams. The line store abuts its north edge and sends 960 bits of
pixels a cycle. The next stage of the ISP sits to the south and takes 192 bits
of results a cycle. This document gives what the engineer who places the
macro between them needs: pins, supplies, clock, port budgets, reset, scan and
configuration, and the figures measured on the layout.

Every figure below is from the final databases of release 1.2, run top-15
(top level) and run tile-8 (tile), unless it names another run. Both come
from the release build, judged by ``make signoff`` with the release bars.
Tile-8 was placed and routed anew with its spare cells (`Spare cells`_), and
its hold repair takes the kit's RVT hold cell HB1xp67. Tile-8's threshold
recovery moves cells with setup slack to spare from LVT and SLVT to RVT, and
98 SLVT cells that cannot go to RVT to LVT. Top-15 was placed and routed anew
on tile-8's views, with its spare cells, RVT clock buffers in the strips and a
recovery to RVT of its own. Its hold repair may take HB1xp67 to HB4xp67, and
it placed 2,802 HB4xp67. Its repair stage now routes and extracts its clock
edits first, so that it times its hold repair on its routed clock edits. A
few figures come from commands that were not run on top-15. They are marked
as figures of the run that they were measured on, run top-14 (release 1.1)
or run top-12 (release 1.0.1), and were not renewed.
`Renewing the figures`_ gives the make target for each.

Outline and pins
----------------

The macro is a rectangle of 593.688 x 118.530 um with its origin at (0, 0),
fixed at RTL freeze. Signal pins are on M5 on the north and south edges. No
pin is on the east or west edge. Signals are routed up to M7 inside the
macro, and M8 and M9 carry only supply.

Positions are pin centres along the edge (x, in um) as printed by
``make handoff-pin-table`` from the routed top of run top-12. The pins did
not move in releases 1.1 and 1.2, and the hand-off LEF of run top-15 holds the
same positions.

=================  =========  ====  =====  =====  ==================
pins               direction  bits  edge   layer  position (um)
=================  =========  ====  =====  =====  ==================
``s_axis_tdata``   input      960   north  M5     11.532 to 582.156
``scan_in``        input      36    north  M5     39.996 to 553.692
``scan_out``       output     36    north  M5     40.668 to 553.020
``s_axis_tlast``   input      1     north  M5     293.964
``s_axis_tuser``   input      1     north  M5     294.252
``s_axis_tready``  output     1     north  M5     294.540
``s_axis_tvalid``  input      1     north  M5     294.828
``test_mode``      input      1     north  M5     296.268
``scan_en``        input      1     north  M5     296.556
``clk``            input      1     north  M5     296.844
``rst_n``          input      1     north  M5     297.132
``m_axis_tdata``   output     192   south  M5     278.124 to 315.372
``m_axis_tvalid``  output     1     south  M5     296.556
``m_axis_tready``  input      1     south  M5     296.748
``m_axis_tlast``   output     1     south  M5     296.940
=================  =========  ====  =====  =====  ==================

The control pins of both streams, the clock and the reset sit at the centre
of their edge. The pixel lanes sit above the tile columns. Lane ``k`` of the
north row (``k`` = 0 to 7) lies over the east half of column ``k``, and lane
``15-k`` of the south row over the west half of the same column, since the
south row's pixels pass through the north tile. The result lanes are
interleaved at the centre of the south edge, lane ``k`` beside lane ``15-k``.

====  ============  ==================  ==========  ===========  ==================  =========
lane  ``s_axis``    north edge x (um)   order       ``m_axis``   south edge x (um)   order
====  ============  ==================  ==========  ===========  ==================  =========
0     59:0          50.556 to 74.124    bit 0 high  11:0         278.124 to 280.236  bit 0 low
1     119:60        123.132 to 146.700  bit 0 high  23:12        282.732 to 284.844  bit 0 low
2     179:120       195.708 to 219.276  bit 0 high  35:24        287.340 to 289.452  bit 0 low
3     239:180       268.284 to 291.852  bit 0 high  47:36        291.948 to 294.060  bit 0 low
4     299:240       340.860 to 364.428  bit 0 high  59:48        297.132 to 299.244  bit 0 low
5     359:300       413.436 to 437.004  bit 0 high  71:60        301.740 to 303.852  bit 0 low
6     419:360       486.012 to 509.580  bit 0 high  83:72        306.348 to 308.460  bit 0 low
7     479:420       558.588 to 582.156  bit 0 high  95:84        310.956 to 313.068  bit 0 low
8     539:480       519.564 to 543.132  bit 0 low   107:96       313.260 to 315.372  bit 0 low
9     599:540       446.988 to 470.556  bit 0 low   119:108      308.652 to 310.764  bit 0 low
10    659:600       374.412 to 397.980  bit 0 low   131:120      304.044 to 306.156  bit 0 low
11    719:660       301.836 to 325.404  bit 0 low   143:132      299.436 to 301.548  bit 0 low
12    779:720       229.260 to 252.828  bit 0 low   155:144      294.252 to 296.364  bit 0 low
13    839:780       156.684 to 180.252  bit 0 low   167:156      289.644 to 291.756  bit 0 low
14    899:840       84.108 to 107.676   bit 0 low   179:168      285.036 to 287.148  bit 0 low
15    959:900       11.532 to 35.100    bit 0 low   191:180      280.428 to 282.540  bit 0 low
====  ============  ==================  ==========  ===========  ==================  =========

"Bit 0 low" means that the lane's lowest bit is at the west end of its span.
The bits of pixel lanes 0 to 7 therefore rise from east to west, and those of
lanes 8 to 15 and of every result lane from west to east. The scan pins are
listed under `Scan`_.

Supply
------

VDD and VSS each have 14 vertical M9 straps, 1.6 um wide, at a pitch of
43.2 um, from y = 1.071 um to 117.480 um (VDD) and 117.459 um (VSS). Their
centres are at x = 13.328 + 43.2n um for VDD and
x = 9.728 + 43.2n um for VSS, n = 0 to 13 (``make handoff-pin-table`` on
run top-12, and the same in the hand-off LEF of run top-15).

The chip feeds each strap from its supply bumps. The static drop of the
top level was measured with one feed point on every strap at two heights,
where the strap crosses its rail's M8 straps nearest a quarter and three
quarters of the die height, as the specification states under Power.
These are the 28 points per rail that sign-off takes as ``power.sources``:

====  ========================  ===================
rail  x (um)                    y (um)
====  ========================  ===================
VDD   13.328 + 43.2n, n = 0-13  30.28 and 95.08
VSS   9.728 + 43.2n, n = 0-13   26.68 and 91.48
====  ========================  ===================

That is a bump pitch of 43.2 um in x and about 65 um in y for each rail. A
chip that feeds the straps more sparsely, or off those crossings, must
measure the drop again. With the points at exactly a quarter and three
quarters of the height, up to 2 um from the M8 crossings, VSS read 2.61%,
over the top's share (run top-3).

The 3% limit on static drop per rail is shared out as 1% inside the tile and
2% at the top, because the drops add. Both were measured at the typical
corner with the activity of the testbench's workload run.

=====  ================  =================  ==========================
rail   tile (tile-8)     top (top-15)       sum of the two
=====  ================  =================  ==========================
VDD    0.36% (2.55 mV)   1.01% (7.04 mV)    1.37%
VSS    0.37% (2.62 mV)   1.05% (7.33 mV)    1.42%
=====  ================  =================  ==========================

The cluster draws 83.054 mW on that workload at TT, 4.624 mW of it in each
tile and 9.08 mW in the top's own cells (sign-off of top-15 and tile-8).
That meets release 1.1's goal of at most 83.2 mW.

Clock
-----

``clk`` is the only clock. It enters at the centre of the north edge
(x = 296.844 um, M5) and runs at 889 ps (1.125 GHz) in functional use and at
10 ns (100 MHz) in scan shift. The macro has no other clock and no
asynchronous crossing but ``rst_n``.

The insertion delay was measured on the flat cluster, with the tile netlist
and its extracted parasitics in all 16 tiles, by ``make check-clock-tree-SS``
and ``make check-clock-tree-FF`` on the databases of runs top-15 and tile-8.
It covers all 29,187 flops (26,704 in the tiles, 2,483 in the top's strips).
The 412 spare flops, whose clock pins are tied low, are left out.
"Late" is the arrival with the 5% late derate, as the 595 ps limit is
checked. "Midway" is halfway between the early and the late arrival, as
skew and the port budgets are counted.

=================================================  ========  ========
figure (ps, from the edge at the ``clk`` pin)      SS        FF
=================================================  ========  ========
insertion, late: least                             416.8     259.6
insertion, late: mean                              442.2     280.9
insertion, late: most (limit 595)                  467.3     300.4
insertion, midway: least                           388.0     241.9
insertion, midway: mean                            410.5     262.0
insertion, midway: most                            432.9     279.6
skew, midway (limit 100)                           44.9      37.7
top level's own flops, midway: mean                413.1     255.0
clock pin to the tile clock pins, most             288.5     195.2
tile clock pin to the tile's flops, most           176.8     105.6
adjacent tiles' clock pins apart (limit 15)        3.3       4.0
=================================================  ========  ========

At SS the earliest flop is in tile 11's coefficient bank
(``gen_tile[11].u_tile/u_coefficient_bank.pass[3].tap_register[1].value[2]_reg``)
and the latest in the top's output stage
(``u_output_stage.gen_entry[2].value[119]_reg``). At FF the earliest is in
the top's ingress (``u_ingress.gen_slice[7].skew_data[37]_reg``) and the
latest in tile 2's horizontal filter
(``gen_tile[2].u_tile/u_horizontal_filter.u_dot_product.pair_flags[1]_reg``).

Inside the tile the clock passes an LVT root buffer, LVT trunk and branch
buffers and one of 85 SLVT BUFx6f leaves (tile-8). The specification
budgets 200 ps from the tile's clock pin to its flops.

The top's timing views (``views/cesme_stc_ss.lib`` and ``_ff.lib``) are
written from the flat cluster, with the tile's hand-off netlist and
parasitics in all 16 tiles, one corner a session (``make handoff``), so
their clock tree path attributes count the tiles' own insertion. They are
timed without derates, as a view must be, so they lie between the early and
late figures above. ``make check-handoff-liberty`` measures the same
attributes on the flat cluster by path reports, and the two agree within
0.001 ps (top-14). On top-15 they agree at SS and FF to the 0.00 ps that
the check prints.

============================================  ====================  ====================
clock tree path (ps, from the ``clk`` pin)    view, SS              view, FF
============================================  ====================  ====================
least, rising and falling edge                369.3 and 385.5       231.8 and 243.9
most, rising and falling edge                 434.6 and 448.2       281.2 and 298.8
============================================  ====================  ====================

For comparison, the flat cluster with derates reads 388.0 to 432.9 ps midway
at SS and 241.9 to 279.6 ps at FF, and 467.3 ps and 300.4 ps at the latest.
Views written from the top's own database, as before release 1.0.1, left the
tiles' insertion out (280.9 ps at most at SS).

The port budgets count from the top level's own mean (see `Port budgets`_),
so the chip's clock tree should clock the line store's and the next stage's
registers at this interface 413.1 ps after the edge at the ``clk`` pin at SS
and 255.0 ps after it at FF. The strips' registers are clocked late enough
that this mean and the mean over every flop of the cluster lie close
together. The latter is 2.6 ps earlier at SS and 7.0 ps later at FF.

Timing views
------------

Each level comes with two Liberty views a corner, one for the late analysis
and one for the early analysis. The late view (``views/cesme_stc_ff.lib``)
holds the latest clock to output and input to output of every pin, as
``write_timing_model`` writes them. The early view
(``views/cesme_stc_ff_early.lib``) holds the earliest, and both of its clock
tree path attributes hold the earliest insertion. Setup and hold arcs, pin
capacitances and output transitions are the same in both. The macro has the
pair at SS and FF, the tile (``views/stc_tile_ss.lib`` and
``views/stc_tile_ss_early.lib``, and so on) at SS, TT and FF.

A hold check reads the early view. In OpenSTA the two are a max and a min
library of the same cell, ``cesme_stc`` in the libraries ``cesme_stc_ff`` and
``cesme_stc_ff_early``::

   read_liberty -max views/cesme_stc_ff.lib
   read_liberty -min views/cesme_stc_ff_early.lib

A timer that takes a pair of libraries for the late and early analysis takes
them the same way. With the late view alone, hold on the paths that start at
the macro's outputs is optimistic by the gap between the two. The table gives
that gap for every arc that differs, measured on the final databases of runs
top-15 and tile-8 (``make handoff`` and ``make check-handoff-liberty``).

======  ======  =========================================  ===============
level   corner  clock to output, earliest before latest    input to output
======  ======  =========================================  ===============
tile    SS      17.0 to 25.4 ps (``fwd_halo_out[9]``)      none
tile    FF      8.0 to 11.5 ps (``bwd_halo_out[4]``)       none
macro   SS      23.1 to 112.5 ps (``m_axis_tlast``)        25.1 to 82.9 ps
macro   FF      11.0 to 57.8 ps (``m_axis_tlast``)         11.4 to 36.6 ps
======  ======  =========================================  ===============

The pin named is the one with the largest gap. On the tile's halo outputs
the same register launches both. On tile-5 such a gap came from OpenSTA's
early analysis, which takes the low end of each pin's capacitance range in
the cell library, and it was not traced again on tile-7 or tile-8. On the
macro's ``m_axis_tlast`` two registers launch. The port gate that holds the
outputs low until reset ends takes the reset synchronizer's last stage
``u_reset_dist.u_reset_sync.sync_q[2]_reg``, and that path is the latest,
675.6 ps at SS in a flat session on top-14 without derates, while the
earliest starts at the output register beside the pin. The gate's OA21x2
drives 15.1 fF at a slew of 126 ps there, after threshold recovery made
it RVT. These paths were not traced again on top-15, whose largest gap is
112.5 ps at SS. The macro's input-to-output arcs are the paths from
``rst_n`` and ``test_mode`` to ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast``.
The early view's clock tree paths are the late view's least values above
(369.3 and 385.5 ps at SS, 231.8 and 243.9 ps at FF).

``write_timing_model`` has no early mode. ``make handoff`` therefore writes
the late view again in a session of its own for each level and corner,
reads there the earliest and latest arrival of every arc, and moves each
delay table of the late view by their difference. It stops unless that late
view equals the one handed off, so the two always pair. ``make
check-handoff-liberty`` compares each early view at SS and FF with the
earliest arrivals of OpenSTA's path reports on the level itself, as it does
the late view with the latest, within the same tolerances of 2.5 ps (tile)
and 5 ps (macro). On top-15 and tile-8 all 1,058 arcs of the tile and all
4,490 of the macro agree at SS and FF, in the late and in the early view,
with 0.00 ps as the largest difference that the check prints. The TT views
are not compared.

Port budgets
------------

Each input delay is the time from a clock edge to the data at the pin, and
each output delay the time that the outside needs after the pin, both counted
from the reference below. Sign-off drives every input with
``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF.

=====================  ======================================================  ==========  ===========
interface              ports                                                   input (ps)  output (ps)
=====================  ======================================================  ==========  ===========
north, line store      ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,  355
                       ``s_axis_tlast``
north, line store      ``s_axis_tready``                                                   355
south, next stage      ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``               400
south, next stage      ``m_axis_tready``                                       445
test, functional use   ``scan_in``                                             355
test, functional use   ``scan_out``                                                        355
test, scan shift       ``scan_in``, ``scan_en``, ``rst_n``                     2,000
test, scan shift       ``scan_out``                                                        2,000
=====================  ======================================================  ==========  ===========

These are the largest delays. The least are 0 ps everywhere, so neither side
needs more hold from the other than a register clocked at the reference
gives. In scan shift the stream ports keep their functional budgets.
``test_mode`` changes only between modes and is held by case analysis in
both, and ``scan_en`` is held at 0 in functional use. In scan shift
``scan_en`` is timed from its 2,000 ps to every scan flop's SE and every
clock gate's test enable, for setup and hold, in the shift and the capture
cycles. Its longest branch reaches tile 0's pin through 33 buffers,
4,263 ps after the pin at SS, and meets setup there by 3,096.5 ps. Its
worst hold is +13.4 ps at FF with the tiles as their views and +19.7 ps in
the flat cluster (``make check-scan-enable``, ``runs/scan_enable.rst``). A
tester that moves ``scan_en`` later than 2,000 ps into the 10 ns cycle must
time that branch again.
``rst_n`` is asynchronous in functional use. Its wire from the pin to the
synchronizer's first stage is bounded to 445 ps and has no hold check.

The budgets count from the mean clock arrival at the top level's own
registers, midway between early and late, at each corner. Sign-off computes
that mean with the tiles as their Liberty views and makes the register nearest
to it the reference pin of every input and output delay. In the sign-off of
top-15 the mean was 413.1 ps at SS, 311.8 ps at TT and 255.0 ps at FF after
the edge at the ``clk`` pin, and the flat session above reads the same
413.1 ps and 255.0 ps on top-15. At SS, for example, a pixel bit is timed as
reaching its pin 355 ps after the reference register's clock, which is about
413.1 + 355 = 768.1 ps after the edge at the ``clk`` pin, midway between
early and late. The line store meets that when its launching register is
clocked with the top level's mean and its clock-to-output and wire fit in
355 ps. The registers at the ports lie within 15.8 ps of the mean at SS and
11.4 ps at FF (sign-off limit 44.45 ps, top-15).

Flat timing counts the same budgets from the mean over every flop of the
cluster. In functional mode the flat cluster meets setup at SS by +10.0 ps,
inside the tiles' horizontal filter multipliers, and hold at FF by +5.5 ps, on
a scan path inside the tiles from
``u_vertical_filter.rounded_sum[16]_reg`` into
``u_vertical_filter.rounded_sum[12]_reg``, which is also the tile's worst hold
path in its own sign-off (top-15 and tile-8, ``make check-flat-timing``).
The worst port path, ``s_axis_tuser`` into the ingress's pixel valid
register ``u_ingress.gen_slice[7].pixel_valid_reg``, reads +25.4 ps of setup
at SS flat (``make check-flat-classes``).

Sign-off of top-15 reads a worst setup slack of +22.5 ps, on that same
``s_axis_tuser`` path in functional mode at SS, and a worst hold slack of
+12.1 ps at FF in both modes, on the top's scan path from
``u_ingress.gen_slice[6].row_start_reg`` into
``u_ingress.gen_slice[1].row_start_reg``. ``rst_n`` into
``reset_reg`` through the test-mode bypass in scan shift reads +46.4 ps of
hold at FF.

Reset
-----

``rst_n`` is active low and may fall and rise at any time within a cycle. It
must be low for at least 5 rising edges of ``clk``. It enters a three-stage
synchronizer, and every port change that it causes happens on a rising edge
of ``clk``. The line store and the next stage are reset by the same
``rst_n``.

=================================  =======================================================
event                              effect at the ports
=================================  =======================================================
``rst_n`` seen low at edge ``e``   ``s_axis_tready`` and ``m_axis_tvalid`` low from edge
                                   ``e+2`` at the latest, and held low through reset
``rst_n`` seen high at edge ``e``  ``s_axis_tready`` rises at edge ``e+5``, when the last
                                   tile leaves reset
=================================  =======================================================

A reset clears every row and configuration packet in flight and returns
every register to its reset value. The stages behind the synchronizer, the
minimum length and the reason for it are in the specification, under Reset
pipeline. The testbench's reset run (``+test=reset``) applies ten resets of
4 to 8 edges in mid-traffic, two of them at the minimum of 5, with ``rst_n``
falling and rising at several points within a cycle, and passed in the
release sign-off of 1.3.1 (run scan-2), on the RTL and on the final netlist.
With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` drives the
internal reset directly.

Scan
----

Every flop is a scan flop except the three synchronizer flops. Scan tests
run at 100 MHz with ``test_mode`` high, ``scan_en`` high while the chains
shift and low in the capture cycles between. In functional use both are held
low and ``scan_out`` is not read. ASAP7's scan flop has only
an inverted output, so each stage inverts, and a chain with an odd number of
flops gives its scan input back inverted at ``scan_out``.

==========  ==========================  =====  ==========  ==============  ===============
chain       flops of                    flops  scan_out    scan_in x (um)  scan_out x (um)
==========  ==========================  =====  ==========  ==============  ===============
``2k``      tile ``k``                  835    inverted    see below       see below
``2k+1``    tile ``k``                  834    true        see below       see below
32          top, east half              586    true        295.980         297.420
33          top, east half              587    inverted    295.692         297.708
34          top, west half              653    inverted    295.404         297.996
35          top, west half              654    true        295.116         298.284
==========  ==========================  =====  ==========  ==============  ===============

Tile ``k``'s pair of scan pins sits above the tile's column. For the north
row (tile ``k`` = 0 to 7), ``scan_in[2k]`` is at x = 39.996 + 72.576k um and
``scan_in[2k+1]`` 0.336 um east of it, and ``scan_out[2k]`` is at
x = 40.668 + 72.576k um and ``scan_out[2k+1]`` 0.384 um east of it. For the
south row (tile ``15-k``, in column ``k``), ``scan_in[31-2k]`` is at
x = 45.324 + 72.576k um and ``scan_in[30-2k]`` 0.336 um east of it, and
``scan_out[31-2k]`` is at x = 44.604 + 72.576k um and ``scan_out[30-2k]``
0.384 um east of it.

Each of the top's chains starts in the north strip beside its ports, runs
along the strip to the die's side, crosses there to the south strip and ends
at the centre of the south strip. Chains 32 and 33 cover the east half of
the strips and chains 34 and 35 the west half.

The chain lengths are those of the stitch listings of both levels (runs
tile-8 and top-15), 29,184 scan flops in all, the spare flops left out. The
longest chain needs 835 shift cycles, 8.35 us at 100 MHz. ``make
check-scan-flat`` on the routed netlists of tile-8 and top-15 shifted 64 bits
through every one of the 36 chains, with the tile netlist in every tile, and
gave the same lengths and the polarities above. Sign-off of top-15 timed
the shift mode with a setup slack of +7,165.6 ps at SS and a hold slack of
+12.1 ps at FF.

Straps and configuration
------------------------

The macro has no strap pins. ``NUM_TILES`` is 16 in the hardened macro, and
the top level ties each tile's position straps (``edge_left`` high in tile
0, ``edge_right`` high in tile 15) with tie cells of its own. Nothing is set
from outside but the in-band configuration.

Configuration travels on the pixel stream. A beat accepted at a row boundary
with ``s_axis_tuser`` high starts a configuration packet, which ends with the
first beat that has ``s_axis_tlast`` high. Each beat carries one register
write in lane 0 bits 31:0, and every write goes to all tiles. Registers
cannot be read.

=================  =============================================  =========  ==========================
address            register                                       data bits  reset value
=================  =============================================  =========  ==========================
``16p + t``        ``VC[p][t]``, vertical tap ``t`` of pass p     9:0        256 for ``t`` = 2, else 0
``16p + 8 + t``    ``HC[p][t]``, horizontal tap ``t`` of pass p   9:0        256 for ``t`` = 2, else 0
``0x40``           ``ACTIVE_PASS``                                1:0        0
``0x41``           ``STRIP_WIDTH`` (``W``)                        10:0       512
=================  =============================================  =========  ==========================

The address is in bits 23:16 of the write and the data in bits 15:0. ``p``
is 0 to 3 and ``t`` 0 to 4. Coefficients are 10-bit two's complement with 8
fraction bits, and after reset every pass is the identity filter. A strip
width outside 8 to 1,024 and a write to any other address are ignored. A
packet takes effect for every row after it and for none before it, and the
cluster holds ``s_axis_tready`` low while it drains and applies the packet.
The full sequence is in the Cesme-STC interface, under Configuration.

Configuration lock (release 1.3)
--------------------------------

Release 1.3 adds ``CONFIG_LOCK`` at ``0x42``, data bit 0, reset value 0. The
system writes its configuration and then ``0x42`` with bit 0 set, as the last
write of the same packet or in a later one. From then on every configuration
packet is still accepted with its handshake, but none of its writes is
applied, so a line store that has lost its row count can no longer rewrite
the filter. Only reset clears the lock, and a write with bit 0 clear does
nothing. A packet taken under the lock does not wait for the ring, so the
next beat can be accepted two edges after the one at which the packet's last
write would have been sent (specification, Configuration lock). Release 1.2 ignores a write to
``0x42``. Software for release 1.2 that writes ``0x42`` with bit 0 set locks
release 1.3.

Release 1.3 is a metal-only change of release 1.2's top. The two releases
share the masks of the base layers: the same cells in the same places,
fill, taps and decaps included, and the same tile master. The pins, the
outline, the abstract (``views/cesme_stc.lef``) and the port list are those
of release 1.2, so the macro drops into the same place and the same
integration. The metal and via masks from M1 up differ in the ECO region at
the west end of the north strip (``runs/eco_lock.rst``). The lock flop is
stitched into top chain 35, which holds 655 flops in release 1.3 against 654,
and whose ``scan_out`` is inverted against release 1.2, so the test vectors
of that chain must be renewed. The top's timing views, netlist, parasitics
and GDS of release 1.3 come from the ECO's database and are listed in the
hand-off manifest beside those of release 1.2.

Spare cells
-----------

Both levels hold spare cells for a change in the metal layers alone, by the
plan in the specification (Floorplan, Spare cells). Each set holds one
``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``NAND3x1``, ``AOI22x1`` and ``BUFx2``,
two ``INVx1``, and a ``TIELOx1`` and ``TIEHIx1``, all RVT. Every tile holds 24
sets (192 spares), and the top holds 28 (224 spares). The tile's sets lie
in four bands of six across the core. The top has 18 sets along the north
strip and 8 in the south strip, where its registers lie, and one in each
side margin beside the reset registers there.

=====  ==================================================================  ======================
level  instances                                                           tie net of a set
=====  ==================================================================  ======================
tile   ``spare_NNN_<cell>_K``, ``spare_NNN_tie_lo``, ``spare_NNN_tie_hi``  ``spare_NNN_low``
top    the same names                                                      the same
=====  ==================================================================  ======================

A query for ``spare_*`` finds every spare, its tie cells and its tie net.
All spares are fixed and marked dont_touch, their outputs are open, and
their inputs, the spare flops' clock pins too, sit on their set's tie-low
net. The spare flops are on no scan chain. The spares add only leakage, a few
nW for each set at TT.

A metal-only change in a tile is made once in the tile master, so it holds
in all 16 tiles, and the tile's views and the top's timing must be renewed.
For a change, the spare pins are cut from their tie net and wired to the
new logic, and the outputs of the logic that is taken out are left open or
tied. The usual patterns are these:

- A changed enable or select takes the ``NAND2x1`` or ``NOR2x1`` of the set
  nearest the register, with an ``INVx1`` where the polarity is wrong.
- A mux bit is the ``AOI22x1`` with one ``INVx1`` on the select and one on the
  output.
- A new register bit with an enable is the ``SDFHx1`` with SE as the enable,
  SI as the new data and D from its own QN through an ``INVx1``. Its clock
  pin moves from the tie net to the nearest leaf net of the level's clock
  tree. The flop must keep its place on no chain, or the chain must be
  stitched again, and the test vectors renewed.
- A signal that needs inverting or driving takes the ``INVx1`` or ``BUFx2``.

A new connection is routed with the router's incremental mode on the routed
database, and the changed level is then signed off again with its GDS
streamed anew. The ``frozen`` check of sign-off can hold such a change to
the base layers (``base_layers``), with the used spares listed under its
``except``.

Known risks
-----------

The specification names four known risks (Known risks). The table gives the
worst slack of each risk's own path classes in the flat cluster, in
functional mode (``make check-flat-classes``, runs top-15 and tile-8), with
the other figures measured on it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 38 28

   * - risk
     - path class
     - measured (ps)
     - other figures, run and target
   * - The stall net reaching every tile in one cycle across the full width
     - stall distribution (374 paths)
     - setup +67.5 at SS and +236.2 at FF, hold +81.8 at SS and +30.5 at FF
     - Each tile's ``stall_in`` is on a net of its own: no top-level net
       joins two tiles but the 1,312 planned links (top-15,
       ``make check-links``). The ready input's own path, class south
       ports, reads +26.1 ps of setup at SS (top-15).
   * - Hold on the neighbour links, given differing tile clock latencies
     - neighbour links (1,624 paths), ring turns east and west (116 and 21)
     - hold +70.1 at FF and +168.6 at SS on the links, +108.7 and +80.7 at
       FF on the ring turns, setup +462.8 at SS on the links
     - Adjacent tiles' clock pins are 3.3 ps apart at SS and 4.0 ps at FF,
       limit 15 ps (top-15 and tile-8, ``make check-clock-tree-SS`` and
       ``-FF``).
   * - The 960-bit bus feeding through the north row
     - north ports (993 paths), ingress (976), pixel feedthrough (488)
     - setup +25.4, +366.5 and +493.8 at SS, hold +26.9, +38.9 and +81.5
       at FF, in that order
     - All 1,312 links, the 488 pixel feedthrough bits among them, stay in
       their channels. The longest is 1.30 times its channel width (limit
       1.5), and every pair of pins is straight across, 0 um apart (top-15,
       ``make check-links``, ``make check-pins``).
   * - The multiplier stages on the Vt mix
     - multiplier stages (9,184 paths)
     - setup +10.1 at SS and +403.7 at FF, hold +52.6 at SS and +21.8 at FF
     - The multipliers' cells are 1.56% SLVT (2,208 of 141,248 in the 16
       tiles). SLVT is 2.38% of the tile's cells, 0.04% of the top's and
       2.27% of the flat cluster's, limit 25% (tile-8 and top-15,
       ``make check-slvt``).

Open items
----------

- The early views keep the late views' pin capacitances and output
  transitions, which OpenSTA times at the upper end of each cell pin's
  capacitance range, and each of their delay tables keeps the late table's
  slope over load. The early values are a little smaller. On runs top-12
  and tile-5 (release 1.0.1) the output slews differed by up to 0.14 ps on
  the tile and 0.58 ps on the macro at FF, and a port buffer's input read
  0.44 fF early against 0.58 fF late. These figures were not measured again
  on top-14 and tile-7 or on top-15 and tile-8. The check reads each table at
  the level's own port load only.
- The top's sign-off, which times the tiles by their views, read the paths
  that start at a tile output 6 to 18 ps (median) better than flat timing,
  at SS for setup and at FF for hold (run top-12, ``runs/top_views.rst``).
  Its configuration takes one tile view a corner, the late one, so its hold
  on these paths leaves out the tile's earlier clock to output (up to
  11.5 ps at FF on tile-8, see `Timing views`_). Besides that, the view's
  arcs stand for a lumped load where the tile's port buffer drives a long
  strip net, and its setup and hold arcs are checks, which sign-off does not
  derate. Flat timing reads the tile netlist and parasitics and is the check
  of these paths. Their least margin there was +25.4 ps of hold at FF and
  +451.3 ps of setup at SS on run top-12. ``make flat-tile-outputs`` was not
  run on top-13, top-14 or top-15, so the comparison and these two figures
  were not renewed.
- The repair stage routes every signal net again. Since release 1.2 it
  routes and extracts its clock edits before its hold repair, so that it
  times its hold repair on its routed clock edits, and its final route keeps
  the wires of the clock nets whose cells did not change since. Between the
  stage's last timing and the extracted routes, hold at FF moved by -9.6 to
  +8.2 ps on the 2,977 endpoints that both timings list among the 3,000
  nearest their limit, 4 of them by more than 5 ps (top-15), against -6.6 to
  +13.8 ps and 332 such endpoints on top-14, and -26.3 to +11.4 ps on top-13.
  Keeping the wires of every net that the stage does not change did not
  reduce that on top-12 (``runs/top_views.rst``). The last stage times the
  extracted wires and swaps cells on them. On top-13 it also swapped three
  clock buffers on the launch path of the output stage's ``gen_skew[0]`` to
  their slower twin, which took two scan links from -8.4 ps at FF to
  +2.2 ps. On top-15 hold was +7.8 ps at FF on the extracted wires and
  +12.1 ps after threshold recovery, so the stage swapped no hold or clock
  cell.

Renewing the figures
--------------------

Each figure comes from one target on the final databases. Run the OpenROAD
and OpenSTA targets with ``OWN_THREADS=2`` and one at a time, and the scan
shift on the final netlists.

=================================================  ===================================================================
figures                                            how they are made
=================================================  ===================================================================
outline, signal pins, lanes, scan pins, supply     ``make handoff-pin-table``
straps
clock insertion, skew, adjacent tiles, top         ``make check-clock-tree-SS``, then ``make check-clock-tree-FF``,
level's own mean                                   and ``make check-clock-tree-bad`` to see the check fail on a bad input
reference of the port budgets, port registers'     ``signoff run signoff/cesme_stc.toml --only timing``, figures
spread                                             ``clock_arrival_clk_func_*_ns`` and the ``clocks`` check's items
static drop and power                              ``signoff run signoff/cesme_stc.toml --only power,ir``, and the
                                                   same for ``signoff/stc_tile.toml``
scan chain lengths and polarity                    ``make check-scan-flat SCAN_TILE_NETLIST=build/stc_tile/6_final.v
                                                   SCAN_TOP_NETLIST=build/cesme_stc/6_final.v``
flat setup and hold                                ``make check-flat-timing``
flat slack by path class, the known risks          ``make check-flat-classes``, then ``make flat-class-table``
SLVT share, links, pin alignment                   ``make check-slvt``, ``make check-links``, ``make check-pins``
paths from tile outputs, sign-off beside flat      ``make flat-tile-outputs``, then ``flow/checks/tile_output_table.py``
                                                   with sign-off's ``sta.tsv`` of func at SS and FF
late and early Liberty views of both levels        ``make check-handoff-liberty-SS``, then
against their own timing, clock tree path          ``make check-handoff-liberty-FF``, and
attributes, gaps between earliest and latest       ``make check-handoff-liberty-bad`` to see the check
                                                   fail on bad inputs
=================================================  ===================================================================
