Design review
=============

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it in three directions: ordinary
operation, limits and mode changes, and the budgets. A second review of the
plan added cases S1 to S3. Each finding below changed the plan or the
specification and is covered by a named test or run. Severity is high where a
requirement fails or the design is wrong as first planned.

Testbench checks are named by the run of the top-level testbench that makes
them (``+test=NAME``) and by the line that the run prints for them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bank flops behind gates that open only on writes get no edge during a
       synchronous reset, so after reset the bank keeps written values. With
       ``m_axis_tready`` low through reset the stall gates stay closed and a
       half row comes out afterwards.
     - high
     - Every gate enable is forced on while its level's reset register is
       set. Stall and freeze registers reset to run. The minimum reset length
       covers the gate latch edge.
     - ``reset``: CHECK R1
   * - R2
     - ``s_axis_tready`` loaded from the freeze register falls one edge late,
       and the beat accepted at edge 4 is lost in every lane.
     - high
     - ``s_axis_tready`` loads at edge 3 from the same distribution value as
       the ingress freeze registers.
     - ``drops``: CHECK R2
   * - R3
     - A configuration packet of several beats right after a row overwrites
       itself in the one-beat port register during the drain.
     - high
     - The first write goes to a pending register and ready drops. The
       overrun beat waits in the port register. The rest of the packet is
       accepted after the drain, one beat per cycle.
     - ``config``: CHECK R3, with ready high and low around packets
   * - R4
     - Configuration moving unfrozen on the halo link register lets a frozen
       receiver take column W-1 for column -2.
     - high
     - Halo fields freeze with the tile. Configuration has its own fields and
       valid and moves only while the tiles are drained.
     - ``drops``: CHECK R4, drops at every phase of a halo hand-off in all lanes
   * - R5
     - Skid entries without TLAST merge two rows when ready drops on a row's
       last beat. Rows out stay one short and the next packet waits forever.
     - medium
     - Output register and skid entries carry TLAST and valid.
     - ``config``: CHECK R5, followed by a packet
   * - R6
     - The active set reloading on the same edge as a bank write captures the
       old value.
     - medium
     - The active set reloads one edge after any bank or active-pass write.
     - ``config``: CHECK R6, both cases
   * - R7
     - Cycle-timed tail outputs read a bubble when an idle cycle falls among
       the next row's first beats.
     - medium
     - Taps for the last four outputs are copied at the row's last column.
       The window shifts only on valid columns.
     - ``bubbles``: CHECK R7, nine positions and random TVALID
   * - R8
     - Without a width range, small widths overlap halo and tail taps and
       1,024 wraps to 0 in 10 bits.
     - medium
     - W is 8 to 1,024 in an 11-bit field. Writes outside are ignored.
     - ``widths``: CHECK R8, W = 8 and 1,024 back to back, writes of 7, 1,025, 0 and 2,048
   * - R9
     - At 12 or 14 tiles no 8K width divides evenly and the last tile
       replicates a padding column. At 14 tiles there is no centre channel
       for the clock trunk.
     - medium
     - The line store pads the last strip with copies of the last column.
       An odd column count takes the trunk over the middle tile on M7.
     - ``widths``: CHECK R9, padded frame; ``make check-clock-tree`` at 16 tiles on the routed cluster.
   * - R10
     - Mirrored pins at x and w-x fall half an M5 track apart for a tile width
       that is a whole number of pitches, and some column pitches put tiles
       off the top's grid.
     - medium
     - Tile width is 0.024 + 0.048k um. Origins and pitch lie on the common
       track and row grid.
     - pin plan check in the tile floorplan script and the floorplan target check (``make check-floorplan``)
   * - R11
     - One register or buffer driving two tiles makes a top-level net between
       tiles that leaves the channel.
     - medium
     - Every tile pin has its own last driver.
     - ``drops`` and ``reset`` for the function; ``make check-links`` on the routed top (no net other than the links joins two tiles).
   * - R12
     - ``rst_n`` falling mid-cycle leaves the registered ready and valid high
       until the next edge, so a transfer completes into logic in reset.
     - low
     - Superseded by S3: the ports are gated by the synchronizer output, two
       edges before the internal reset starts.
     - ``reset``: CHECK R12, rst_n falling at eight points within a cycle
   * - R13
     - The 15 ps adjacent-tile skew budget leaves out the 5% derate on the
       unshared top tree branches.
     - low
     - The tile's link minimum input delay includes it.
     - The tile's link minimum input delays; ``make check-flat-timing`` at FF on the routed cluster.
   * - S1
     - A next stage that waits for TVALID before raising TREADY, with beats
       inside the tiles and an empty output register, freezes the cluster for
       good.
     - high
     - The stall port register loads ``m_axis_tready`` or an empty output
       register. Four output entries stay enough.
     - ``wait_valid``: CHECK S1, after reset and in mid-frame
   * - S2
     - After a reset in mid-row the line store resumes mid-row. If the tiles
       count W and the parser counts TLAST, rows in and rows out differ and
       the next configuration packet waits forever.
     - medium
     - ``rst_n`` also resets the line store's port. The strip width is the
       row length in the parser and the tiles, and TLAST on pixel beats is
       not read.
     - ``reset``: CHECK S2, mid-row reset with the line store restarting at a row start
   * - S3
     - Gating ready and valid by an asynchronously cleared synchronizer
       output changes them inside the neighbours' setup window, and a reset
       just before an edge still lets the transfer complete.
     - medium
     - The synchronizer samples both edges, so the ports change only on clock
       edges. The internal reset starts one edge after the ports close.
     - ``reset``: CHECK S3, port timing at all 14 resets

Power changes of release 1.1
----------------------------

The changes to the clocking and to hold repair for release 1.1 were reviewed
before any of them was built, against the requirements and the plan with the
proposed changes: a clock gate on the pixel feedthrough, enabled by its own
valid bit, smaller or other-flavour clock buffers, and hold repair with the
kit's hold cells.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A feedthrough gate enabled by ``pix_ft_in[60]`` puts a tile input on a
       clock-gate enable. The input arrives 662 ps after the mean clock
       arrival, the gate is clocked one to two stages before its flops, and
       the 200 ps left inside the tile can go negative at SS once the enable
       logic and the wire across the tile are counted.
     - high
     - The gate was not built, and both feedthroughs stay on the input
       unit's run gate. A gate with a static enable needs a strap that tells
       a tile its row, which changes the pin plan. The clock power that the
       feedthroughs spend on constant inputs is listed open.
     - ``runs/power.rst``, idle clocking
   * - P2
     - With the gate, ``pix_ft_out[59:0]`` would hold during bubbles, so the
       tile's port table and the gate count would go stale.
     - low
     - Falls with P1.
     - none needed
   * - P3
     - The balance between a strip register and a tile flop is built at SS.
       A tile tree in another flavour than the top's matching branch scales
       differently to FF, where hold is checked, and the offset shows only in
       flat timing.
     - medium
     - The tile's root, trunk and branch buffers move to LVT, the flavour of
       the top's tree and of the strips' matching branches. The leaves stay
       SLVT and shrink from BUFx12f to BUFx6f. A tile tree in LVT throughout
       was built once and left out, as its insertion delay came to the
       tile's 200 ps.
     - ``make check-clock-tree`` at SS and FF, flat timing at FF
   * - P4
     - Letting the top tree grow to 595 ps less the tile's 200 ps leaves no
       room for the 5% derate.
     - low
     - The budgets stay 350 ps to the tile clock pins and 200 ps inside the
       tile, with 45 ps of margin.
     - ``make check-clock-tree``
   * - P5
     - The hold cells also come in SLVT, which counts toward the 25% SLVT
       share.
     - low
     - Hold repair takes only the RVT hold cells.
     - ``make check-slvt``, sign-off setup at SS on the padded inputs

Configuration lock of release 1.3
---------------------------------

The three findings below concern the configuration lock of release 1.3 and
its metal-only ECO on the routed top of release 1.2. Each of them changed
the ECO's plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The lock flop was to stay off the scan chains with SE tied low. In
       scan shift it then loads its D input from the chain flops' shift
       data, so ATPG sees X on the gated write strobe. Faults on the strobe
       that the release 1.2 patterns catch through the ring valid, such as
       ``send_pending`` stuck at 0, are lost, and full scan fails.
     - high
     - The used ``SDFHx1`` is stitched in metal into the nearest of the
       top's own chains, with SE on ``scan_en``, SI from a chain flop and its
       output to that flop's old successor. That chain grows by one flop and
       one inversion, as the specification states.
     - ``make eco-check-scan`` shifts through all 36 chains of the ECO's
       routed netlist, with chain 35 at 655 flops and the lock flop its
       154th, in the order of the ECO's chain list, and
       ``eco-check-scan-bad`` fails on five bad inputs, among them the lock
       flop's scan input tied low. Hold at FF is +15.4 ps into the lock
       flop's SI and +16.3 ps on the link from its QN (run eco-4).
   * - E2
     - The floorplan check wants every spare's inputs on its tie net, its
       outputs open and the cell dont_touch. On the ECO's top it fails on
       every used cell, and on the rest of a set if dont_touch is cleared for
       the rewiring and not set again.
     - medium
     - The ECO writes the list of the spares that it used and sets
       dont_touch again. The check accepts a listed cell with driven inputs
       and holds every other spare to the rules of release 1.2, with the
       25 um rule counted without the used cells.
     - ``make eco-check-floorplan`` holds every listed pin to its net and
       the used spares to dont_touch and the fixed status, and fails on an
       unlisted spare driven by the lock and four other bad inputs. On the
       ECO's top it fails on the distance rule counted without the used
       cells (up to 91.3 um to a free NOR2), which one cell of each type a
       set cannot keep beside a used set (run eco-4, release notes 1.3).
   * - E3
     - An incremental detailed route on a routed database also moves
       neighbouring wires and clock trunks, so a ceiling on rerouted nets
       taken from the patch's own nets (about 30) fails. Moved clock wires
       can also shift the arrival difference between adjacent tiles. In run
       top-3 the reroute took it from the expected 5.9 ps to 13.3 ps,
       against the 15 ps budget, with hold at FF at +2.2 ps.
     - medium
     - The changed nets are routed alone with every other net held, or the
       moved nets are counted. The ceiling comes from a trial route with
       margin. The clock tree, link, flat timing and path class checks run
       again on the ECO's top.
     - The ``nets_rerouted`` goal of the ``cesme_stc_lock`` sign-off
       configuration (at most 45): 37 nets, the patch's 31 and six held
       neighbours of the route's rounds. On the ECO's top with the unchanged
       tile the own clock tree check reads 3.3 ps between adjacent tiles at
       SS and 4.0 ps at FF, as on top-15, and flat timing, the path classes
       and the link and pin checks pass (run eco-4).
