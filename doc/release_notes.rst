Cesme-STC 1.0 release notes
===========================

Release 1.0 is the 16-tile cluster as an ASAP7 hard macro at 1.125 GHz,
built from the RTL frozen in commit ``1a6801a`` and the flow of commit
``9306043``. The release build is a fresh clone of that commit, built from
an empty build folder with ``make all``, judged by ``make signoff`` and by
``signoff run --release`` of both levels at commit ``3691a05`` (which adds
only renewed views, checks and the record of run top-11), and handed off
with ``make handoff``. Its runs are tile-4 for the tile and top-11 for the
top.

Signed off
----------

Both levels give SIGNOFF PASS under the release bars, in both modes (func
and shift) at SS, TT and FF:

=========  =================================================================
level      verdict of ``signoff run --release``
=========  =================================================================
stc_tile   SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
cesme_stc  SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna
=========  =================================================================

======================================  ==============  ==============
figure                                  stc_tile        cesme_stc
======================================  ==============  ==============
setup slack, worst mode and corner      +13.8 ps        +23.0 ps
hold slack, worst mode and corner       +4.6 ps         +5.9 ps
static IR drop, worst rail              0.43%           1.16%
power, workload at TT                   5.07 mW         92.5 mW
cells (placed, without fill)            13,269          14,571 own
======================================  ==============  ==============

The own checks of ``make signoff`` passed on the same databases: flat
timing of the whole cluster in both modes at SS and FF, flat timing by path
class, clock insertion, skew and adjacent tiles, SLVT share, neighbour links,
pin alignment, floorplan targets, scan shift through all 36 chains of the
routed netlists, and the four-state reset simulation, each with its
bad-input run. The figures are in the README and in
``runs/top_closure.rst``.

What changed since the last recorded top
----------------------------------------

Runs top-10 and top-11 (``runs/top_closure.rst``) closed the flat cluster's
setup miss on ``m_axis_tready``. The top's chains now start beside their
ports, the repair stage times its repairs against the final port reference
and the legal places of its new cells, and a last stage swaps threshold
voltages on the extracted wires, where its timing and sign-off's agree within
1 ps on internal paths and 2 ps on port paths at FF.

Hand-off
--------

``make handoff`` writes the GDS, LEF, netlists (logical and for LVS), SDC
of each mode, SPEF at SS and FF and Liberty at SS and FF of both levels,
the flat cluster's timing reports and the tile pin plan table, with a
manifest. The reviewable views are committed in ``views/`` and
``doc/pin_plan.csv``, and sign-off's ``rebuilt`` check held them to the
release build. Every hand-off file of the release build is listed with its
size and SHA-256 in ``runs/handoff_manifest.csv``, the GDS and SPEF among
them. ``doc/integration.rst`` is for the engineer
who places the macro.

Left open
---------

Each item below is also in the README, with the run that shows it.

- The tile's Liberty views (``build/stc_tile/views``, ``views/stc_tile_*.lib``)
  count the tile's 4 fF port load in every clock-to-output arc, about 10 ps
  at SS, and the top adds its own wire and pins on top. The top's sign-off on
  paths that start at a tile output (neighbour links, results) is therefore
  pessimistic for setup and optimistic for hold by about that much. Flat
  timing reads the tile's netlist and parasitics, not its views, and passes
  on those paths: hold from a tile output into the output stage reads up to
  11.5 ps worse flat than at sign-off and keeps +27.9 ps or more
  (``runs/top_closure.rst``).
  A ``set_load 0`` after the port constraints left the views unchanged, and
  views without the load, with the top built again on them, were not made.
- The top's Liberty view agrees with the flat cluster on every stream port
  and ``rst_n`` (0.00 ps), but its clock tree path attributes leave out the
  tiles' own insertion (280.9 ps against 433.7 ps flat at SS) and its scan
  port arcs differ by up to 30.3 ps (``make check-handoff-liberty``, which
  fails on it). The clock insertion for the chip's tree is in
  ``doc/integration.rst``.
- Sign-off's DRC draws 144 of the die's 720 windows a run. The release
  build ran it with the default draw and with ``--seed 2`` and ``--seed 3``:
  about 261 distinct windows of the 720 between them, each located by its clip to 1 um (``runs/drc_windows.txt``, by
  ``flow/checks/drc_windows.py``). The other windows were not checked.
- The repair stage routes every signal net again, and from its last timing
  to the final wires hold moves by up to 8.1 ps, mostly in capture clocks,
  since the clock nets are routed again too (``runs/top_closure.rst``).
  Keeping the unchanged clock nets' wires was not tried. The last stage
  times the final wires, and it and sign-off agree within 1 ps except on
  port paths at FF (2 ps), where the two take different reference registers.
- The planted fault that drops TLAST in a skid entry is caught by eight
  testbench runs but not by the ``config`` run, whose traffic never holds a
  TLAST beat in the second skid entry. The fault that freezes the stall on
  the fifth edge is caught by the ``s_axis_tready`` timing rule at the port;
  a variant that keeps ``s_axis_tready`` on time and delays only the tiles was
  not planted.
- The GDS holds filler, decap and tap cells but no metal fill: the ASAP7
  platform in this flow has no fill rules, and its deck has no density rule.
