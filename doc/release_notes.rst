Cesme-STC release notes
=======================

Release 1.3.1
-------------

Release 1.3.1 changes the sign-off constraints and the documents. The RTL,
the flow's settings, the layouts and the ECO are those of release 1.3.

- Scan shift times ``scan_en``. The shift constraints of both levels held
  it at 1, so no path from ``scan_en`` to a scan flop's SE or a clock
  gate's test enable was timed in any mode. Shift now holds ``test_mode``
  alone, and ``scan_en`` has the tester's 2,000 ps at the top's pin and
  2,200 ps at the tile's, with a port entry in the tile's sign-off
  configuration. Sign-off's timed endpoints rose by exactly the enable pins
  (tile 7,076 to 8,804, top 15,339 to 17,886, ECO top 15,343 to 17,891), and
  a new own check, ``make check-scan-enable``, holds every enable pin to a
  timed setup and hold in the tile, the top and the flat cluster (run
  scan-1, ``runs/scan_enable.rst``). The worst shift setup is now the
  ``scan_en`` branch to tile 0, +3,096.5 ps at SS, and its worst hold is
  +13.4 ps at FF at the top and +11.8 ps in the tile.
- The hand-off shift constraints were written again. With the clock gates
  no longer held open, the mean clock arrival that the port budgets count
  from takes in the gated registers, so their reference register moved.
- The landing checks judge unconstrained endpoints in shift too.
- Documents: the minimum reset is 5 edges, not 4, because the top reads the
  tiles' outputs and must stay in reset until the tiles' flops have been
  reset once (specification, Minimum reset length). The interface now says
  when the beat after a packet's first beat is taken, which an output stall
  can put off, and states the latency bound's start, the end of the reset
  state at ``m_axis``, the end of the drain, the start of a packet that
  begins with the waiting beat, ``scan_in`` in functional use and the ports
  in test mode. The design already behaved so. The testbench's reset runs
  report resets of 4 to 8 edges with 5 the minimum; their stimulus and
  checks are unchanged, and the ECO's testbench patch still applies.

Sign-off
~~~~~~~~

The release build is a fresh clone of commit ``4fb0d99`` built from an
empty build folder. Tile and top came out as tile-8 and top-15, every
committed view equal, and the ECO took eco-4's spares and 37 nets with its
figures. That build's first ``make signoff SIGNOFF_FLAGS=--release`` failed
``record`` in the tile, whose timed endpoints and exceptions had changed as
intended, and the tops' ``levels`` check on the tile's verdict. The figures
were recorded with ``signoff run --record`` (the timing group, and size,
routing and power) on that build and committed with documents
(``da4b289``). A fresh clone of that commit, on a copy of the same build
folder, in which no stage ran again, was judged by one more ``make signoff
SIGNOFF_FLAGS=--release`` (run scan-2):

==============  ==========================================================================
configuration   verdict of ``signoff run --release`` in ``make signoff``
==============  ==========================================================================
stc_tile        SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
cesme_stc       SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna
cesme_stc_lock  SIGNOFF PASS cesme_stc_lock: 32 passed; not applicable: antenna, rebuilt
==============  ==========================================================================

The figures are those of tile-8, top-15 and eco-4: setup +8.8 ps and hold
+5.5 ps in the tile, +22.5 ps and +12.1 ps at the top, +21.5 ps and
+11.9 ps on the ECO's top, 83.054 mW and 83.061 mW. Every own check passed
but ``eco-check-own`` and ``eco-check-floorplan``, which fail on the spare
distance rule after the ECO, as in 1.3. The repair stage of this build
routed two nets more than in scan-1 (12,425 against 12,423) and its routes
differ, but every committed top view came out equal, so ``rebuilt`` passes
(``runs/scan_enable.rst`` narrows where the stage parts). The hand-off
manifests in ``runs/`` and the class table ``runs/flat_classes.rst`` are
this build's.

Left open in 1.3.1
~~~~~~~~~~~~~~~~~~

- The top's ``scan_en`` branch to tile 0 is a string of 33 buffers,
  4,263 ps from the pin at SS, because the flow cuts ``scan_en``'s setup and
  repair built its nets for slew alone. It meets scan shift by 3.1 ns. A
  tree built for delay needs a new top layout.
- The repair stage's nets that keep their wires after hold and setup repair
  differ between runs, and the final routes with them. The cause inside the
  repair commands was not found.
- The items left open in 1.3 stay open, but for the ``rebuilt`` failure,
  which this release build does not show, and ``own-checks-bad``, which
  passed whole.

Release 1.3
-----------

Release 1.3 adds the configuration lock (specification, Configuration
lock): a write to ``CONFIG_LOCK`` at ``0x42`` with bit 0 set makes every
later configuration packet leave the filter as it is until reset. It is the
first late functional change of the block, made as a metal-only ECO on the
routed top of release 1.2 with its spare cells. The base layers, the cells
and their places, fill, taps and decaps included, the pins, the outline
and the tile master are those of release 1.2, and ``rtl/``, ``tb/``,
``model/``, ``tests/cases/`` and the scripts that build release 1.2 are
unchanged, so ``make`` still rebuilds top-15's database exactly. The change
lives as patches in ``eco/``, applied to a copy in the build folder, and
``flow/eco`` turns release 1.2's final top into the ECO's (runs eco-1 to
eco-4, ``runs/eco_lock.rst``).

The release build is a fresh clone of commit ``ee93435`` with an empty
build folder, judged by one run of ``make signoff SIGNOFF_FLAGS=--release``,
which rebuilt release 1.2, applied the ECO and ran ``signoff`` on all three
configurations and every own check on both tops.

Sign-off
~~~~~~~~

==============  ==========================================================================
configuration   verdict of ``signoff run --release`` in ``make signoff``
==============  ==========================================================================
stc_tile        SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
cesme_stc       SIGNOFF FAIL cesme_stc: 31 passed; failed: rebuilt; not applicable: frozen, antenna
cesme_stc_lock  SIGNOFF PASS cesme_stc_lock: 32 passed; not applicable: antenna, rebuilt
==============  ==========================================================================

The tile rebuilt byte for byte as tile-8. The top's rebuild (run top-15r)
holds top-15's cells in the same places, but its repair stage routed 708
nets otherwise, so the committed views of top-15 differ from the rebuild's
in 33 entries of the SS view (0.51 ps on ``s_axis_tvalid``'s setup arc,
beside sign-off's 0.5 ps) and ``cesme_stc`` fails ``rebuilt``. Its other 31
checks pass: setup +22.0 ps, hold +12.1 ps, 83.054 mW. The ECO of the
release build (run eco-5) starts from top-15r. It used the same eleven
spares and routed the same 37 nets as eco-4, and ``cesme_stc_lock`` passes
every check under the release bars, its ``frozen`` table and goals
included: no cell added, removed, moved or resized, 37 nets rerouted (at
most 45), setup +21.4 ps, hold +11.8 ps, IR drop 1.05% and 83.062 mW (at
most 83.2 mW). Its record check passed against eco-4's figures.

``make signoff`` listed four steps as failed: ``signoff-top`` (its
``rebuilt`` check, above), ``eco-check-own``, ``eco-check-floorplan`` and
``own-checks-bad``. ``eco-check-own`` and ``eco-check-floorplan`` fail on
the spare distance rule alone (below). In
``own-checks-bad`` every bad input was caught, and the step then died with
exit 141 in ``check-pins-bad``, where ``grep | head`` took SIGPIPE under
make's pipefail; the recipes take ``grep -m`` since commit ``c44c3e5``.
Every other step passed in that run: the own checks of both tops with their
bad inputs, the flat path classes, the floorplan checks, scan shift through
all 36 chains of each top (chain 35 at 655 flops on the ECO), the
four-state reset with the lock known after reset, the views against each
top's own timing, the power breakdowns against sign-off's figures and the
slew guard. After the run, ``signoff run --record`` ran on each
configuration with the checks that give the recorded figures (bench, size,
routing, power, slack, exceptions, levels), not whole.

ECO
~~~

- Eleven spares of four sets at the west end of the north strip: the lock
  flop (``SDFHx1``, which stores the lock inverted) and ten gates, mapped by
  query from the resynthesized patch's cones (``runs/eco_lock.rst`` has the
  map). No cell is added, removed, moved or resized.
- The lock flop joins the free clock leaf nearest to it and is stitched into
  top chain 35 ahead of its nearest flop, so that chain holds 655 flops and
  its scan output is inverted against release 1.2 (review finding E1).
- The changed nets are routed alone, every other net held as a special net
  in a scratch session, and spliced back into the edited DEF. The router does
  not keep corner spacing to special wires, so the route runs in rounds with
  the router's own check over the region, which added six held neighbours:
  37 nets rerouted, two of them clock nets of the north strip (finding E3).
- The ECO writes its used-spare list and sets dont_touch and the fixed
  status again. The floorplan, scan, clock tree and power checks read the
  list (finding E2).
- Setup +21.5 ps at SS and hold +11.9 ps at FF on the extracted wires of
  the ECO, against +21.7 and +12.1 ps on top-15. The patch's own paths meet
  hold at FF by 15.4 ps, so no spare went in as delay. Workload power
  83.061 mW at TT, against the goal of 83.2 mW.

Left open in 1.3
~~~~~~~~~~~~~~~~

- The spare distance rule counted without the used cells fails on the
  ECO's top: registers lie up to 91.3 um from a free NOR2 (470 beyond
  25 um), 61.0 um from a free NAND3, 40.0 um from a free NAND2, 39.3 um from
  a free AOI22 and 33.7 um from a free ``SDFHx1``. Every set holds one cell
  of each type but the inverter, and the sets stand about 30 um apart, so a
  register beside a used set is always further than 25 um from the next
  cell of that type. The patch took the NOR2 of four neighbouring sets. The
  floorplan check reports this on the ECO's top, so ``eco-check-own`` and
  ``eco-check-floorplan`` are the two steps that ``make signoff`` lists as
  failed. A later release needs two cells of each used type in a set, or
  denser sets near the parser, to keep the rule after a change.
- Sign-off's DRC checked 674 of the 720 windows of eco-4's layout, in the
  default draw of its sign-off and 14 seeds of ``make drc-seeds``, with no
  marker outside the stock classes (``runs/drc_windows_eco.txt``). The seven
  seeds planned for the last 46 windows did not run in time, and eco-5's
  layout, which differs from eco-4's in the 708 nets of the repair stage,
  was checked by its default draw alone.
- ``make`` does not rebuild top-15 byte for byte: the repair stage of the
  rebuild routed 708 nets otherwise (12,440 nets rerouted and 503 clock nets
  kept, against 12,423 and 500 in top-15), for a reason not found. The
  committed top views are top-15's, so ``cesme_stc`` fails ``rebuilt`` on
  the rebuild.
- The ECO's final stage stops on a patch path under 5 ps of hold at FF or a
  slew miss, but inserts no spare delay itself; none was needed (+15.3 ps
  on eco-5).
- The items left open in 1.2 stay open, but for the metal-only ECO, which
  this release makes.


Release 1.2
-----------

Release 1.2 adds spare cells to both levels, so that a later functional
change can be made in the metal layers alone, and closes two flow items
that release 1.1 left open. The RTL, the outline, the tile grid, the pins
and the targets are those of release 1.1. The release build is a fresh
clone of commit ``0660c42`` built from an empty build folder (``make
tile-gds tile-views top-gds``). After the first build with spares (run
top-15a) had shown two slew misses on the final wires, the clone was
brought up to commit ``bf3bc05`` before its top's repair stage ran, so
that the stage took inverters on long wires to the strongest inverter; no
other stage's inputs differ between the two commits. The views were then
written and committed (``eb68e7f``), and the build was judged there by
``make signoff`` with ``SIGNOFF_FLAGS=--release``. Its runs are tile-8
and top-15.

Sign-off
~~~~~~~~

=========  =====================================================================================
level      verdict of ``signoff run --release``
=========  =====================================================================================
stc_tile   SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
cesme_stc  SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna
=========  =====================================================================================

Both levels are signed off, and the top holds the power goal of release
1.1: the cluster draws 83.054 mW on the workload at TT (at most 83.2 mW).

======================================  ==============  ==============  ==============
figure                                  stc_tile        cesme_stc       release 1.1
======================================  ==============  ==============  ==============
setup slack, worst mode and corner      +8.8 ps         +22.5 ps        +6.8 / +21.5 ps
hold slack, worst mode and corner       +5.5 ps         +12.1 ps        +4.4 / +10.3 ps
static IR drop, worst rail              0.37%           1.05%           0.37% / 1.05%
power, workload at TT                   4.624 mW        83.054 mW       4.628 / 83.106 mW
cells (placed, without taps and fill)   13,511          11,389 own      13,266 / 11,188
spare cells                             192             224             none
======================================  ==============  ==============  ==============

``make signoff`` ran every own check on the same databases, each with its
bad-input run. It listed two steps as failed, both on the spare flops,
whose clock pins are tied low: the clock tree check stopped on their
infinite arrival (``own-checks``), and the power breakdown on "24 registers
not reached from clk" (``power-breakdown`` and its bad-input run). Both
checks were fixed to count such flops apart (commits ``8b4ea3f`` and
``e7e7932``, which change only those checks), and ``make own-checks`` and
``make power-breakdown power-breakdown-bad`` and the clock tree check's
bad-input run then passed on the same databases: flat timing, clock insertion 467.3 ps and skew 44.9 ps at SS,
adjacent tiles 3.3 ps, SLVT 2.27% flat, links, pins, floorplan and spare
targets, and the power sums of 4.624 and 83.054 mW. Every other step
passed in that run: the flat path classes, the floorplan checks with their
five bad inputs, scan shift through all 36 chains, the four-state reset,
the late and early views against each level's timing, and the slew guard
of ``make check-vt-guard``.

Sign-off's DRC of top-15 ran on all 720 of the die's windows, in the
default draw of the release sign-off and 21 further seeds that ``make
drc-seeds`` planned, with no marker outside the stock classes
(``runs/drc_windows.txt``). Seed 75591 ran in a folder of its own beside
the other planned runs, so that all finished sooner, and the coverage check
fails as it must with seed 7920 left out.

``signoff lock`` passes, and the CI (``.ci/run``, which calls ``make ci``)
passed from a fresh clone of commit ``cc8e105`` with an empty HOME: ``ci:
10 passed, 0 failed``. Later commits change documents and records only.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- Spare cell sets in both levels (specification, Floorplan, Spare cells):
  a scan flop, NAND2, NOR2, NAND3, AOI22, two inverters and a buffer, all
  RVT, with a tie-low cell on every input and a tie-high cell kept for a
  change. They go in after global placement, one set to each bin of
  registers, and are fixed and dont_touch once legal. The tile holds 24 sets
  (192 spares) and the top 28 (224 spares), and every register lies within
  13.2 um (tile) and 20.2 um (top) of a spare of every type (at most 25 um). The spare
  flops' clock pins are tied low, so they draw no clock power and are no
  sinks of the tree, and they stay off the scan chains
  (``runs/spares.rst``).
- The floorplan check holds both levels to the spare plan, and fails on a
  floating spare input, on moved sets and on a spare flop in a chain. The
  scan shift check lists the spare flops off the chains and fails on one
  spliced into a chain.
- Threshold recovery reads its worst slack by path search. OpenSTA's
  worst-slack call read slack stored on endpoints whose required time stays
  0 after a cell swap (the -728.9 ps of release 1.1's log), and the top's
  hold ECO stage now takes its slack figures and clock-swap decisions the
  same way. The slew guard's count was found to follow the swaps, and
  ``make check-vt-guard`` shows it stopping a recovery in which one driver
  takes its weakest twin. Both stages gave byte-identical databases to
  release 1.1 on its layouts.
- The top's repair stage routes and extracts its clock edits (column buffer
  trims, strip delay buffers) before its hold repair, and the final route
  keeps those clock wires. On top-14's databases the hold endpoints at FF
  that moved by more than 5 ps from the stage's last timing to the final
  wires fell from 332 to 6 of the nearest 3,000 (``runs/top_repair.rst``).
  The stage takes about 25 minutes instead of 10. The hold ECO stage's
  launch clock swaps are kept in the flow but were not used.

Left open in 1.2
~~~~~~~~~~~~~~~~

- No functional change has been made with the spare cells, so no metal-only
  ECO has been routed or signed off with them. The tile's floorplan check
  can't fail on one moved set, since its neighbours lie within 16 um of its
  registers, so the tile's bad input moves every set and the top's moves one.
- The top's spares are 2.0% of its cells against about 1.5% planned, since
  the 25 um rule along its two strips of about 570 um needs 28 sets.
- The top's strip match still runs on the global route's estimate. On the
  repair stage's routed clock the strip groups read -8.6 to +22.1 ps short
  of their target at SS, and the flat skew is 44.9 ps at SS.
- The repair stage's retry after DRT-1231 has not run on any layout.
- The top's early views lie up to 112.5 ps before its late views at SS
  (``m_axis_tlast``), against 100.5 ps in release 1.1, for the reason given
  there. The views pass their check.
- Sign-off's tile views against flat timing on paths from tile outputs, the
  planted TLAST fault that the ``config`` run misses, and the missing metal
  fill, as in 1.1 (README, Open items).


Release 1.1
-----------

Release 1.1 recovers workload power at the causes that the breakdown of
release 1.0.1 found (``runs/power.rst``), and adds timing views for the
early analysis. The RTL, the outline, the tile grid, the pins and the
neighbour pin alignment are those of release 1.0.1, and so are the targets.
The release build is a fresh clone of commit ``67ba051`` built from an empty
build folder (``make tile-gds tile-views top-gds``), brought up to commit
``d167293``, which changes only the committed views and the list of open
sign-off items, and judged there by ``make signoff`` with
``SIGNOFF_FLAGS=--release``. Its runs are tile-7 and top-14.

Sign-off
~~~~~~~~

=========  =====================================================================================
level      verdict of ``signoff run --release``
=========  =====================================================================================
stc_tile   SIGNOFF PASS stc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
cesme_stc  SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna
=========  =====================================================================================

Both levels are signed off, the top with its new goal: the cluster draws
83.106 mW on the workload at TT (at most 83.2 mW, 10.1% below release
1.0.1). Every own check of ``make signoff`` passed on the same databases,
each with its bad-input run (``signoff: every step passed``), and ``make
power-breakdown`` adds up to sign-off's figures.

======================================  ==============  ==============  ==============
figure                                  stc_tile        cesme_stc       release 1.0.1
======================================  ==============  ==============  ==============
setup slack, worst mode and corner      +6.8 ps         +21.5 ps        +13.8 / +39.8 ps
hold slack, worst mode and corner       +4.4 ps         +10.3 ps        +4.6 / +6.2 ps
static IR drop, worst rail              0.37%           1.05%           0.43% / 1.16%
power, workload at TT                   4.628 mW        83.106 mW       5.07 / 92.5 mW
cells (placed, without fill)            13,266          11,188 own      13,269 / 14,629
======================================  ==============  ==============  ==============

Sign-off's DRC of the new top ran on 697 of the die's 720 windows, in the
default draw of the release sign-off and 16 further seeds, with no marker
outside the stock classes (``runs/drc_windows.txt``).

Changes since 1.0.1
~~~~~~~~~~~~~~~~~~~

- Hold repair takes the kit's RVT hold cells, HB1xp67 in the tile and
  HB1xp67 to HB4xp67 in the top, with a second pass of plain buffers where
  their steps can't close a path. Every hold buffer of 1.0.1 was a BUFx2
  (4.70 mW of the cluster).
- A threshold recovery moves LVT and SLVT cells with setup slack to spare to
  RVT on the extracted routes, and then SLVT cells that cannot go to RVT to
  LVT: the tile's new stage ``6_3_power`` after an extraction of its
  detailed route (10 ps margin), and the top's hold ECO stage (20 ps margin,
  and no driver whose output slew is over 220 ps). Clock tree cells keep
  their flavour.
- The tile's clock leaves are SLVT BUFx6f instead of BUFx12f, and its root,
  trunk and branch buffers LVT instead of SLVT. The top's strip leaves are
  RVT BUFx4 instead of LVT BUFx8, and its strip branches RVT.
- The top's hold ECO stage swaps buffers of a launch register's clock path
  to their slower twin where hold is still short at FF (used in top-13, not
  needed in top-14).
- Early-analysis Liberty views of both levels at every corner, beside the
  late ones (``doc/integration.rst``, Timing views), checked by ``make
  check-handoff-liberty`` against each level's earliest timing.
- ``make power-breakdown`` prices each level by group, unit and idle
  clocking, holds the sum to sign-off's figure within 1%, and is a step of
  ``make signoff``.
- The plan changes were reviewed before they were built (``doc/design_review.rst``,
  P1 to P5). The clock gate on the pixel feedthrough was not built (P1).

Left open in 1.1
~~~~~~~~~~~~~~~~

- Sign-off's DRC on 697 of the top's 720 windows. The other 5 seed runs
  that ``make drc-seeds`` plans for top-14 were not run.
- The top's early views lie up to 100.5 ps before its late views at SS
  (``m_axis_tlast``), against 41.4 ps in release 1.0.1. The latest arc
  starts at the reset synchronizer's last stage, whose port gate holds the
  outputs low until reset ends, and the earliest at the output register
  (``doc/integration.rst``, Timing views). The views pass their check.
- Threshold recovery's log prints a wrong worst setup slack after some
  rounds, since OpenSTA's worst-slack call does not follow the cell swaps.
  Its put-back searches paths and reads the right slack (README, Open
  items).
- Sign-off's tile views against flat timing on paths from tile outputs, the
  planted TLAST fault that the ``config`` run misses, and the missing metal
  fill, as in 1.0.1 (README, Open items).

Release 1.0.1
-------------

Release 1.0.1 is the 16-tile cluster as an ASAP7 hard macro at 1.125 GHz,
built from the RTL frozen in commit ``1a6801a``. It keeps release 1.0's RTL,
outline and pins, and gives the integrating engineer tile views without the
tile's own port load, top views written from the flat cluster, a top built
and signed off on the new tile views, and sign-off's DRC on further windows
of the die. The release build is a fresh clone of commit ``65e245d``, built from an
empty build folder with ``make all`` and judged by ``make signoff`` with
``SIGNOFF_FLAGS=--release`` at commit ``5ef3a35``, which adds only the
sign-off record, so that its two sign-off steps are ``signoff run
--release`` of both levels. It gave the same DEF and netlists as the runs
of record. Its runs are tile-5 for the tile and top-12 for
the top.

Signed off
~~~~~~~~~~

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
setup slack, worst mode and corner      +13.8 ps        +39.8 ps
hold slack, worst mode and corner       +4.6 ps         +6.2 ps
static IR drop, worst rail              0.43%           1.16%
power, workload at TT                   5.07 mW         92.5 mW
cells (placed, without fill)            13,269          14,629 own
======================================  ==============  ==============

The own checks of ``make signoff`` passed on the same databases: flat
timing of the whole cluster in both modes at SS and FF, flat timing by path
class, clock insertion, skew and adjacent tiles, SLVT share, neighbour links,
pin alignment, floorplan targets, scan shift through all 36 chains of the
routed netlists, the four-state reset simulation, and the Liberty views of
both levels against their own timing, each with its bad-input run. The
figures are in the README. Sign-off's DRC of the top, with the default draw
of the record run and 20 further seeds, checked every one of the die's 720
windows, with no marker outside the stock classes (``runs/drc_windows.txt``).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The tile's timing views are written without the tile's own 4 fF output
  load, which 1.0's views counted in every clock-to-output arc (8.7 to
  12.0 ps at SS, 4.8 to 5.7 ps at FF). The load stays in the flow's and
  sign-off's constraints (``constraints/stc_tile_loads.sdc``). The tile's
  layout did not change.
- The top was built again from its floorplan on those views (run top-12,
  ``runs/top_views.rst``), and signed off on them.
- The top's Liberty views are written from the flat cluster, so their clock
  tree path attributes count the tiles' insertion (427.0 ps at most at SS,
  was 280.9 ps), and their scan arcs follow the tiles' own timing.
- ``make check-handoff-liberty`` compares the views of both levels with
  OpenSTA's path reports on the level itself (the tile alone, the top as
  the flat cluster), and is a step of ``make signoff``. Every arc agrees
  within 0.001 ps.
- The netlists left ``views/``. ``make handoff`` still writes them, and
  ``runs/handoff_manifest.csv`` lists each with its size and SHA-256.
- A planted fault delays tile 0's own stall register by an edge
  (``one_tile_stall_register_late``). The testbench catches it on the data.
- ``make drc-seeds`` and ``make drc-windows`` run sign-off's DRC with seeds
  chosen to draw the windows that earlier runs left out, and table the
  windows that each run checked (``runs/drc_windows.txt``).

Hand-off
~~~~~~~~

``make handoff`` writes the GDS, LEF, netlists (logical and for LVS), SDC
of each mode, SPEF at SS and FF and Liberty at SS and FF of both levels,
the flat cluster's timing reports and the tile pin plan table, with a
manifest. LEF, Liberty and SDC are committed in ``views/``, and the pin plan
in ``doc/pin_plan.csv``, and sign-off's ``rebuilt`` check held them to the
release build. Every hand-off file of the release build is listed with its
size and SHA-256 in ``runs/handoff_manifest.csv``, the netlists, GDS and
SPEF among them. ``doc/integration.rst`` is for the engineer who places the
macro.

Left open
~~~~~~~~~

The README's Open items list what this release leaves open, each with the
run that shows it: the gap between sign-off and flat timing on
paths from tile outputs, the views' single clock-to-output table, the hold
movement of the repair stage's route, a weakness of the planted faults,
and the missing metal fill.
