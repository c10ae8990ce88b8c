Runs
====

One row per run that decided something. Slack is at SS with 5% derates and
27 ps setup uncertainty, hold with 10 ps. Placement runs use ideal clocks and
the platform's wire estimates. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - tile-1
     - stc_tile
     - placement, first RTL, Yosys carry chains
     - -356
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tile_placement`
   * - tile-2
     - stc_tile
     - placement, Booth multipliers
     - -130
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tile_placement`
   * - tile-3
     - stc_tile
     - placement, Kogge-Stone adders, four-stage filters
     - -20.4
     - -98.6
     - +4.1
     - not routed
     - not routed
     - 1,718.7 at synthesis with scan
     - 12,317 and 518 taps
     - :doc:`tile_placement`
   * - top-1
     - cesme_stc
     - placement
     - -29.9
     - -80.4
     - +9.8
     - not routed
     - not routed
     - 1,127 in the strips
     - 7,675 and 2,570 taps
     - :doc:`top_placement`
   * - tile-4
     - stc_tile
     - routed, GDS, sign-off PASS
     - +13.8
     - 0
     - +4.6 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,878.2
     - 13,269 and 13,237 fill
     - :doc:`tile_route`
   * - tile-5
     - stc_tile
     - tile-4's layout (DEF and netlist equal), views without the tile's port load, sign-off PASS
     - +13.8
     - 0
     - +4.6 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,878.2
     - 13,269 and 13,237 fill
     - :doc:`top_views`
   * - tile-6a to 6h
     - stc_tile
     - scratch builds of the power settings from tile-5's netlist, to GDS; power by sign-off's power check
     - -144.7 to +10.4
     - see record
     - +2.6 to +5.4 at FF
     - 0
     - 0 (router)
     - not kept
     - 13,055 to 13,266
     - :doc:`power`
   * - tile-6
     - stc_tile
     - release build of tile-6g's settings (same DEF), sign-off PASS with --record
     - +7.3
     - 0
     - +4.4 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,855.4
     - 13,266 and 13,478 fill
     - :doc:`power`
   * - tile-7a
     - stc_tile
     - scratch build of tile-6 with LVT clock leaves, from the tree stage to GDS; left out
     - +5.0 (final stage)
     - 0
     - +4.5 at FF (final stage)
     - 0
     - 0 (router)
     - not kept
     - 13,303
     - :doc:`power`
   * - tile-7
     - stc_tile
     - release build: tile-6's layout after the second recovery phase, sign-off PASS under the release bars
     - +6.8
     - 0
     - +4.4 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,855.4
     - 13,266 and 13,478 fill
     - :doc:`power`
   * - tile-8
     - stc_tile
     - release build with 24 spare sets (192 spares), SIGNOFF PASS under the release bars, 4.624 mW
     - +8.8
     - 0
     - +5.5 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,881.5
     - 13,511 and 13,387 fill
     - :doc:`spares`
   * - top-2
     - cesme_stc
     - routed, extracted, GDS
     - +38.0
     - 0
     - -23.1 at FF, -27.8 at SS
     - 0
     - 0 (router)
     - not kept
     - 13,617 and 47,401 fill
     - :doc:`top_route`
   * - top-3
     - cesme_stc
     - repair stage on the routed top, GDS, sign-off PASS
     - +12.0
     - 0
     - +2.1 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,794.3
     - 13,716 and 47,386 fill
     - :doc:`top_signoff`
   * - top-4
     - cesme_stc
     - repair stage: strips matched on the routed wires, hold margin 5 ps
     - +6.0
     - 0
     - -2.3 at FF
     - 0
     - 0 (router)
     - not kept
     - not kept
     - :doc:`top_repair`
   * - top-5
     - cesme_stc
     - as top-4, hold margin 10 ps
     - -19.6
     - not kept
     - +3.2 at FF
     - 0
     - 0 (router)
     - not kept
     - not kept
     - :doc:`top_repair`
   * - top-6
     - cesme_stc
     - as top-5, placement estimates for new nets; GDS, sign-off PASS
     - +2.0
     - 0
     - +3.7 at FF
     - 0
     - 0 (router); stock DRC classes only
     - 1,860.6
     - 14,626 and 47,550 fill
     - :doc:`top_repair`
   * - top-7
     - cesme_stc
     - as top-6, strip target 10 ps later
     - +6.6
     - 0
     - -1.6 at FF
     - 0
     - 0 (router)
     - not kept
     - not kept
     - :doc:`top_repair`
   * - top-8
     - cesme_stc
     - as top-7, setup repair after hold repair; cluster checks pass
     - +13.0
     - 0
     - -2.1 at FF
     - 0
     - 0 (router)
     - not kept
     - not kept
     - :doc:`top_repair`
   * - top-9
     - cesme_stc
     - as top-6, setup repair after hold repair; found no path under its margin
     - +2.4
     - 0
     - +4.0 at FF
     - 0
     - 0 (router)
     - not kept
     - not kept
     - :doc:`top_repair`
   * - top-10
     - cesme_stc
     - scan chains from the ports, port reference read again after the strip match, second repair on legal places, Vt swaps on the final wires; sign-off PASS, flat cluster PASS
     - +23.0
     - 0
     - +2.3 at FF (shift, rst_n)
     - 0
     - 0 (router); stock DRC classes only
     - 1,855.9
     - 14,571 and 47,701 fill
     - :doc:`top_closure`
   * - top-11
     - cesme_stc
     - as top-10, last swaps at a 5 ps hold margin; release build, sign-off PASS under the release bars
     - +23.0
     - 0
     - +5.9 at FF (shift, rst_n)
     - 0
     - 0 (router); stock DRC classes only
     - 1,855.9
     - 14,571 and 47,701 fill
     - :doc:`top_closure`
   * - top-12
     - cesme_stc
     - from the floorplan on tile-5's views; release build, sign-off PASS under the release bars
     - +39.8
     - 0
     - +6.2 at FF (scan path into ``tile_stall[1]_reg``)
     - 0
     - 0 (router); stock DRC classes only
     - 1,858.0
     - 14,629 and 46,700 fill
     - :doc:`top_views`
   * - top-13a
     - cesme_stc
     - scratch build on tile-6c's views with HB2 hold cells and recovery; stopped in detailed route on one marker
     - +12.9 (global route)
     - 0
     - +4.2 at FF (global route)
     - 0
     - 1 (router, M3 spacing)
     - not kept
     - 11,781 at global route
     - :doc:`power`
   * - top-13
     - cesme_stc
     - release build on tile-6's views; sign-off under the release bars passes every check but the power goal
     - +20.0
     - 0
     - +2.2 at FF (scan link from ``gen_skew[0]``)
     - 0
     - 0 (router); stock DRC classes only
     - 1,666.6
     - 12,208 and 47,833 fill
     - :doc:`power`
   * - top-13b
     - cesme_stc
     - as top-13 with HB3 and HB4 hold cells, in a scratch clone; power 83.464 mW, not signed off
     - +23.1 (final stage)
     - 0
     - +11.4 at FF (final stage)
     - 0
     - 0 (router)
     - not kept
     - 11,218
     - :doc:`power`
   * - top-14
     - cesme_stc
     - release build on tile-7's views with RVT strip clock cells and HB1 to HB4 hold cells; SIGNOFF PASS under the release bars, 83.106 mW
     - +21.5
     - 0
     - +10.3 at FF (scan link from ``entry_valid[0]``)
     - 0
     - 0 (router); stock DRC classes only
     - 1,676.4
     - 11,188 and 46,756 fill
     - :doc:`power`
   * - top-14r
     - cesme_stc
     - top-14's routed database, repair stage with its clock edits routed and extracted before hold repair; hold endpoints that moved over 5 ps to the final wires 332 to 6; sign-off timing, routing and power groups only
     - +23.8
     - 0
     - +15.6 at FF
     - 0
     - 0 (router)
     - 1,669.7
     - 11,122
     - :doc:`top_repair`
   * - top-15a
     - cesme_stc
     - first build with 28 spare sets on tile-8's views, to GDS; two reset buffer inputs at 324.7 and 323.5 ps against the 320 ps slew limit, left out
     - +22.3 (final stage)
     - 0
     - +12.2 at FF (final stage)
     - 0
     - 0 (router)
     - not kept
     - 11,402
     - :doc:`spares`
   * - top-15
     - cesme_stc
     - release build of 1.2 with 28 spare sets (224 spares) and inverters on long wires made strongest; SIGNOFF PASS under the release bars, 83.054 mW
     - +22.5
     - 0
     - +12.1 at FF (scan link between ``gen_slice[6]`` and ``gen_slice[1]``)
     - 0
     - 0 (router); stock DRC classes only
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`spares`
   * - eco-1
     - cesme_stc (ECO)
     - configuration lock on top-15's spares, lock flop beside the ring registers; its QN drove 20 fF with 323 ps of slew
     - -100.2 (final stage)
     - -789.6
     - +12.2 at FF (final stage)
     - not kept
     - not judged
     - 1,701.2
     - 11,389
     - :doc:`eco_lock`
   * - eco-2
     - cesme_stc (ECO)
     - lock flop beside the send gate; a decode tap loaded address bit 0 over 35 um
     - -14.0 (final stage)
     - -55.4
     - +11.6 at FF (final stage)
     - not kept
     - not judged
     - 1,701.2
     - 11,389
     - :doc:`eco_lock`
   * - eco-3
     - cesme_stc (ECO)
     - decode from the ring registers' address bits, 31 nets routed once; early probe passed, sign-off's DRC found three M3.S.6 corner spacing markers
     - +21.2 (final stage)
     - 0
     - +11.5 at FF (final stage)
     - not kept
     - 3 (M3.S.6, default draw)
     - 1,701.2
     - 11,389
     - :doc:`eco_lock`
   * - eco-4
     - cesme_stc (ECO)
     - route in three rounds with the router's check, 37 nets rerouted; SIGNOFF PASS of cesme_stc_lock, 83.061 mW
     - +21.5
     - 0
     - +11.9 at FF
     - not kept
     - 0 (router check over the region); stock DRC classes only
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`eco_lock`
   * - top-15r
     - cesme_stc
     - release 1.3 build's rebuild of top-15 from a fresh clone of ``ee93435``: the same cells in the same places, the repair stage's routes of 708 nets otherwise; views of top-15 fail ``rebuilt``
     - +22.0
     - 0
     - +12.1 at FF
     - 0
     - 0 (router); stock DRC classes only (default draw)
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`eco_lock`
   * - eco-5
     - cesme_stc (ECO)
     - release build of 1.3, the ECO on top-15r: the same spares and 37 nets as eco-4; SIGNOFF PASS of cesme_stc_lock under the release bars, 83.062 mW
     - +21.4
     - 0
     - +11.8 at FF
     - not kept
     - 0 (router check over the region); stock DRC classes only (default draw)
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`eco_lock`
   * - scan-1
     - stc_tile, cesme_stc, cesme_stc (ECO)
     - rebuild of tile-8, top-15 and eco-4 from an empty build folder, every committed view equal; shift constraints time ``scan_en`` (1,728, 2,547 and 30,179 enable pins timed in the tile, the top and flat, none before)
     - +22.5
     - 0
     - +12.1 at FF
     - 0
     - 0 (router)
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`scan_enable`
   * - scan-2
     - stc_tile, cesme_stc, cesme_stc (ECO)
     - release build of 1.3.1: fresh clone of ``4fb0d99``, empty build folder; judged at ``da4b289`` with no stage run again; SIGNOFF PASS of all three under the release bars; repair stage 12,425 nets rerouted against scan-1's 12,423, every committed view equal
     - +22.5
     - 0
     - +12.1 at FF
     - 0
     - 0 (router); stock DRC classes only (default draw)
     - 1,701.2
     - 11,389 and 46,707 fill
     - :doc:`scan_enable`
