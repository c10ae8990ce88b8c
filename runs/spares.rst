Spare cells (runs tile-8 and top-15)
====================================

Release 1.2 adds sets of spare cells to both levels, by the plan in the
specification (Floorplan, Spare cells). Each set holds a scan flop, a
NAND2, a NOR2, a NAND3, an AOI22, two inverters and a buffer, all RVT, with
a tie-low cell that holds every input and a tie-high cell kept for a change.
``flow/common/spare_cells.tcl`` puts them in after global placement, one
set to each bin of registers, and fixes them and marks them dont_touch once
they are legal.

Placement
---------

The registers are grouped into bands of 12 um in y and bins of 11 um (tile)
or 30 um (top) in x, and each bin takes one set at the middle of its
registers. The figures are those of ``make check-floorplan`` and of
``make own-floorplan`` on the final databases.

=====  ====  ======  =================  ==================  =================
level  sets  spares  share of cells      farthest register   farthest register
                     placed / final      placed              final
=====  ====  ======  =================  ==================  =================
tile   24    192     1.53% / 1.42%      13.2 um             13.2 um
top    28    224     2.78% / 1.97%      20.2 um             20.2 um
=====  ====  ======  =================  ==================  =================

The top's 28 sets are 18 along the north strip, 8 in the south strip and
one in each side margin, beside the tile reset registers there. Its share
of the final cells, 2.0%, is above the planned 1.5%, since the rule of 25 um sets the count along
strips of about 570 um. With bins of 30 um the farthest register at
placement is 20.2 um from a spare, so legalization and the later stages
have 4.8 um before the rule breaks.

The first top with spares (run top-15a) ended with two slew misses on the
final wires: the internal reset's inverter (INVx6) had moved to the south
strip and drove the north strip's reset buffers 101 um away, with 324.7 and
323.5 ps at their inputs against the 320 ps limit at SS. The repair stage
gives every buffer on a wire longer than 60 um the strongest buffer, and
now does the same for inverters (INVx11). Top-15 has no slew miss.

What sign-off says of the spares
--------------------------------

``signoff run --only equiv,structure,gatesim,rtl`` on the placed tile with
its spares (a copy of the tile's configuration that names ``4_place.odb``,
kept in the build folder) first stopped with a Yosys error: each set's tie
net had the name of its tie cell (``spare_000_tie_lo``), which Yosys can't
hold in one module. The nets are now ``spare_NNN_low``. After that all four
passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 11 s
   PASS  equiv        5 of 5 items passed, 19 s
   PASS  rtl          5 of 5 items passed, 26 s
   PASS  gatesim      22 of 22 items passed, 120 s

Sign-off's netlist for these checks drops cells that drive nothing, so its
counts hold no spare: 1,669 registers proved, as without spares, and no
constant output to list. The spares are therefore judged only by the
floorplan check. The full sign-off of tile-8 passed (30 checks), with
4.624 mW on the workload against tile-7's 4.628 mW, setup +8.8 ps and hold
+5.5 ps.

The top's tree stage then stopped at its first stage report: the report
took every register's clock arrival, and a spare flop's clock pin, tied low,
has none. The report now leaves out flops whose clock pin sits on a spare
tie net, and the own clock tree, flat timing and path class checks count
such flops apart from unclocked registers, which still fail them.

Checks and their bad inputs
---------------------------

The floorplan check holds each level to the plan: the cells of every set,
the 25 um rule for every register and every type, each input on its own
set's tie net, open outputs, the fixed and dont_touch state, supply pins on
their nets, and no spare on a chain. Its bad inputs, each of which it fails:

=====  ======================================  =============================================================
level  bad input                               failure
=====  ======================================  =============================================================
tile   spare flop's D taken off its tie net    ``input spare_000_sdfhx1_0/D is not tied by its set's tie cell``
tile   every set moved to the core's corner    ``bwd_halo_out[0]_reg lies 78.6 um from the nearest SDFHx1``
tile   a spare flop spliced into a chain       ``spare flop spare_000_sdfhx1_0 is on chain 1``
top    the north strip's middle set moved      ``u_ingress.gen_slice[3].own_lane[0]_reg lies 29.2 um from
       to the south-west corner                the nearest SDFHx1``
=====  ======================================  =============================================================

At the tile one moved set does not break the rule, since its neighbours lie
within 16 um of its registers, so the tile's bad input moves every set.
The scan shift check lists the spare flops off the chains and fails on a
tile netlist with a spare flop spliced into a chain (``spare flop
spare_000_sdfhx1_0 is on a chain``).

.. figure:: stc_tile_spares.png

   The routed tile of run tile-8 with a magenta marker of 2 um on each
   spare set (``make tile-image``): flops in red, other cells in orange.

.. figure:: cesme_stc_spares.png

   The routed top of run top-15 with a marker of 6 um on each spare set
   (``make top-image``): tiles in blue, the strips' cells in orange and red.

Not checked
-----------

No change has been made with the spares, so no metal-only ECO has been
routed or signed off with them.
