Cesme-STC specification
=======================

Cesme-STC is the denoise stage's separable 5x5 filter for the camera ISP,
built as an ASAP7 hard macro that runs at 1.125 GHz (889 ps). The image width,
up to 8,192 columns, is split into strips across ``NUM_TILES`` identical tiles.
Every cycle the line store sends each tile one column of five 12-bit pixels, and
each tile returns one filtered pixel, so the cluster produces ``NUM_TILES``
pixels per cycle. Sixteen tiles cover four passes of an 8K frame at 120 frames
per second.

The ports, the configuration registers and the behaviour seen from outside are
in the Cesme-STC interface document. This document describes how the cluster
is built: its levels, pipelines, floorplan, clocking, power and test.

Levels
------

The cluster has two levels.

=====  ===============  =============================================================================
level  module           content
=====  ===============  =============================================================================
tile   ``stc_tile``     vertical filter, horizontal window with halos, horizontal filter, coefficient
                        bank, ring node, feedthroughs
top    ``cesme_stc``    stream ingress, packet parser and ring master, stall and reset distribution,
                        output stage, ``NUM_TILES`` tiles
=====  ===============  =============================================================================

The tile is hardened once and placed ``NUM_TILES`` times. It has no
parameters. ``NUM_TILES`` is a parameter of the top level, even, from 12 to 16,
and is 16 (see `Size`_).

Size
----

The first synthesis and placement of each level gave these counts (tile run
of the tile flow through placement, top run of the top flow through placement,
both at SS with scan flops and clock gates in place).

====================================  =========  =========
figure                                tile       top
====================================  =========  =========
synthesized cells                     11,439     6,014
flops                                 1,669      2,467
clock gates                           59         29
placed cells, without taps            12,317     7,675
taps and end caps                     518        2,570
====================================  =========  =========

Sixteen tiles and the top give about 205,000 placed cells, or 215,000 with
taps, against the 360,000 planned. The tile is smaller than the estimate of
22,000 cells, mostly because the multipliers map to far fewer cells than
assumed. ``NUM_TILES`` may be any even number from 12 to 16, and 16 is the
value nearest to the planned size, so ``NUM_TILES`` is 16. No logic is added
to reach a size.

Data flow
---------

All tiles run in lockstep. Every tile sees the same beat in the same cycle,
freezes on the same edge and emits its result for the same column in the same
cycle. The tiles sit in two rows, and the south row is fed through the north
row, so the top level equalizes the two paths with one skew register on each
side.

.. code-block:: text

   s_axis  ->  port register  ->  north skew register  ->  north tile k (pix_in)
                              ->  north tile k (pix_ft_in) -> pix_ft_out -> south tile N-1-k (pix_in)

   north tile k (res_out)  ->  south tile N-1-k (res_ft_in) -> res_ft_out  ->  output register lane k
   south tile N-1-k (res_out)  ->  south skew register              ->  output register lane N-1-k

Lane ``k`` of the pixel stream reaches tile ``k`` after two registers in both
rows, and every result reaches the output register after one register outside
its tile. ``m_axis_tvalid`` and ``m_axis_tlast`` come from tile ``3N/4`` through
the south skew register. All tiles carry the same valid and last, so one tile
serves.

Tile ports
~~~~~~~~~~

================  ===  =====  ===================================================================
port              dir  width  use
================  ===  =====  ===================================================================
``clk``           in   1      clock, at the middle of the west edge
``reset_in``      in   1      synchronous reset from the top's distribution register, active high
``stall_in``      in   1      freeze request from the top's distribution register
``edge_left``     in   1      strap, high in tile 0
``edge_right``    in   1      strap, high in tile ``N-1``
``scan_en``       in   1      scan shift enable
``test_mode``     in   1      test mode
``scan_in``       in   2      scan chain inputs
``scan_out``      out  2      scan chain outputs
``pix_in``        in   61     own column: valid in bit 60, five pixels in bits 59:0
``pix_ft_in``     in   61     pixel feedthrough input, used in the north row
``pix_ft_out``    out  61     pixel feedthrough output, one register after ``pix_ft_in``
``res_out``       out  14     result: last in bit 13, valid in bit 12, pixel in bits 11:0
``res_ft_in``     in   12     result feedthrough input, used in the south row
``res_ft_out``    out  12     result feedthrough output, one register after ``res_ft_in``
``fwd_cfg_in``    in   20     configuration message from tile ``i-1``: valid, address, data
``fwd_cfg_out``   out  20     configuration message to tile ``i+1``
``fwd_halo_in``   in   16     vertical results of tile ``i-1``
``fwd_halo_out``  out  16     own vertical results, to tile ``i+1``
``bwd_halo_in``   in   16     vertical results of tile ``i+1``
``bwd_halo_out``  out  16     own vertical results, to tile ``i-1``
================  ===  =====  ===================================================================

Every tile output comes straight from a register, and every input that comes
from a neighbour lands in a register with no logic before it. The one
exception is the valid bit of the ring node's configuration register, which
has a synchronous reset, so that a message on the ring when reset starts is
not applied after reset ends. The unused
feedthrough inputs (``pix_ft_in`` in the south row, ``res_ft_in`` in the north
row) and the straps are tied at the top level, with one tie cell for each pin.

The configuration message is 20 bits: valid in bit 19, the register address
in bits 18:11 and the low 11 data bits in bits 10:0. The ring runs from the
ring master through tile 0 to tile ``N-1`` and back to the ring master.

Tile
----

The tile takes one column of five pixels per cycle, filters it vertically,
keeps the last five vertical results in a window with two columns of halo on
each side, filters the window horizontally and emits one pixel per cycle. Its
pipeline is ten registers deep from ``pix_in`` to ``res_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - unit
     - content
     - stages
   * - input (``stc_input_unit``)
     - own pixel register, 61-bit pixel feedthrough, 12-bit result
       feedthrough, tile stall and reset registers
     - 1
   * - vertical filter (``stc_vertical_filter``)
     - five 12-bit unsigned by 10-bit signed products, summed, +128, shift
       right by 8, saturated to 16-bit signed
     - 4
   * - horizontal window (``stc_horizontal_window``)
     - five-tap shift register of vertical results, left halo, own tail and
       right halo banked by row parity, tail copy, tap select with edge
       replication
     - 1
   * - horizontal filter (``stc_horizontal_filter``)
     - five 16-bit signed by 10-bit signed products, summed, +128, shift right
       by 8, clamped to 0..4,095
     - 4
   * - coefficient bank (``stc_coefficient_bank``)
     - 4 passes x 10 coefficients x 10 bits, active pass, strip width, active
       coefficient set
     - off the data path
   * - ring node (``stc_ring_node``)
     - configuration register, never frozen, and write decode
     - 1

Filters
~~~~~~~

Both filters share one dot-product module (``stc_dot_product``). A full 12 x
10 or 16 x 10 product with the five-input sum does not fit in one 889 ps stage
at SS, so each 10-bit coefficient is split into a signed upper and an unsigned
lower 5-bit half. The four stages are:

1. the ten half products of the five taps;
2. pair sums (taps 0 and 1, taps 2 and 3, tap 4 with the rounding constant
   128);
3. the rounded sum, shifted right by 8;
4. saturation to 16 bits (vertical) or clamping to 0..4,095 (horizontal).

The active coefficient set is a registered copy of the active pass's ten
coefficients, so the multipliers never read the bank directly. It reloads on
the edge after any configuration write.

Window and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~

The tile counts the beats of each row from the strip width. A row arrives as
columns ``W-2``, ``W-1``, ``0``, ..., ``W-3``, and the window shifts only on
valid columns. Output ``c`` (``c`` = 0 to ``W-5``) is computed when column
``c+2`` enters. At the row's last column (``W-3``) the four window taps that
the last four outputs need are copied into a tail register, and outputs
``W-4`` to ``W-1`` follow on the next four unfrozen cycles from that copy,
each with one value from the row's own tail or right halo bank. A row
therefore completes even when no further beat arrives, and an idle cycle near
a row boundary cannot move the taps.

The own tail (columns ``W-2`` and ``W-1``) and the right halo (the next tile's
columns 0 and 1) of the next row arrive while the last four outputs of the
current row are still being computed, so both are banked by row parity. The
left halo (the previous tile's columns ``W-2`` and ``W-1``) is used by
outputs 0 and 1 of the same row and needs one bank. Tile 0 uses column 0 in
place of the left halo, and tile ``N-1`` uses column ``W-1`` in place of the
right halo.

The table shows the registers around a row boundary at ``W`` = 8, for a tile
with neighbours on both sides and no bubbles. ``T`` is the cycle in which the
vertical result register holds column 5, the last column of row ``r``. A
prime marks row ``r+1``, ``L`` and ``R`` are columns of the previous and next
tile, and ``r-1`` means the bank still holds the row before of the same
parity. The tap register feeds the horizontal filter, and ``res_out`` shows
its output four cycles later.

.. list-table::
   :header-rows: 1

   * - cycle
     - vertical result
     - window
     - tail copy (step)
     - left halo
     - own tail, parity 0 / 1
     - right halo, parity 0 / 1
     - tap register
   * - T-1
     - 4
     - 0 1 2 3
     - idle
     - L6 L7
     - 6 7 / r-1
     - R0 R1 / r-1
     - output 1: L7 0 1 2 3
   * - T
     - 5
     - 1 2 3 4
     - idle
     - L6 L7
     - 6 7 / r-1
     - R0 R1 / r-1
     - output 2: 0 1 2 3 4
   * - T+1
     - 6'
     - 2 3 4 5
     - 2 3 4 5 (0)
     - L6 L7
     - 6 7 / r-1
     - R0 R1 / r-1
     - output 3: 1 2 3 4 5
   * - T+2
     - 7'
     - 2 3 4 5
     - 3 4 5 6 (1)
     - L6' L7
     - 6 7 / 6' r-1
     - R0 R1 / r-1
     - output 4: 2 3 4 5 6
   * - T+3
     - 0'
     - 2 3 4 5
     - 4 5 6 7 (2)
     - L6' L7'
     - 6 7 / 6' 7'
     - R0 R1 / r-1
     - output 5: 3 4 5 6 7
   * - T+4
     - 1'
     - 3 4 5 0'
     - 5 6 7 R0 (3)
     - L6' L7'
     - 6 7 / 6' 7'
     - R0 R1 / R0' r-1
     - output 6: 4 5 6 7 R0
   * - T+5
     - 2'
     - 4 5 0' 1'
     - idle
     - L6' L7'
     - 6 7 / 6' 7'
     - R0 R1 / R0' R1'
     - output 7: 5 6 7 R0 R1, last
   * - T+6
     - 3'
     - 5 0' 1' 2'
     - idle
     - L6' L7'
     - 6 7 / 6' 7'
     - R0 R1 / R0' R1'
     - output 0': L6' L7' 0' 1' 2'
   * - T+7
     - 4'
     - 0' 1' 2' 3'
     - idle
     - L6' L7'
     - 6 7 / 6' 7'
     - R0 R1 / R0' R1'
     - output 1': L7' 0' 1' 2' 3'

Halo and tail banks load on the edge that ends a cycle in which the vertical
result register holds column ``W-2``, ``W-1``, 0 or 1, into the current row's
parity. The halo registers are clock-gated by these enables and by the stall,
so a halo value leaves the sender's vertical result register and lands in the
receiver's halo register on the next edge with no logic between, and a stall
can never drop or repeat a halo column. Output ``W-1`` appears on ``res_out``
14 cycles after the row's last beat is on ``pix_in``.

Stall pipeline
--------------

A deasserted ``m_axis_tready`` freezes all tiles by the fourth edge after it
reaches the port. The edges are counted from the cycle in which the output
register holds a beat and ``m_axis_tready`` is low.

====  ============================================================================================================================================
edge  action
====  ============================================================================================================================================
1     the stall port register loads ``run = m_axis_tready | !output_valid`` (low)
2     one stall distribution register per tile and two top-level distribution registers (ingress and output push) copy it
3     each tile's stall register, the ingress and output-push freeze registers and the ``s_axis_tready`` register load from the distribution value
4     every tile, the ingress (port register and north skew register) and the push side of the output stage are frozen; no beat is accepted
====  ============================================================================================================================================

The tile's stall register drives the enables of the tile's clock gates, and the
clock gate's latch takes the enable during the low phase after edge 3, so edge 4
is the first edge that the frozen flops miss. The ``s_axis_tready`` register
loads at edge 3 from the same distribution value as the ingress freeze
registers, so the line store stops on exactly the edge at which the port
register freezes. A beat accepted at edge 3 waits in the port register.

The ``run`` term keeps the cluster running while the output register is
empty. A next stage may keep ``m_axis_tready`` low until it sees
``m_axis_tvalid``. If a low ``m_axis_tready`` alone froze the tiles, an empty
output register with beats still inside the tiles would never fill, and the
cluster would hang.

Release takes the same path. When ``m_axis_tready`` returns at edge ``k``, the
output register and skid pop from edge ``k`` on, directly under
``m_axis_tready``, and the tiles run again from edge ``k+3``.

Skid sizing
~~~~~~~~~~~

The output side is a first-in first-out queue of four entries: the output
register, which drives ``m_axis``, and a skid of three entries behind it. Each
entry holds 192 data bits, TLAST and a valid bit. The output register is empty
only when the skid is empty.

Let ``Q(t)`` be the number of beats in the queue after edge ``t`` and ``R(t)``
the ``run`` value sampled at edge ``t``, that is ``m_axis_tready`` or an empty
queue in the cycle before it. A beat can be pushed at edge ``t`` only if
``R(t-3)`` was high, and a beat is popped at edge ``t`` exactly when
``m_axis_tready`` was high and ``Q(t-1)`` was not 0. The sum
``Q(t) + R(t-2) + R(t-1) + R(t)``, the beats held plus the pushes still allowed,
never exceeds 4:

- after reset ``Q`` is 0, so the sum is at most 3;
- from edge ``t`` to ``t+1`` the allowance ``R(t-2)`` is spent on at most one
  push and a new allowance ``R(t+1)`` is added;
- if ``Q(t)`` is not 0 and ``m_axis_tready`` is high, ``R(t+1)`` is 1 and one
  beat is popped, so the sum does not grow;
- if ``Q(t)`` is not 0 and ``m_axis_tready`` is low, ``R(t+1)`` is 0, so the sum
  does not grow;
- if ``Q(t)`` is 0, ``R(t+1)`` is 1 and the sum is at most ``0 + 3 + 1``.

So ``Q`` never exceeds 4, which is one beat in the output register and three in
the skid, for any pattern of ``m_axis_tready``. In the steady state with
``m_axis_tready`` high, ``Q`` is 1 and all three allowances are taken.

Reset pipeline
--------------

``rst_n`` enters a three-stage synchronizer (``stc_reset_sync``), which samples
both edges of the reset on ``clk``. Its output gates ``s_axis_tready`` and
``m_axis_tvalid``, and one edge later it sets the top's reset register. From
there the reset passes through one distribution register per tile to each
tile's reset register. All flops other than the synchronizer's use synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset.

With ``rst_n`` seen low at edge ``e``:

=======  ====================================================================================
edge     action
=======  ====================================================================================
``e``    first synchronizer stage low
``e+2``  synchronizer output low, ``s_axis_tready`` and ``m_axis_tvalid`` low after this edge
``e+3``  top reset register set; every top-level clock-gate enable forced on
``e+4``  top flops reset; tile reset distribution registers set
``e+5``  tile reset registers set; every tile clock-gate enable forced on
``e+6``  tile flops reset
=======  ====================================================================================

The ports close two edges before any logic behind them is reset, so no port
completes a transfer into logic that is in reset. Because the ports are
driven by flops and gated by a flop, they change only on rising edges of
``clk``. An asynchronously cleared gate would drop them at any point in the
cycle and give the line store and the next stage a TREADY or TVALID that
changes inside their setup window.

A synchronous reset acts only on a clock edge, so every clock-gate enable is
forced on while its level's reset register is set, and the stall and freeze
registers reset to the run state. Without that, a coefficient register whose
gate opens only on configuration writes would keep its old value through
reset, and a tile frozen by a low ``m_axis_tready`` would keep a half row.

With ``rst_n`` seen high at edge ``e`` the same pipeline releases the levels:
the top reset register clears at ``e+3``, the distribution registers at
``e+4`` and the tile reset registers at ``e+5``. The ``s_axis_tready`` register
is held low while the top reset register or its copy one edge later is set,
so it rises at edge ``e+5``, together with the tile reset registers.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 5 rising edges of ``clk``. When it falls and
rises near an edge, the first synchronizer stage may miss the first and the
last of those edges, so it sees at least three. Every later stage repeats the
synchronizer output, so every reset register is set for at least three
edges. The first edge loads the clock gates' latches with the forced enable
during the low phase that follows it, and the second resets every flop,
gated or not. The third is needed because the top reads the tiles' outputs,
so its flops must stay in reset until the tiles' flops have been reset once.
With the first stage low at edges ``e`` to ``e+2``, the tiles' flops are
reset at ``e+6`` and the top's flops run from ``e+7``, so the top never takes
a tile output from before the reset. The line store and the next stage are
reset by the same ``rst_n``.

Configuration sequence
----------------------

A configuration beat carries one register write in lane 0 bits 31:0. The
parser in the top level handles a packet in these steps:

1. The first beat of the packet reaches the port register. The parser moves
   its write into a one-entry pending register and loads the ``s_axis_tready``
   register low. The ready register is one edge late, so one more beat is
   accepted and waits in the port register.
2. The parser waits until the rows accepted before the packet have all left
   on ``m_axis`` (rows in equal rows out). Rows in are counted at the port
   register by the strip width, rows out by ``m_axis_tlast`` transfers. The
   pending write is sent on the later of the edge after the parser takes the
   first beat and the third edge after the ``m_axis`` transfer of the last
   row's TLAST beat.
3. The ring master sends the pending write, then the beat in the port
   register if it belongs to the packet, and then raises ``s_axis_tready`` and
   sends each further beat of the packet around the ring as it is accepted,
   one per cycle.
4. On the beat with TLAST the ``s_axis_tready`` register is loaded low again.
   The ring master waits until the last write has come back from tile ``N-1``
   and then releases the pixel stream.

Each tile applies a write when the message is in its ring node register, and
reloads its active coefficient set on the next edge. The message reaches tile
``N-1`` ``N`` edges after it leaves the ring master and returns one edge later,
and the first pixel beat after the packet needs at least three more edges to
reach a multiplier, so every tile uses the new set for every row after the
packet. Configuration messages use their own fields and are never frozen.

Configuration lock
~~~~~~~~~~~~~~~~~~

Release 1.3 adds a configuration lock. Once the system has set the filter
up, it can lock the configuration, and from then on no configuration packet
changes the filter until reset. A line store that has lost its row count and
sends pixels with TUSER set can then no longer rewrite the coefficients of a
running camera.

==========  ===============  =========  ===========  =======
address     register         data bits  reset value  release
==========  ===============  =========  ===========  =======
``0x42``    ``CONFIG_LOCK``  ``[0]``    0            1.3
==========  ===============  =========  ===========  =======

A write to ``0x42`` with bit 0 set sets the lock. A write with bit 0 clear
does nothing, and only reset clears the lock. The lock is one flop in the
parser (``config_locked``), on the ungated clock, cleared by the top's reset
register with the other top flops. The tiles hold no copy of it.

While the lock is set, a configuration packet is taken with the same
handshake as before. ``s_axis_tready`` falls after the first beat, the
cluster drains, the rest of the packet is taken at up to one beat per cycle,
and ``s_axis_tready`` falls on the edge that takes the TLAST beat. None of
the packet's writes is applied. The ring master keeps every write off the
ring valid, out of its in-flight count and out of its own copy of the strip
width, so the parser's row count and the tiles' strip width stay equal
whatever a locked packet writes. Because no write goes onto the ring,
nothing has to come back from tile ``N-1``, and the pixel stream is released
as soon as the in-flight count is zero.

In the packet that sets the lock, the writes before the locking write are
applied and the writes after it are not. The lock is set on the edge that
sends the locking write, so the next write of the same packet is already
held back. The locking write itself travels the ring like any other write,
and the tiles ignore address ``0x42`` as before. The lock can be set by any
beat of a packet: the first beat (held in the pending register), a middle
beat, the TLAST beat, or the only beat of a one-beat packet. The parser then
waits only for the writes that did go onto the ring, and the locking write
is the last of them.

The handshake timing is counted from the edge ``S`` at which the ring master
sends the packet's last write, or would send it if the lock were clear. The
counts hold while the ingress is not frozen from ``S`` to the release. ``S``
is:

- in a packet of one beat, the edge at which the drain ends and the pending
  write is sent;
- in a packet of two beats whose second beat waited in the port register,
  the edge after that one;
- in every other packet, the edge after the one that takes the TLAST beat.

The ring round trip and the parser's return register and in-flight count
take ``N+3`` edges from the edge that sends a write to the edge that loads
``s_axis_tready`` high, once that write is the last one on the ring.

==========================================  ==================================  ===================
packet                                      ``s_axis_tready`` loaded high at    first beat after it
==========================================  ==================================  ===================
lock clear (as in release 1.2)              ``S+N+3``                           ``S+N+4``
lock already set                            ``S+1``                             ``S+2``
sets the lock, locking write sent at ``L``  the later of ``S+1`` and ``L+N+3``  one edge later
==========================================  ==================================  ===================

For example, take a packet of three beats whose TLAST beat is taken at edge
``A``, so ``S`` is ``A+1``. With the lock set, ``s_axis_tready`` is low after
edges ``A`` and ``A+1``, and the next beat can be accepted at ``A+3``. With
the lock clear, at ``N`` = 16, the next beat can be accepted at ``A+21``, and
so it can if the TLAST beat itself sets the lock. The drain before ``S`` is
the same in all three cases.

Pixel traffic, its results and the port timing are the same as in release
1.2. Release 1.2 has no lock, and there a write to ``0x42`` does nothing at
all. In both releases a write to ``0x43`` or above does nothing.

Floorplan
---------

The die is a rectangle of about 5:1. The tiles sit in two rows of ``N/2``
columns. Strips 0 to ``N/2-1`` run west to east in the north row, in
orientation N. Strips ``N/2`` to ``N-1`` run east to west in the south row, in
orientation FN (mirrored about the vertical axis), so strip ``N/2`` sits below
strip ``N/2-1`` and strip ``N-1`` below strip 0. Image neighbours therefore
abut, and the ring closes across the row channel at both ends.

.. code-block:: text

   north edge:  s_axis pins sliced above their tile columns, clk at the centre
   +--------------------------------------------------------------------------+
   | north strip: ingress, north skew, parser and ring master (west), reset   |
   | [ 0 ] [ 1 ] [ 2 ] [ 3 ] [ 4 ] [ 5 ] [ 6 ] [ 7 ]      north row, N         |
   | ---------------------------- row channel -------------------------------  |
   | [15 ] [14 ] [13 ] [12 ] [11 ] [10 ] [ 9 ] [ 8 ]      south row, FN        |
   | south strip: result skew, stall port and distribution, output stage     |
   +--------------------------------------------------------------------------+
   south edge:  m_axis pins at the centre

Channels between tile columns are 7.656 um wide and the channel between the
rows is 4.32 um (see `Main sizes`_). The column channels hold only routing.
The row channel holds the tie cells and test buffers of the south row's
north edge pins and the clock spine. The west margin carries the ring turn from tile ``N-1`` through the
ring master to tile 0, and the east margin carries the turn from tile ``N/2-1``
to tile ``N/2``.

Main sizes
~~~~~~~~~~

The tile outline comes from its synthesized cell area with scan cells,
1,718.7 um2, at the starting utilization of 58%, which asks for a core of
2,963 um2. With margins of two rows and ten sites for the pins, and the width
on the M5 grid below, the tile is 64.920 x 47.520 um (64.920 = 0.024 +
0.048 x 1352). The top's grid is 1.728 um in x, the least common multiple of
the site width (0.054 um) and the M1, M3, M5 and M7 pitches, and 8.640 um in
y, where cell rows and the M4 and M6 tracks meet.

=======================  ============  ====================================================
size                     value         derivation
=======================  ============  ====================================================
column pitch             72.576 um     the grid step nearest to the tile width plus 8 um
column channel           7.656 um      pitch less tile width
row pitch                51.840 um     the grid step that keeps the row channel within 10 um
row channel              4.320 um      pitch less tile height
side margins             8.640 um      8 um for the ring turns, rounded up to the grid
north strip              9.450 um      ingress, north skew, parser, 709 um2 of cells
south strip              7.560 um      result skew, stall, output stage, 436 um2 of cells
die                      593.688 um    wide, 118.530 um high, aspect 5.01
=======================  ============  ====================================================

A row pitch of 60.48 um would give a row channel of 12.96 um, over the 10 um
limit, so the rows sit one grid step closer, with a channel of 4.32 um. That
channel holds, in 16 cell rows, the 504 tie cells and 16 test buffers in front
of the south row's north edge pins, and the clock spine.

Inside the tile the data flows north to south: pixels enter at the north edge,
the vertical filter follows, then the window with the link registers beside
the east and west edges, the horizontal filter, and the result register at the
south edge.

Pin plan
~~~~~~~~

Every tile is the same master, so its pins must meet the neighbour's straight
across each channel. One rule per channel gives the plan:

- A signal that crosses the row channel leaves the north tile's master south
  edge at ``x`` and enters the south tile's master north edge at ``w-x``,
  because the south tile is mirrored. ``pix_ft_out`` pairs with ``pix_in``
  and ``res_out`` pairs with ``res_ft_in``. The pixel feedthrough pins lie in
  the west half of the north and south edges, and ``pix_in`` and
  ``res_ft_in`` in the east half of the north edge.
- A signal that crosses a column channel leaves the master east edge at ``y``
  and enters the master west edge at the same ``y``.

North and south pins are on M5, east and west pins on M4 and M6. The M5
tracks lie at ``0.012 + 0.048n`` um, so the tile width is ``0.024 + 0.048k`` um,
which puts ``x`` and ``w-x`` on tracks together. A width that is a whole
number of pitches would put the mirrored pin half a track off. Tile origins
and the column pitch lie on the common grid of the top's routing tracks and
cell rows. The pin plan itself, pin by pin, is written by the tile floorplan
script and listed in the pin plan document.

Every top-level net that reaches a tile pin has its own driver for that pin,
so no top-level net joins two tiles except the neighbour links. That covers
the clock leaves, stall, reset, ``scan_en``, ``test_mode``, the scan chains and
the straps. Each neighbour link, except the two ring turns, stays inside its
channel and is at most 1.5 times the channel width long.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later functional change can be made
in the metal layers alone. The spares come in sets, and every set holds the
same cells. All are RVT, a flavour that both levels use already and the one
that leaks least, since an unused spare draws only leakage.

===========  =====  ===================================================================
cell         count  use
===========  =====  ===================================================================
``SDFHx1``   1      a register bit, with the scan mux as its enable (SE the enable,
                    SI the new data, D the held value through an inverter)
``NAND2x1``  1      a changed enable or select, address decode
``NOR2x1``   1      a changed enable or select, address decode
``NAND3x1``  1      decode of three address bits
``AOI22x1``  1      one bit of a two-way mux, with the inverters on its select and output
``INVx1``    2      an inverted signal, the mux's select and output, the flop's held value
``BUFx2``    1      a buffered signal
``TIELOx1``  1      holds every input of the set low
``TIEHIx1``  1      a constant one for a change, its output open
===========  =====  ===================================================================

A set has eight spares and its two tie cells, 1.09 um2 in all. The sets go
in after global placement. The registers are grouped into bands of 12 um in
y and, inside each band, bins of at most 11 um (tile) or 30 um (top) in x,
and each bin gets one set at the middle of its registers. The set's cells
then stand side by side in the row nearest that point, and legalization
moves them to free sites. The rule is that every register lies within
25 um, Manhattan from centre to centre, of a spare of every type.

=====  ====  ======  =====  ==================================  =================
level  sets  spares  flops  share of the cells, area with ties  farthest register
=====  ====  ======  =====  ==================================  =================
tile   24    192     24     1.4%, 26.2 um2                      13.2 um
top    28    224     28     2.0%, 30.6 um2                      20.2 um
=====  ====  ======  =====  ==================================  =================

The shares are of the routed level's cells without fill, decap and taps
(13,511 in the tile and 11,389 in the top, runs tile-8 and top-15). The
tile's bins follow from the 1.5% share, so its sets lie closer than the
rule asks. The top's registers lie along two strips of about 570 um, and
there the rule decides the count. With bins of 30 um it takes 28 sets (18
along the north strip, 8 in the south strip and one in each side margin),
where 1.5% of the top's cells would allow 21. The tile's spares take 2.4%
of its free area (1,083 um2), and the top's take much less of its strips.

Every input of a set is on the net of the set's tie-low cell, and every
output is open. The spare flop's clock pin is tied low as well, so the flop
is no sink of the clock tree and draws no clock power. A flop whose clock
toggles costs about 1.3 uW at TT, so clocking all 24 spares in each tile
would take 0.5 mW, more than the cluster's power goal leaves. Once
legalized, the spares are fixed and marked dont_touch, and so are their tie
nets, so repair, threshold recovery, resizing and later legalization leave
them as placed. Because the clock pins are not on a clock net, the tree
builder never sees the dont_touch flops. The spare flops stay out of the
scan chains, since an unused spare holds no state to test.

A change uses a spare by cutting its pins from the tie net and wiring them
to the new logic in metal. A spare flop that is used has its clock pin moved
from the tie net to the nearest leaf net of its level's clock tree, which
adds one sink to that leaf. The floorplan check holds both levels to this
plan: the contents of every set, the distance rule, tied inputs and open
outputs, the fixed and dont_touch state, and no spare in a chain.

Release 1.3 is the first change that uses spares. Its configuration lock
is mapped onto the top's spare sets nearest the parser, at the west end of
the north strip: one ``SDFHx1`` for the lock flop and ten gates from four
sets for the lock's set term and for the parser's write strobe in its three
uses (ring valid, in-flight count and strip width copy). The ``SDFHx1`` has
only a QN output, so the flop holds the lock inverted and its QN is the lock
itself. The flop's clock pin joins the ungated clock leaf net of the
register nearest to it, and the flop joins a scan chain (see `Test`_). No cell is added, removed, moved or
resized. The ECO writes the list of the spares that it used and marks them
dont_touch again after the rewiring. The floorplan check reads that list. A
listed spare must have its inputs driven by the new logic, and the listed
flop is the only spare allowed on a chain. Every other spare keeps the rules
above, with the distance rule counted without the used cells.

Clocking
--------

The clock pin is at the centre of the north edge. The top tree runs down the
centre column channel to a spine in the row channel, with balanced branches
and one leaf buffer per tile clock pin. Each tile's clock pin is at the middle
of its master west edge, so both rows reach it with the same wire from the
spine. The strips' flops hang on branches delayed to match the tile pins plus
the tile's own insertion delay.

===================================================  ==============
budget at SS                                         value
===================================================  ==============
clock pin to tile clock pins                         at most 350 ps
tile clock pin to any tile flop                      at most 200 ps
margin to the 595 ps insertion limit                 45 ps
skew over all flops of the flat cluster              at most 100 ps
clock-pin arrival difference between adjacent tiles  at most 15 ps
===================================================  ==============

The adjacent-tile difference is a hold budget for the neighbour links. The
tile's link inputs carry a minimum input delay of the sender's fastest
clock-to-output less 15 ps and less the 5% derate on the top tree branches
that the two tiles do not share (about 16 ps at FF), so hold buffers go
inside the receiving tile, and flat timing confirms them.

Clock gates are ``ICGx1`` cells behind the ``stc_clock_gate`` wrapper. They are
enabled by the stall register, by configuration writes or by the tile's own
schedule, are forced on while their level's reset register is set, and have
SE on ``scan_en``.

Power
-----

The tile grid uses M1 and M2 rails, M5 vertical straps and M6 horizontal
straps, with its supply pins on M6. The top adds M7 straps that reach the tile
pins and M8 and M9 meshes, with its supply pins on M9. The 3% static drop
limit is shared between the levels, because their drops add: 1% inside the
tile and 2% at the top, measured at the typical corner with the workload's
activity.

The chip feeds the macro from supply bumps over its M9 straps. The top's drop
is measured with one feed point per rail on every M9 strap, where the strap
crosses the rail's M8 straps nearest a quarter and three quarters of the die
height: VDD at y = 30.28 um and 95.08 um, VSS at y = 26.68 um and 91.48 um,
on the 14 straps of each rail at a pitch of 43.2 um. That is a bump pitch of
43.2 um in x and about 65 um in y for each rail. Sign-off takes these 28
points per rail as its sources. A chip that feeds the straps more sparsely
must measure the drop again.

Test
----

Every flop is a scan flop except the three synchronizer flops. Each tile has
two chains with ports on its north edge, and the top has four chains of its
own. No chain is longer than 1,000 flops. ASAP7's scan flop has only an
inverted output, so every chain inverts at each stage. In ``func`` the case
analysis holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` it holds
``test_mode`` at 1 and leaves ``scan_en`` free, so the scan enable trees are
timed from the pin to every scan flop's SE and every clock gate's test
enable, and the load cycles (``scan_en`` high) and capture cycles
(``scan_en`` low) are both timed at the scan clock. The tile's budget for
``scan_en`` in ``shift`` is 2,200 ps, the tester's 2,000 ps at the top's pin
and the top's 200 ps share for its test buffer.
The top's chains start in the north strip beside their ports and end in the
south strip, so that no scan input crosses the die to its first flop.

In release 1.3 the lock flop is stitched into one of the top's own chains,
ahead of the chain flop nearest to it. Its SE is on ``scan_en``, its SI
takes the scan input of that chain flop, and its QN drives that flop's SI.
That chain is one flop longer than in release 1.2 and has one more
inversion, so its scan output changes polarity. The other
chains, the tiles' included, are unchanged. The lock flop must be on a
chain, unlike an unused spare. Off the chains it would load shift data
through its D input in scan shift, and the gated write strobe, with the
faults on it that the release 1.2 patterns catch, could no longer be tested.

Known risks
-----------

Four parts of the design carry most of the timing risk, and each is a path
class of its own in the flat cluster's timing by class:

- the stall net, which must reach every tile in one cycle across the full
  width (stall distribution);
- hold on the neighbour links, since the tiles' clock latencies differ
  (neighbour links and the two ring turns);
- the 960-bit pixel bus, which feeds through the north row (north ports,
  ingress and pixel feedthrough);
- the multiplier stages, which need the faster threshold voltages
  (multiplier stages, with their SLVT share).

RTL freeze
----------

The RTL is frozen at the state of ``rtl/`` in commit ``1a6801a``, the last
change to it, with ``NUM_TILES`` = 16. Both levels were taken from that RTL
through routing, sign-off and the cluster checks without a further change.
A later RTL change needs a reason from a report, a review finding or a
failing test, and the change names it.

The frozen RTL gives these outlines:

=========================  =====================================================================
item                       value
=========================  =====================================================================
tile outline               64.920 x 47.520 um, 3,085.0 um2, from 1,718.7 um2 of synthesized cells with scan at 58% starting utilization
die outline                593.688 x 118.530 um, 70,369.8 um2, aspect 5.01
tiles                      16 in two rows of 8, column pitch 72.576 um, row pitch 51.840 um
=========================  =====================================================================
