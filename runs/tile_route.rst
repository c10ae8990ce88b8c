Tile clock tree, routing and sign-off
=====================================

The placed tile (run tile-3, -20.4 ps with ideal clocks) was taken through
its clock tree, repair, routing and GDS, and then through the full
``signoff run``.

The stock tree builder gave 250 to 280 ps of insertion at SS, because it
padded the ungated registers with a nine-buffer delay chain to match the
gated branches. The tree is therefore built by script from the 59 clock
gates: each gate moves to the centre of its registers, leaves are BUFx12f
with up to 42 registers, the seven large gates drive a BUFx24 branch from the
root, the 52 small gates hang on eight BUFx16f trunk buffers, and the 23
ungated registers sit behind a BUFx4 that stands in for the gate delay. Every
path from the clock pin to a flop has the same number of stages.

Hold was first repaired with 15 ps of margin everywhere, which cost 1,726
buffers, most of them on scan-in paths, where QN drives SI directly. The
margin is now 15 ps on register-to-register paths and 6 ps on scan-in and
link inputs, whose minimum input delays already carry the adjacent-tile skew
and derate. That took 843 buffers.

==================  ============  =========  ===========  ================  =========
stage               setup SS      hold FF    SLVT share   insertion SS      overflow
==================  ============  =========  ===========  ================  =========
4_place (ideal)     -20.4 ps      not timed  0%           ideal             not run
5_cts               +9.6 ps       +5.9 ps    1.48%        120 to 179 ps     not run
6_1_global_route    +8.1 ps       +5.7 ps    3.86%        123 to 185 ps     0
6_final, extracted  +12.9 ps      +4.6 ps    3.86%        115 to 173 ps     0
==================  ============  =========  ===========  ================  =========

Detailed routing ended with no violations. The sign-off run on the routed
tile gave::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 10901 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=5.0704 period_ns=0.889 setup_slack_ns=0.01377 hold_slack_ns=0.004578
   SIGNOFF PASS stc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first full run failed ``structure`` on the unread ``test_mode`` input,
which the tile keeps for a uniform test port set; it is now listed with its
reason. Four mutants survive within the bars and are listed in the README.
The hold margins of 4.6 ps on scan-in and 5.1 ps on link inputs leave little
for flat timing, which reads hold inside a block 4 to 6 ps worse.

.. figure:: stc_tile_route.png

   The routed tile of the run of record, tile-8 since release 1.2, which
   holds the spare cells (``make tile-image``; earlier records showed tile-4
   and tile-7 here): flops in red, other
   cells in orange, signal and clock wires from M2 (grey) to M6 (red). The
   supply wires are left out.
