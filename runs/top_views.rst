Top on tile views without the port load
========================================

Run top-12 builds the top again on tile views that leave out the tile's own
4 fF output load. The tile's constraints now keep that load in
``constraints/stc_tile_loads.sdc``, which the flow and both sign-off modes
source and the views' constraints do not. The tile database did not change
(tile-5 repeats tile-4, DEF and netlist equal), and its views changed only
in their clock-to-output arcs, 8.7 to 12.0 ps earlier at SS, 6.3 to 7.9 ps
at TT and 4.8 to 5.7 ps at FF. The top ran again from its floorplan, whose
inputs hold the tile's SS view.

Stages
------

=====================================  =========  =========
figure (ps)                            top-11     top-12
=====================================  =========  =========
setup WNS at SS, after the tree        +18.8      +11.6
hold WNS at FF, after the tree         +5.0       +5.0
setup WNS at SS, global route          +19.1      +11.7
hold WNS at FF, global route           +4.6       +5.0
cells new or resized by the repair     1,238      879
setup WNS at SS, final                 +21.9      +37.9
hold WNS at FF, final                  +9.3       +6.2
hold WNS at FF in shift, final         +7.8       +10.1
=====================================  =========  =========

The last stage (threshold voltage swaps on the extracted wires) swapped no
cell in top-12, since every slack was above its margins. Its endpoint slack
(``reports/6_final_endpoints.txt``) and sign-off's own (``sta.tsv``) agree
within 0.4 ps on the 2,979 hold endpoints at FF, in both modes, and within
1.9 ps on the 36 setup endpoints at SS, so the +6.2 ps of hold at FF is
well above the correlation error left between the two.

Sign-off with ``--record`` gave SIGNOFF PASS at both levels: the top with
setup +39.8 ps (``m_axis_tready`` into the output gate's enable at SS) and
hold +6.2 ps at FF (the scan path into ``tile_stall[1]_reg``, both modes),
and the tile as tile-4.

Paths from tile outputs
-----------------------

``make flat-tile-outputs`` times the worst flat path through each of the
2,224 tile outputs of the links, row feedthroughs and results to each
destination, and ``flow/checks/tile_output_table.py`` sets it beside
sign-off's own slack on the same path (``sta.tsv`` of func at SS for setup
and at FF for hold). A path into a tile ends at the tile's input pin in
sign-off and at a register inside the tile in flat timing, so both are
joined by the tile output and the receiving tile. Top-11 is sign-off's
record run on the views with the load, top-12 the run below::

   Paths from tile outputs, run top-11: sign-off's slack beside flat timing's (ps)
   check  class             paths  signoff     flat         flat-signoff  median
   setup  links               780    476.7    443.9     -33.0 to     -1.9    -5.5
   setup  row feedthroughs    776    470.1    475.7     -10.7 to     +6.0    -6.2
   setup  results             192    497.7    503.2      -8.7 to     +5.9    -0.8
   hold   links               780     71.0     52.9     -21.2 to     -5.6   -18.7
   hold   row feedthroughs    776     47.2     36.7     -20.1 to     -8.2   -17.7
   hold   results             194     33.2     22.3     -20.3 to     -9.0   -11.6

   Paths from tile outputs, run top-12: sign-off's slack beside flat timing's (ps)
   check  class             paths  signoff     flat         flat-signoff  median
   setup  links               780    494.6    451.3     -43.4 to    -13.3   -16.4
   setup  row feedthroughs    776    473.4    466.6     -21.3 to     -6.3   -17.7
   setup  results             192    537.7    529.8     -19.3 to     -6.3   -12.1
   hold   links               780     63.1     48.8     -15.8 to     +0.2   -13.8
   hold   row feedthroughs    776     42.5     37.4     -14.1 to     -3.5   -12.6
   hold   results             194     31.3     25.4     -14.5 to     -4.5    -6.5

Without the load, hold from sign-off moved about 5 ps closer to flat timing,
as much as the load was worth at FF, and setup moved about 10 ps further
from it, as much as the load had made sign-off pessimistic at SS. The two
still part by 6 to 18 ps (median) in every class, flat timing always the
worse, so they do not agree within the few ps of the reference register.
Every path keeps a large margin in both, the least being +25.4 ps of hold
flat (results) and +451.3 ps of setup.

One result path, from ``gen_tile[8].u_tile/res_out[7]`` into
``u_output_stage.gen_skew[0].value[7]_reg`` at SS, traced in both analyses
with the same top parasitics (sign-off's and the own checks' extraction give
the same figures here), arrives 7.9 ps later flat:

- 4.6 ps inside the tile. The view's arc (285.2 ps with the 5% derate) is a
  table of a lumped load, while the tile's ``BUFx2`` port buffer drives a
  long strip net whose resistance the flat delay calculation sees.
- 1.6 ps at the tile's clock pin, whose view is a lumped pin capacitance in
  place of the tile's root buffer and its wire.
- 1.5 ps on the strip net, driven in the view by the arc's output slew in
  place of the buffer.

Paths into a tile lose more, since the view's setup and hold arcs are
checks, which sign-off does not derate, while flat timing derates the
receiving tile's insertion (up to 147 ps at SS) and its input path by 5%.
For hold, the view holds one clock-to-output table an arc, filled with the
latest value, and the tile's own earliest clock to output is up to 10.6 ps
earlier at FF (``doc/integration.rst``, Open items). The causes lie in what
a Liberty view of a whole block can hold, so flat timing stays the check of
these paths (``make check-flat-timing``, ``make check-flat-classes``).

Keeping the wires of unchanged nets in the repair stage
-------------------------------------------------------

The repair stage routes every signal net again after its repairs, and hold
moved by up to 8.1 ps at FF from the stage's last timing to the final wires
in top-11 (-6.9 to +9.1 ps in top-12). A version of
``flow/top/eco.tcl`` that destroys only the wires of nets whose terminals
changed, nets with a pin on a new, moved or resized cell, and the scan
enable nets of the flops (the router otherwise stopped three times with
DRT-1231 on an untouched ``SE`` pin) was run on top-11's databases. It
routed with 0 violations and kept 14,452 of 16,121 nets and 441 of 497
clock nets as they were, but hold still moved by -8.0 to +6.1 ps (top-11:
-8.1 to +6.6), and setup by -25.8 to +4.9 ps (top-11: -25.6 to +4.2).

The worst endpoint, ``gen_tile[4].u_tile/scan_in[1]``, shows why. Its
capture clock at the tile pin came 8.1 ps later on the final wires. The
spine kept its wire shape for shape, but the router laid the pair net
``clock_pair_2_net2969`` beside it, which raised their coupling from 1.18 to
4.01 fF and the spine's delay to tiles 4 to 11 by 5.3 ps. The pair net's
own wire grew from 17 to 20 fF (2.2 ps). That pair net must be routed
again, since the column trim resized its loads and a strip tap moved behind
a new delay buffer, and the stage times it with the wires of the route
before. The movement therefore comes from the clock nets that the stage
changes, not from the ones it routes again unchanged. Routing and
extracting the trimmed clock nets before hold repair, or spacing rules
between the pair nets and the spine, would address it. Neither was built,
and the selective route did not go into the flow, since it gained nothing.
``TOP_ECO_HOLD_MARGIN_PS`` of 10 ps still covers the movement.
