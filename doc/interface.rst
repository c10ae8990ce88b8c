Cesme-STC interface
===================

Cesme-STC is the denoise stage's separable 5x5 filter. It takes one column
of five 12-bit pixels per strip and cycle from the line store on an AXI4-Stream
and returns one filtered 12-bit pixel per strip and cycle on a second
AXI4-Stream. This document gives everything that is seen at the ports and in
the configuration registers. The figures are for ``NUM_TILES`` = 16, the
value in use (see the specification for the choice); every width that
depends on it is given as a formula too.

All ports are synchronous to the rising edge of ``clk`` (889 ps). Both
streams follow AXI4-Stream: a transfer happens on an edge at which TVALID and
TREADY are both high, and a source that has raised TVALID holds it and its
data until the transfer.

Top-level ports
---------------

=================  =========  =================  ================================================
port               direction  width              use
=================  =========  =================  ================================================
``clk``            in         1                  core clock, 1.125 GHz, and 100 MHz in scan shift
``rst_n``          in         1                  reset, active low, sampled by a synchronizer
``s_axis_tdata``   in         60 x NUM_TILES     one column of five pixels for every strip
``s_axis_tvalid``  in         1                  line store has a beat
``s_axis_tready``  out        1                  cluster accepts the beat
``s_axis_tuser``   in         1                  beat starts a configuration packet
``s_axis_tlast``   in         1                  last beat of a configuration packet
``m_axis_tdata``   out        12 x NUM_TILES     one output pixel for every strip
``m_axis_tvalid``  out        1                  cluster has a beat
``m_axis_tready``  in         1                  next stage accepts the beat
``m_axis_tlast``   out        1                  last pixel of a row
``scan_en``        in         1                  scan shift enable, 0 in functional use
``test_mode``      in         1                  test mode, 0 in functional use
``scan_in``        in         2 x NUM_TILES + 4  scan chain inputs
``scan_out``       out        2 x NUM_TILES + 4  scan chain outputs
=================  =========  =================  ================================================

Scan chain ``2k`` and ``2k+1`` belong to tile ``k``; the last four chains are
the top level's own. In functional use ``scan_en`` and ``test_mode`` are held
at 0, ``scan_in`` is free and ``scan_out`` is not read.

Lanes
~~~~~

Lane ``k`` of ``s_axis_tdata`` is bits ``[60k+59:60k]`` and belongs to strip
``k``. Within a lane, pixel ``j`` (``j`` = 0 to 4) is bits ``[12j+11:12j]``
and holds row ``r-2+j`` of the column, so row ``r-2`` is in the low 12 bits and
the output row ``r`` is pixel 2. Pixels are unsigned.

Lane ``k`` of ``m_axis_tdata`` is bits ``[12k+11:12k]`` and holds strip
``k``'s output pixel for row ``r``, unsigned, 0 to 4,095.

Strips
~~~~~~

The image is ``NUM_TILES x W`` columns wide, where ``W`` is the strip width
register. Strip ``k`` holds image columns ``kW`` to ``kW+W-1``. A frame whose
width is not a multiple of ``NUM_TILES`` is padded by the line store, which
fills the end of the last strip with copies of the image's last column. The
cluster computes the padding columns like any other, and the next stage drops
them.

Pixel stream
------------

A row is exactly ``W`` beats. Within each strip the line store sends the
columns in the order ``W-2``, ``W-1``, ``0``, ``1``, ..., ``W-3``, and every
lane carries the same column position of its own strip in the same beat.

``s_axis_tlast`` is not read on pixel beats: the row length is the strip
width register alone, in the parser and in the tiles. A line store that
raises TLAST elsewhere still gets rows of exactly ``W`` beats, so rows in and
rows out always stay equal.

A row boundary is the point after reset, after the last beat of a
configuration packet and after every ``W`` pixel beats. A beat accepted at a
row boundary with ``s_axis_tuser`` high starts a configuration packet.
``s_axis_tuser`` on any other beat is ignored, and that beat is a pixel beat.

For every row of ``W`` pixel beats the cluster sends exactly ``W`` output
beats, columns ``0`` to ``W-1`` in order, with ``m_axis_tlast`` high on column
``W-1`` and low on all others. Rows leave in the order in which they arrived.

The cluster has a fixed latency, of which only the bound below is part of
this interface. With
``s_axis_tvalid`` and ``m_axis_tready`` held high it accepts one beat per
cycle and sends one beat per cycle, with no gap between rows. Input bubbles
(``s_axis_tvalid`` low) delay the output and never change its values.

Filter
~~~~~~

For strip ``k``, image column ``x = kW + c``, with ``p_j(x)`` the pixel ``j``
of that column:

.. code-block:: text

   V(x)   = sat16( (VC[0] p_0(x) + VC[1] p_1(x) + ... + VC[4] p_4(x) + 128) >> 8 )
   out(x) = clamp( (HC[0] V(x-2) + HC[1] V(x-1) + ... + HC[4] V(x+2) + 128) >> 8, 0, 4095 )

``VC`` and ``HC`` are the active pass's vertical and horizontal coefficients,
10-bit two's complement with 8 fraction bits (-2.0 to +1.996). ``>>`` is an
arithmetic shift of the full-precision sum, so rounding is half-up: a sum of
-640 (-2.5) gives -2 and +640 (+2.5) gives 3. ``sat16`` limits to -32,768 to
32,767. At the image edges the edge column is replicated: ``V(-1)`` and
``V(-2)`` are ``V(0)``, and ``V(NW)`` and ``V(NW+1)`` are ``V(NW-1)``, where
``NW`` is ``NUM_TILES x W``. Strip boundaries are invisible: the halo exchange
makes ``out`` the same as for one wide image. The line store supplies all five
rows of every column, so any replication at the top and bottom of the frame
is its own.

Output stall
~~~~~~~~~~~~

``m_axis_tready`` may be low in any cycle and may wait for ``m_axis_tvalid``
before it rises. The cluster never loses or repeats a beat in either stream for
any pattern of ``m_axis_tready``.

Once the output holds a beat that the next stage does not take, the cluster
stops. If ``m_axis_tvalid`` is high and ``m_axis_tready`` low at edge ``E``,
``s_axis_tready`` is low after edge ``E+2``, so no beat is accepted at edge
``E+3``, and it stays low until ``m_axis_tready`` has been high again for
three edges. While the output holds no beat, a low ``m_axis_tready`` does not
stop the cluster, so a next stage that waits for TVALID before raising TREADY
never deadlocks it.

With ``m_axis_tready`` high from the edge that accepts a row's last beat,
the last beat of that row leaves ``m_axis`` at most
24 cycles after the row's last beat was accepted, whether or not more beats
follow.

Configuration
-------------

Packet format
~~~~~~~~~~~~~

A configuration packet is one or more beats, from the beat that starts it
to the first beat with ``s_axis_tlast`` high, both included. Each beat carries
one register write in lane 0, bits ``[31:0]``. All other bits of the beat are
ignored.

============  ============================================================
bits          field
============  ============================================================
``[31:24]``   ignored
``[23:16]``   address
``[15:0]``    data; each register takes its low bits and ignores the rest
============  ============================================================

Registers
~~~~~~~~~

Every tile holds its own copy of these registers, and every write is
broadcast to all tiles. Registers cannot be read.

=================  =============================  ===========  ==========================================
address            register                       data bits    reset value
=================  =============================  ===========  ==========================================
``16p + t``        ``VC[p][t]``, pass p, tap t    ``[9:0]``    256 for ``t`` = 2, else 0
``16p + 8 + t``    ``HC[p][t]``, pass p, tap t    ``[9:0]``    256 for ``t`` = 2, else 0
``0x40``           ``ACTIVE_PASS``                ``[1:0]``    0
``0x41``           ``STRIP_WIDTH`` (``W``)        ``[10:0]``   512
``0x42``           ``CONFIG_LOCK``, release 1.3   ``[0]``      0
=================  =============================  ===========  ==========================================

``p`` is 0 to 3 and ``t`` is 0 to 4. Tap ``t`` of ``VC`` multiplies row
``r-2+t``, and tap ``t`` of ``HC`` multiplies ``V`` of column ``c-2+t``, so
tap 0 is the north row and the west column. After reset every pass is the
identity filter, and the cluster passes pixel 2 of each column through
unchanged.

A write of ``STRIP_WIDTH`` outside 8 to 1,024 (after taking bits ``[10:0]``) is
ignored and ``W`` keeps its value. A write to any address not in the table
(taps 5 to 7, addresses ``0x43`` and up) is ignored. ``CONFIG_LOCK`` is held
in the top level alone and is described under `Configuration lock`_.

Ordering
~~~~~~~~

A configuration packet takes effect for every row after it and for none
before it, whatever its length. The writes of one packet are applied in
order, so the last write to a register wins. Because no row is in flight
while they are applied, the order of writes to different registers within a
packet is free, for example a packet may write ``ACTIVE_PASS`` before or after
the taps of that pass. Packets that follow each other directly are applied in
order, each after the one before.

While a packet is being applied the cluster holds ``s_axis_tready`` low
except while it takes the packet's own beats. The sequence is:

1. The first beat of the packet is accepted and ``s_axis_tready`` falls.
   Because ``s_axis_tready`` is registered, one more beat may be accepted, and
   it waits in the port register.
2. The cluster waits until every row accepted before the packet has left on
   ``m_axis``.
3. The cluster applies the first write, then accepts the rest of the packet
   at up to one beat per cycle, applying each.
4. In a packet of two or more beats, ``s_axis_tready`` falls on the edge
   that accepts the beat with ``s_axis_tlast``, so no beat follows it in. The
   cluster waits until the last write has reached every tile and then accepts
   beats again.

Only the first beat of a packet can be followed by one more beat before
``s_axis_tready`` falls. That beat is taken on the first edge after the first
beat at which ``s_axis_tready`` is high, which is one of the next two edges
unless an output stall holds ``s_axis_tready`` low at both. A packet of one
beat is therefore followed by one waiting beat if the line store offers one.
If the waiting beat starts a packet, that packet begins at step 1 as if its
first beat had been accepted on the edge that loads ``s_axis_tready`` high
for the packet before it.

A configuration packet that starts while no row is in flight, for example
directly after reset, skips step 2.

Configuration lock
~~~~~~~~~~~~~~~~~~

From release 1.3 the configuration can be locked, so that no later packet
changes the filter until reset. Software writes the whole configuration
first and then writes ``0x42`` with bit 0 set, either as the last write of
the same packet or in a later packet. A write to ``0x42`` with bit 0 clear
does nothing, and only reset clears the lock. The lock guards a running
camera against a line store that has lost its row count and sends pixels
with ``s_axis_tuser`` set.

In the packet that sets the lock, the writes before the locking write are
applied and the writes after it are not. Any beat can carry the locking
write, including the first beat and the only beat of a one-beat packet.

While the lock is set, a configuration packet goes through steps 1 to 3 with
the same handshake, but none of its writes is applied, ``STRIP_WIDTH``
included, so rows keep their length. Step 4 has no wait, because there is
nothing to bring back from the tiles. In a packet whose TLAST beat arrives
after the drain, ``s_axis_tready`` is low after the edge that takes the
TLAST beat and after the next edge, and the next beat can be accepted at the
third edge. The edge counts for every packet shape, locked or not, are given
in the specification's section Configuration lock. Pixel beats, results and
their timing are the same as without the lock.

Release 1.2 has no lock. There a write to ``0x42`` does nothing at all, and
every packet is applied.

Reset
-----

``rst_n`` is one reset for the whole cluster, which has one clock domain.
The line store and the next stage are reset by the same ``rst_n``, so after
reset the line store starts with the first beat of a row or of a configuration
packet, and the next stage takes the first row from its first column.

``rst_n`` must be low for at least 5 rising edges of ``clk``. It may fall and
rise at any time within a cycle: it is sampled by a three-stage synchronizer,
and every port change that it causes happens on a rising edge of ``clk``.

=========================================  ==================================================
event                                      effect at the ports
=========================================  ==================================================
``rst_n`` seen low at edge ``e``           ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge ``e+2`` at the latest; transfers at edges up to ``e+2`` complete at the port and are then discarded
while reset                                ``s_axis_tready`` low from edge ``e+2`` until it rises as below, and ``m_axis_tvalid`` and ``m_axis_tlast`` low from edge ``e+2`` until the first output beat after the reset
``rst_n`` seen high at edge ``e``          ``s_axis_tready`` rises at edge ``e+5``, the edge at which the last tile leaves reset
=========================================  ==================================================

"Seen at edge ``e``" means that ``rst_n`` meets setup and hold at that edge.
Where it changes near an edge the synchronizer may take the change one edge
later. Reset clears every row and configuration packet in flight, and returns
every register to its reset value. No port accepts a transfer while the logic
behind it is in reset.

Test
----

With ``test_mode`` high the reset synchronizer is bypassed and ``rst_n``
drives the internal reset directly, so ``s_axis_tready`` and
``m_axis_tvalid`` fall as soon as ``rst_n`` falls, and ``s_axis_tready``
rises at edge ``e+2`` for ``rst_n`` seen high at edge ``e``. With ``scan_en``
high every clock gate is open and the chains shift. Chain lengths and their order are given in the
integration notes (Scan). In release 1.3 top chain 35 holds the lock flop,
one flop more than in release 1.2.
