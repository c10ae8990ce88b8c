Workload power by group, unit and idle clocking
===============================================

Release 1.0.1 is signed off at 92.5 mW for the cluster on the testbench's
workload at TT: 5.07 mW for the tile, counted once for each of the 16 tile
instances, and 11.34 mW in the top's own cells. This record splits that
figure three ways on the routed databases of runs tile-5 and top-12, to find
what release 1.1 can remove.

``make power-breakdown`` prices each level in an OpenSTA session of its own
(``flow/checks/power_breakdown.tcl``, OpenROAD with 4 threads). A session
reads the TT Liberty of all three flavours, the level's final database, and
from that level's sign-off run the TT parasitics, the port drivers and loads
and the workload's activity, and writes a row for every instance.
``flow/checks/power_table.py`` then builds the tables below and fails when a
sum misses sign-off's figure by more than 1%, on a missing input or on a
line it cannot read. The rows fail on an activity line they cannot read, an
activity that matches no pin and a pin left without activity.
``make power-breakdown-bad`` cuts the tile's activity file off in line 20001
and raises sign-off's tile figure by 10%, and both runs fail as they must::

   FAIL: unparsed activity line 20001: set "::so::activity(_16652_.B)" {3.94725
   FAIL: 25003 pins without the workload's activity
   power rows stc_tile: FAIL (8.0156 mW, 1669 registers, 161 clock cells, 20000 activities of 20001 lines, 25003 pins unannotated)
   FAIL: tile sums to 5.070 mW, sign-off reports 5.577 mW (-9.08%)

The inputs, with the first 16 digits of their SHA-256 digests, were
build/stc_tile/6_final.odb (4c23d52ab3eb5cc9), build/cesme_stc/6_final.odb
(6dcccc2e24317708), the TT SPEF of the tile (66ce470bda3e61ba) and of the
top (be00534f15f4dff1), the activity of the tile (34cee0a710914668) and of
the top (2c99bf5603cde435), and the tile's TT view (37beae145490c8b4).

Reconciliation
--------------

The rows add up to sign-off's figures to the last digit shown:

===============================  ======  ========
sum (mW)                         rows    sign-off
===============================  ======  ========
tile                             5.070   5.070
top's own cells                  11.343  11.343
cluster, top and 16 tiles        92.469  92.469
tile clock cells                 0.962   0.962
tile registers                   2.091   2.091
tile logic                       2.017   2.017
top clock cells                  3.447   3.447
top registers                    4.706   4.706
top logic                        3.190   3.190
===============================  ======  ========

Neither session defines a clock, as in sign-off's, so OpenSTA's own report
has an empty clock row. The tile's ``report_power``::

   Group                  Internal  Switching    Leakage      Total
   Sequential           1.8195e-03 2.6383e-04 7.5354e-06 2.0909e-03  41.2%
   Combinational        1.5077e-03 1.4486e-03 2.3196e-05 2.9795e-03  58.8%
   Clock                0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00   0.0%
   Total                3.3272e-03 1.7124e-03 3.0731e-05 5.0704e-03 100.0%

Our clock network is traced instead, from the clock port through every cell
it reaches down to the register and tile clock pins. It finds the same cells
as sign-off's clock group, 161 in the tile and 559 in the top.

The top reads the tile's view with its clock-to-output arcs as
combinational. Read as written (``rising_edge``), OpenSTA drops the
annotated activity of the 384 nets behind the tile outputs and the top's
own cells come to 10.923 mW, 0.42 mW short, mostly in the 98 BUFx12f
placement buffers behind the result outputs.

Clock pin power of a register is the tool's figure, not an estimate. Each
register is priced a second time with only its clock pin toggling, every
other pin kept at its duty with zero density, which leaves exactly the
Liberty internal power of the clock pin. A ``res_ft_out`` register, whose D
and QN never toggle, shows the same 1.417 uW both ways. A register whose
data toggles, such as ``pix_ft_out``, has 1.285 uW on its clock pin, because
the clock pin's tables depend on the state of D and QN. A share taken from
``res_ft_out`` alone would overstate such registers by about 10%.

By group
--------

Rows in mW. Clock wires are the switching power of the clock nets, and
leakage is that of every cell. The cluster column is the tile times 16.

============================  =====  =====  =====  =====  =======  ======
group, tile                   cells  LVT    RVT    SLVT   total    x16
============================  =====  =====  =====  =====  =======  ======
clock buffers                 102    0      0      0.418  0.418    6.687
clock gates                   59     0      0.026  0      0.026    0.421
clock wires                          0      0.008  0.503  0.511    8.176
register clock pins           1669   1.190  0      0.076  1.266    20.250
register internal, other             0.499  0      0.055  0.554    8.862
register outputs                     0.225  0      0.039  0.264    4.221
logic                         9643   1.298  0      0.060  1.359    21.738
hold buffers hold*            843    0      0.175  0      0.175    2.795
placement buffers place*      504    0.268  0      0.049  0.317    5.067
port buffers input*, output*  331    0.141  0      0.007  0.148    2.362
other repair buffers          118    0.003  0      0      0.003    0.054
leakage                              0.017  0      0.014  0.031    0.492
total                                3.641  0.209  1.220  5.070    81.126
============================  =====  =====  =====  =====  =======  ======

============================  =====  =====  =====  =====  =======
group, top                    cells  LVT    RVT    SLVT   total
============================  =====  =====  =====  =====  =======
clock buffers                 513    1.884  0      0.003  1.887
clock gates                   46     0      0.048  0      0.048
clock wires                          1.450  0.061  0      1.511
register clock pins           2483   2.689  0.015  0.002  2.706
register internal, other             1.432  0.002  0      1.434
register outputs                     0.558  0.002  0      0.559
logic                         3624   0.444  0      0      0.444
hold buffers hold*            6269   0      1.906  0      1.906
placement buffers place*      386    0.337  0      0      0.337
port buffers input*, output*  1232   0.469  0      0      0.469
other repair buffers          76     0.030  0      0      0.030
leakage                              0.012  0      0      0.013
total                                9.304  2.034  0.005  11.343
============================  =====  =====  =====  =====  =======

The clock network with the registers' clock pins takes 2.22 mW of the tile
and 6.15 mW of the top, 41.7 mW (45%) of the cluster. Hold buffers take
4.70 mW of the cluster. In the top, 5,159 of the 6,269 sit between the
``s_axis_tdata`` ports and the ingress lane registers (1.715 mW), about
five for each bit. In the tile, 183 sit on ``pix_in`` and 183 on
``pix_ft_in`` (0.131 mW together), and most of the rest on the column links
and scan links.

By unit
-------

Registers and clock gates take the unit in their names. Synthesis names a
register after the net that it drives, so the ring node's ``write_data`` and
``write_valid`` registers carry the coefficient bank's prefix, and the
vertical filter's result and valid registers carry the names
``bwd_halo_out`` and ``u_horizontal_window.vertical_valid``. Every other
cell takes the unit of the registers, clock gates and tile pins that its
output reaches through other such cells, the unit with the most of them
where it reaches several (59 cells in the tile, 319 in the top), and a cell
that reaches none takes the unit of what drives it. No cell was left
unassigned. In the top, 124 scan and test buffers and 648 tie cells form
rows of their own, with no dynamic power.

======================  =====  =========  ==========  ============  =====  ======
unit, tile              cells  registers  clock pins  hold buffers  total  x16
======================  =====  =========  ==========  ============  =====  ======
input and feedthroughs  899    136        0.181       0.131         0.652  10.426
vertical filter         3867   279        0.378       0.002         1.063  17.015
window and halo         1544   385        0.221       0.020         0.541  8.649
horizontal filter       5232   335        0.456       0.001         1.533  24.525
coefficient bank        1502   514        0.004       0.002         0.259  4.149
ring node               123    20         0.026       0.019         0.095  1.513
clock tree              102    0          0           0             0.928  14.850
======================  =====  =========  ==========  ============  =====  ======

======================  =====  =========  ==========  ============  =====
unit, top               cells  registers  clock pins  hold buffers  total
======================  =====  =========  ==========  ============  =====
ingress                 9806   1475       1.895       1.829         5.797
parser and ring master  386    82         0.112       0.010         0.212
stall and reset         164    43         0.061       0.002         0.064
output stage            2988   883        0.639       0.065         1.932
clock tree              513    0          0           0             3.338
======================  =====  =========  ==========  ============  =====

By idle clocking
----------------

A register is clocked in half as many cycles as its clock pin toggles, and
its output changes in as many cycles as its QN toggles. The idle share is
the part of the clocked cycles in which D already equals Q, weighted by
clocked cycles over the group, and its cost is that share of the group's
clock pin power, taken register by register. The tile rows are tile 0, in
the north row.

====================================  =====  =========  ======  ==========  =========  =====
registers, tile                       flops  clocked %  idle %  clock pins  idle cost  x16
====================================  =====  =========  ======  ==========  =========  =====
pixel register                        61     100.0      56.8    0.082       0.046      0.741
pixel feedthrough                     61     100.0      57.3    0.079       0.045      0.726
result feedthrough                    12     100.0      100.0   0.017       0.017      0.272
reset and stall                       2      100.0      100.0   0.003       0.003      0.046
vertical filter pipeline              262    100.0      81.2    0.356       0.292      4.674
left halo                             32     0.5        100.0   0.000       0.000      0.003
right halo                            64     0.4        77.6    0.000       0.000      0.004
window shift register                 64     97.4       69.6    0.082       0.058      0.926
taps                                  82     100.0      70.9    0.117       0.082      1.315
horizontal filter pipeline            321    100.0      79.2    0.437       0.350      5.599
coefficient registers                 400    0.3        99.2    0.001       0.001      0.022
active coefficient set                100    0.5        98.6    0.001       0.001      0.012
all 1,669 registers                                             1.266       0.960      15.367
====================================  =====  =========  ======  ==========  =========  =====

In the top, the ingress lanes and skew register (1,440 flops) are 56% idle
for 1.039 mW, the output stage's skew, skid entries and output register
64% for 0.397 mW, and the tile stall and reset registers 100% for
0.045 mW, of 1.662 mW for all 2,483 registers.

The halo and coefficient registers sit behind their clock gates, so they
are clocked in under 1% of the cycles and their idle clocking costs almost
nothing. Most of the idle cost is in data registers whose bits simply
repeat, about 57% of them with pixel data and about 80% in the filter
pipelines, whose upper bits follow the sign. Only finer clock gating could
take that, and it was not tried.

The feedthroughs depend on the row. The top ties the south tiles'
``pix_ft_in`` low with 488 TIELO cells and the north tiles' ``res_ft_in``
with 96, and the top's activity at those tile pins is zero. The north
tiles' ``pix_ft_in`` and the south tiles' ``res_ft_in`` toggle. With the
tile 0 figures of each register's clock pins:

==================  =====  ======  ================  ==========
register            row    idle %  idle cost a tile  eight tiles
==================  =====  ======  ================  ==========
pixel feedthrough   north  57.2    0.045             0.362
pixel feedthrough   south  100.0   0.079             0.632
result feedthrough  north  100.0   0.017             0.136
result feedthrough  south  63.7    0.011             0.087
==================  =====  ======  ================  ==========

So 0.77 mW of clock pin power goes to feedthroughs with a constant input.
The signed-off figure counts tile 0 sixteen times, so it holds 0.27 mW of
that (the result feedthrough) and none of the pixel feedthrough's share.

What-ifs
--------

The same sessions swap cells in memory, price the level with the same
activity on every pin and swap them back, and the level's total must come
back to within a millionth. They ignore timing, slew and placement, so they are
estimates only, and what-ifs on the same cells do not add up. Totals in mW:

=====================================================  =====  ======  =======
what-if, tile                                          swaps  total   change
=====================================================  =====  ======  =======
SDFH registers LVT to RVT                              1569   4.9715  -0.0989
clock tree SLVT to LVT                                 102    4.9737  -0.0966
clock leaves BUFx12f to BUFx6f                         85     4.9628  -0.1076
hold buffers BUFx2 to HB1xp67                          843    4.9975  -0.0728
the four above together                                2599   4.6957  -0.3746
every LVT cell to RVT                                  11855  4.8560  -0.2143
every cell to RVT                                      12367  4.6737  -0.3967
=====================================================  =====  ======  =======

=====================================================  =====  =======  =======
what-if, top                                           swaps  total    change
=====================================================  =====  =======  =======
SDFH registers LVT to RVT                              2468   11.1344  -0.2089
clock tree LVT to RVT                                  489    11.1521  -0.1912
strip clock leaves BUFx8 to BUFx4                      213    10.9235  -0.4198
hold buffers BUFx2 to HB1xp67                          6269   10.4616  -0.8817
the four above together                                9439   9.6563   -1.6870
every LVT cell to RVT                                  8275   10.8340  -0.5094
=====================================================  =====  =======  =======

Removable causes
----------------

Largest saving first. Sizes are for the cluster, the tile times 16 and the
top once, and the savings come from the what-ifs above.

=====================================================  ======  ===================
cause                                                  size    what-if saving
=====================================================  ======  ===================
hold buffers built from BUFx2 only, both levels        4.70    2.05 with HB1xp67
tile clock leaves, 85 BUFx12f SLVT                     9.04    1.72 with BUFx6f
port hold on ``s_axis_tdata``, 5,159 buffers in top    1.72    not measured
tile registers in LVT, 1,569 flops                     30.7    1.58 in RVT
tile clock tree in SLVT, 102 buffers                   14.9    1.55 in LVT
feedthroughs clocked with a constant input             0.77    0.77 with a row strap
top strip clock leaves, 213 BUFx8                      1.57    0.42 with BUFx4
=====================================================  ======  ===================

The size is the power of the cells concerned. For the feedthroughs it is
their clock pin power in the tiles where the input is constant, and the
saving is taken from those rows, not from a what-if.

- The flow's list of cells kept out of repair (``*xp*_ASAP7*``) holds the
  kit's hold cells HB1xp67 to HB4xp67, so every hold buffer is a BUFx2.
  Swapped one for one with HB1xp67, the tile saves 0.073 mW and the top
  0.882 mW. In place at FF on 40 of the tile's hold buffers, BUFx2 gives
  14.3 ps, HB1xp67 16.3 ps and HB4xp67 44.2 ps (a session of its own, not
  part of the target), so the swap lengthens the hold paths on average,
  and HB4xp67 would need about a third as many cells.
- The north inputs' least input delay is 0 ps at the mean clock arrival
  (Integration notes, Port budgets), so the whole hold margin of each of
  the 960 data bits is built inside the top, about five BUFx2 at FF. A
  least delay that counts the line store's own clock-to-output, or port
  registers clocked earlier than the mean, would take part of the 1.72 mW.
  How much was not measured.
- Smaller tile leaves, LVT tile clock buffers and RVT registers each save
  about 1.6 mW. The four swaps of each level together take 7.7 mW off the
  cluster (16 x 0.3746 + 1.6870). Every cell of the tile in RVT would save
  6.3 mW, but the multiplier stages carry the least setup slack of the flat
  cluster (+30.0 ps at SS, Flat timing by path class), and no swap was
  timed.
- The feedthroughs need a strap that tells a tile its row and a clock gate
  on each feedthrough register, an RTL and pin plan change after the RTL
  freeze. The saving includes neither the gates' own power nor the leaf
  wire to those clock pins.

Not checked
-----------

No what-if was timed, and none was built. The activity comes from a run
without cell delays, so glitch power is left out, as sign-off notes. The
tile rows are those of tile 0, as in the signed-off figure, and the south
tiles' feedthrough rows rest on the top's activity at the tile pins, not on
a run of a south tile. Fewer strip leaves in the top (213 leaves for 2,483
registers, 11.7 a leaf), an earlier clock for the top's port registers, and
gating of the filter pipelines were not tried.

Recovery in release 1.1
-----------------------

The fixes went in at their causes, on the figures above: the hold cells for
hold repair, threshold recovery by setup slack on the extracted routes,
smaller clock leaves, and an LVT upper tile tree. Each tile setting was
tried in a scratch build from the tile-5 netlist, and the power is sign-off's
own power check (``signoff run signoff/stc_tile.toml --only power``) on each
routed tile. Slack is the final stage's on the extracted routes.

========  ==================================================  =====  ======  =====  =========  ======
run       settings                                            mW     setup   hold   insertion  SLVT
========  ==================================================  =====  ======  =====  =========  ======
tile-5    release 1.0.1: BUFx2 hold buffers, all LVT/SLVT     5.070  +12.9   +4.6   172.7      3.86%
tile-6a   HB1 to HB4 hold cells (repair stalled at -18.6 ps)  n/a    n/a     n/a    n/a        n/a
tile-6b   HB2 hold cells, recovery on global routes           n/a    -144.7  +4.2   173.1      2.17%
tile-6c   HB2 hold cells, recovery on extracted routes        4.803  +4.2    +4.4   173.1      2.57%
tile-6d   as 6c, tile tree in LVT throughout                  4.707  +1.9    +2.6   191.7      2.24%
tile-6e   as 6c, leaves BUFx6f                                4.697  +4.7    +4.5   174.1      2.78%
tile-6f   HB1 hold cells, recovery, leaves BUFx6f             4.710  +10.4   +5.4   177.3      2.63%
tile-6g   as 6f, root, trunk and branch in LVT                4.646  +10.0   +4.4   189.0      2.94%
tile-6h   as 6g, then inner logic again at a 5 ps margin      4.640  +5.2    +4.4   189.0      2.82%
========  ==================================================  =====  ======  =====  =========  ======

Setup and hold are in ps at SS and FF, and insertion is the tile's largest
clock pin to flop delay at SS, whose budget is 200 ps.

- tile-6a: with all four hold cells free, hold repair took HB4xp67, whose
  75 ps at SS the link and pixel inputs could not afford, and it stopped
  with 481 endpoints left (``RSZ-0064``, hold -18.6 ps at FF). The flow
  since frees HB1 and HB2 only, with a second pass of plain buffers.
- tile-6b: recovery on the global routes' estimate swapped the scan enable's
  fanout buffers to RVT, and the estimate after each swap did not see their
  loads. The routed tile missed setup by 144.7 ps, 12,573.6 ps in total.
  Recovery moved to its own stage on an extraction of the detailed route,
  where the timing after the swaps is the final timing.
- tile-6c: HB2 cells cost the inputs 52 to 59 ps each at SS, and setup fell
  from +12.9 to +4.2 ps before any swap, on ``pix_in[45]`` through two HB2
  into ``pixel[45]_reg``. tile-6f with HB1 gets back to +10.4 ps.
- tile-6d: the LVT tree took 0.1 mW off but came to 191.7 ps of the 200 ps
  budget and left 1.9 ps of setup and 2.6 ps of hold. tile-6g keeps SLVT
  leaves and puts only the upper stages in LVT, the top's flavour.
- tile-6h: a second recovery pass on the logic that lies on no port path,
  outside the registers, at a 5 ps margin, found 222 more cells and saved
  0.005 mW, and its views still differed from tile-6g's. It was left out.

The first release build took tile-6g's settings (e83050d). The top was tried once in a
scratch build on tile-6c's views with HB2 hold cells and recovery (top-13a).
It met timing on the global routes (setup +12.9 ps, hold +4.2 ps at FF, 11,781
cells against 14,629) but stopped in detailed routing with one M3 spacing
marker between VSS and the scan enable net of ingress slice 5
(``Number of violations = 1`` after the last pass). A second detailed route
kept the marker, and destroying that net's wires first ended in
``DRT-1231``. The release run places the top again on other tile views.

First release build: tile-6 and top-13
--------------------------------------

The first release build from a fresh clone of ``e83050d`` gave tile-6, equal to
tile-6g (same DEF), and a first top-13 that sign-off's power check put at
83.549 mW. Two faults of that first top were fixed at their causes before
its sign-off:

- Hold at FF was -14.7 ps after the route, and -8.4 ps after threshold
  recovery, on two scan links from the output stage's ``gen_skew[0]`` into
  ``gen_entry``. The repair stage had estimated them at
  +11.6 ps and +12.6 ps; after its route the launch clock came 15 ps earlier
  and the capture clock 8 ps later, and over the 3,000 nearest hold
  endpoints the route moved slack by -26 to +11 ps. The data cells of the
  paths were RVT already, so the hold ECO stage now swaps the launch clock
  path's buffers below the strip tap to their slower twin, one at a time,
  while hold rises and setup keeps its target. Three cells (leaf, branch and
  delay buffer of ``gen_skew[0]``) took hold to +2.2 ps (5338ba0).
- Sign-off's electrical check then failed three pins at SS, 353 ps against
  the cells' 320 ps limit, behind ``u_parser.ring_data[6]_reg``, which
  recovery had made RVT on a long scan link. Recovery at the top now keeps
  the flavour of a driver whose output slew is over 220 ps, and fails if it
  leaves more pins over their limit than it found (5d8fe17). Five cells fewer
  moved, and the check passes.

Sign-off of that build (``make signoff SIGNOFF_FLAGS=--release`` at
89dc969) measures the cluster at 83.548 mW, 8.92 mW (9.65%) below release
1.0.1. It passes every check of the top but the goal::

   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 83.548 (at most 83.2) [open: ...]
   SIGNOFF FAIL cesme_stc (not signed off): 31 passed; failed: goals; not applicable: frozen, antenna

Its breakdown is in the top-13 columns of the tables at the end. That
build is not the release: the build of tile-7 and top-14 below replaces it.

A further attempt (top-13b, in a scratch clone on the first release build's tile)
gave the top's hold repair HB3xp67 and HB4xp67 as well. Hold repair then
placed 449 cells at the tree stage where it had placed 1,412, and the top
ended with setup +23.1 ps and hold +11.4 ps at FF. Sign-off's power check
read 83.464 mW, 0.084 mW below top-13. A breakdown of top-13b on its own
sign-off activity, run after that record, shows where the hold cells'
saving went: 2,904 hold cells draw 0.568 mW against 3,898 at 0.706 mW,
but the input port buffers that drive the slower cells draw 0.028 mW more
and the registers 0.016 mW more. Swapped one for one, HB4xp67 would cost
0.128 mW more than top-13's HB2xp67 (what-if below), so the saving comes
only from needing fewer of them.

Second recovery: tile-7 and top-14
----------------------------------

The breakdown of tile-6 still showed 131 SLVT registers, 0.273 mW of the
tile, about 2.1 uW each against 1.0 uW for an RVT register. Recovery had
left them SLVT because a move to RVT broke the setup margin, and it had no
step between the two. What-ifs on tile-6 and top-13, in the same sessions
and with the same activity as above (timing not checked), in mW:

=====================================================  =====  =======  =======
what-if                                                swaps  total    change
=====================================================  =====  =======  =======
tile: SLVT registers to LVT                            131    4.6066   -0.0389
tile: SLVT registers to RVT                            131    4.5936   -0.0520
tile: every SLVT cell to LVT, clock leaves included    390    4.5857   -0.0598
tile: clock leaves BUFx6f SLVT to LVT                  85     4.6342   -0.0114
tile: LVT registers to RVT                             326    4.6163   -0.0292
top: strip branches and leaves to RVT                  275    9.1299   -0.0891
top: the same and the strip delay buffers              377    9.1217   -0.0973
top: every LVT clock cell to RVT                       453    9.0803   -0.1387
top: HB1xp67 and HB2xp67 hold cells to HB4xp67         3897   9.3468   +0.1278
=====================================================  =====  =======  =======

Three changes followed from these figures (67ba051):

- Recovery gets a second phase. SLVT cells that cannot move to RVT move to
  LVT in rounds above 50, 25 and 15 ps of setup slack, with the same
  put-back on paths under the margin, and the RVT phase gets a round above
  15 ps. On tile-6's routed database (same layout, masters only) it moved
  10,154 cells, 79 of them to LVT, and the tile draws 4.6279 mW against
  4.6456 mW (``make power-breakdown`` with tile-6's sign-off activity,
  which still fits, since no net changed), with setup +10.1 ps at SS and
  hold +4.4 ps at FF in the flow's final report, as before.
- The top's strip branches and leaves become RVT. The strips' registers
  must come as late as the tiles' flops, and the top's strips held 102
  delay buffers for it in top-13. The matching still placed 105 in top-14,
  so the saving is that of the cells themselves.
- The top's hold repair gets HB3xp67 and HB4xp67, as in top-13b.

A tile tree with LVT leaves (tile-7a, ``TILE_CTS_LEAF_CELL`` BUFx6f LVT,
rebuilt from the tree stage) was tried first and left out. Insertion came
to 196.4 ps of the tile's 200 ps at SS, the clock of the ``pixel``
registers came 27 ps before the tree's mean, and setup fell to +5.0 ps on
``pix_in[20]`` into ``pixel[20]_reg``. Since setup then began under the
recovery margin, recovery moved 9,956 cells where it moves 10,154 on
tile-6's tree, and sign-off's power check read 4.643 mW, only 0.003 mW
below tile-6.

==========  ==================================================  =======  ======  ======  =========  ======
run         settings                                            mW       setup   hold    insertion  SLVT
==========  ==================================================  =======  ======  ======  =========  ======
tile-6      release build of tile-6g                            4.6456   +10.0   +4.4    189.0      2.94%
tile-7a     as tile-6, clock leaves BUFx6f LVT                  4.643    +5.0    +4.5    196.4      1.59%
tile-7b     tile-6's layout, recovery with the LVT phase        4.6299   +10.1   +4.4    189.0      2.31%
tile-7      as tile-7b, with the 15 ps round to RVT             4.6279   +10.1   +4.4    189.0      2.33%
==========  ==================================================  =======  ======  ======  =========  ======

Power is sign-off's power check for tile-6 and tile-7a, and the breakdown
on tile-6's sign-off activity for tile-7b and tile-7, which reproduces
sign-off's figure to the last digit shown. Setup and hold are the flow's
final report in ps, at SS and FF.

The top (top-14) was then built on tile-7's views with both top changes.
It placed 11,188 cells (12,208 in top-13), 2,861 of them hold cells, all
HB4xp67 but two, routed with no marker in one detailed route, and ended
the flow at setup +20.8 ps at SS and hold +10.3 ps at FF. Sign-off's power
check put the top's own cells at 9.0602 mW (9.219 mW in top-13).

The release: tile-7 and top-14
------------------------------

Sign-off of the release build (``make signoff SIGNOFF_FLAGS=--release`` on
a fresh clone of 67ba051 brought up to d167293, runs tile-7 and top-14)
gives SIGNOFF PASS at both levels, the top with the goal::

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cesme_stc: 32 passed; not applicable: frozen, antenna

and ``note: each stc_tile counts with the 4.628 mW of its own run``. The
cluster draws 83.106 mW, 9.363 mW (10.1%) below release 1.0.1 and 0.094 mW
under the goal: 16 x 4.628 mW in the tiles and 9.060 mW in the top's own
cells. Setup is +6.8 ps in the tile and +21.5 ps at the top, hold +4.4 ps
and +10.3 ps at FF, and every own check of ``make signoff`` passed with its
bad-input run. ``make power-breakdown`` on the same databases adds up to
sign-off's figures to the last digit, and gives the columns for top-14
below (with tile-7 in every tile). The top-13 columns are those of the
first release build with tile-6, and the change is from 1.0.1 to top-14.

================================  =========  =========  =========  =======
group, cluster (mW)               1.0.1      top-13     top-14     change
================================  =========  =========  =========  =======
clock buffers and inverters       8.574      5.427      5.372      -3.202
clock gates                       0.469      0.474      0.474      +0.005
clock wires                       9.687      9.231      9.221      -0.466
register clock pins               22.956     22.557     22.442     -0.514
register internal, other          10.296     9.783      9.704      -0.592
register outputs                  4.780      4.641      4.658      -0.122
logic                             22.182     20.938     20.907     -1.275
hold buffers                      4.701      2.205      2.046      -2.655
placement buffers                 5.404      5.233      5.228      -0.176
port buffers                      2.831      2.803      2.825      -0.006
other repair buffers              0.084      0.037      0.034      -0.050
leakage                           0.505      0.221      0.196      -0.309
cluster                           92.469     83.549     83.106     -9.363
================================  =========  =========  =========  =======

======================  =========  =========  =========  =======
unit (mW)               1.0.1      top-13     top-14     change
======================  =========  =========  =========  =======
tile x 16               81.126     74.329     74.046     -7.080
  input, feedthroughs   10.426     9.541      9.502      -0.924
  vertical filter       17.015     16.291     16.277     -0.738
  window and halo       8.649      8.211      8.133      -0.516
  horizontal filter     24.525     23.279     23.197     -1.328
  coefficient bank      4.149      3.784      3.779      -0.370
  ring node             1.513      1.466      1.406      -0.107
  clock tree            14.850     11.757     11.753     -3.097
top                     11.343     9.220      9.060      -2.283
  ingress               5.797      4.389      4.280      -1.517
  parser, ring master   0.212      0.197      0.198      -0.014
  stall and reset       0.064      0.061      0.067      +0.003
  output stage          1.932      1.812      1.811      -0.121
  clock tree            3.338      2.762      2.704      -0.634
======================  =========  =========  =========  =======

From top-13 to top-14 the tiles gave 0.283 mW, mostly in register clock
pins and internal power, where SLVT registers went to LVT, and the top's
own cells 0.159 mW, in its hold cells (0.157 mW) and clock buffers. The
remaining causes are those of the ranked list above: the registers' clock
pins and the clock wires of registers clocked in every cycle, the
multipliers and the 960-bit ingress, which only finer clock gating in the
RTL or a row strap for the feedthroughs would reach.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and changes the top's repair
stage (:doc:`spares`, :doc:`top_repair`). Neither was aimed at power, and
the goal of at most 83.2 mW still holds. Sign-off of the release build
(runs tile-8 and top-15) against release 1.1 (tile-7 and top-14), in mW on
the workload at TT:

==========================  ========  ========
figure                      1.1       1.2
==========================  ========  ========
tile, total                 4.628     4.624
tile, leakage               0.0121    0.0121
tile, clock                 0.768     0.767
top's own cells             9.060     9.076
top's own clock             2.824     2.878
cluster                     83.106    83.054
==========================  ========  ========

The spares leak a few nW a set, too little to show in the tile's leakage at
this precision, and their flops have no clock, so they add no clock power.
``make power-breakdown`` prices the unclocked spare flops as logic and
still sums to sign-off's figures (4.624 and 83.054 mW). The top's clock
rose by 0.05 mW with the repair stage's new route, and its other cells fell
by about as much.
