Closure round 2: tile-eco-6 and top-route-10
=============================================

This round took the tile of run tile-route-5 into the main build, closed its
last misses with one ECO round (tile-eco-6), and built the top twice on the
tile's views with the next fixes of its clock, enable and slew repair: run
top-route-9 on tile-route-5's views as a trial, and run top-route-10 on
tile-eco-6's views, the chain that the figures below come from. Slack rests
on the typical-only SRAM view with a 10% derate and is an estimate.

Tile
----

tile-route-5 into the main build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run tile-route-5 was built in a separate build from the same inputs as the
committed flow: the stage sums differed only in the listing of
``top_scan_order.tcl`` among the tree stage's inputs, whose content was the
same. Its results were taken into the main build with the committed sums,
and the views were written from it. Sign-off by parts
(``signoff run --only slack,electrical,clocks``) on tile-route-5::

    OPEN  slack   setup/func/SS -0.016143 ns, u_walk/g_stage[5].slot_q[2] to
                  g_node_bank[0].u_ram/u_ram/wd_in[7]; 9 of 11231 endpoints miss
                  hold/func/FF -0.004431 ns, u_free_list/g_list[7].first_q[4] to
                  u_in_queue/entry_q[0][35]/SI; 5 of 11231 endpoints miss
    OPEN  electrical  slew/func/SS: 1 pins over; worst u_table/place5441/A 0.3215 ns
    FAIL  clocks  slew/func/TT: 156.41 ps (at most 60), spare_even_109_0/CLK

The clock miss is a spare flop that hangs on the memories' clock net, one
level above the leaves (the memory clock pins are lifted there on purpose),
48.4 um from its BUFx8. Every other sink of that net is a memory or a leaf
buffer.

ECO round tile-eco-6
~~~~~~~~~~~~~~~~~~~~

``make tile-eco`` on tile-route-5, with one new edit: a register clock pin
on a clock net that also drives clock buffers, more than 20 um from the
driver, moves to the nearest of those buffers' nets (no cell added)::

    clock pin spare_even_109_0/CLK moved from clknet_6_43__leaf_root_clk (48.4 um)
      to clknet_leaf_83_root_clk (9.4 um)
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.            (slew, 10% margin)
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT   (setup)
    [INFO RSZ-0032] Inserted 11 hold buffers.                (hold, 10 ps margin)
    [INFO RSZ-0032] Inserted 19 hold buffers.                (shift links, 5 ps)
    36 cells added, 6 resized or moved, 103 nets changed
    wires taken up on 67 nets
    [INFO DRT-0199]   Number of violations = 849.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.     (after the 4th pass)

The round took 30 minutes, 18 of them in the router at 8 threads. The two
rounds on tile-route-4 had added 663 and 178 hold buffers in the crowded
south strip and stopped at 1,775 and 1,326 violations; the chains ordered by
clock leaf of tile-route-5 left this round 30.

================================  ==============  ==============
figure, routed, extracted         tile-route-5    tile-eco-6
================================  ==============  ==============
setup WNS, SS (sign-off)          -16.1 ps        +2.0 ps
setup misses, SS                  9               0
hold WNS, FF (sign-off)           -4.4 ps         +5.6 ps
slew misses over 0.32 ns, SS      1 (0.3215 ns)   0
clock slew at TT, worst           156.4 ps        26.2 ps
detailed route                    0               0
================================  ==============  ==============

Sign-off by parts on tile-eco-6 (``--only slack,electrical,clocks,routing``)
passed every item of the four checks; only the pending rows of slack and
electrical, which nothing fails any more, were left, and they are removed.
The tile's views, its sign-off and revision A1 now take variant eco
(``VDS_TILE_FINAL_VARIANT``).

Own checks on tile-eco-6
~~~~~~~~~~~~~~~~~~~~~~~~

- ``make scan-sim-tile``: 4 chains of 1,329 to 1,336 flops, 5,330 of 5,330
  scan-capable flops on chains.
- ``make slvt-share-tile``: 176 of 43,132 cells SLVT (0.4%).
- ``make clock-tree-tile``, SS: registers 365.2 to 488.5 ps, mean 389.8 ps;
  memories 371.7 to 422.5 ps, mean 395.5 ps.
- ``make spare-check-tile``: 145.5 of 5,677.2 um2 (2.56%), every spare flop
  on a chain, farthest free spot 8.2 um from a spare gate.
- ``make idle-power-tile``: idle 2.635 mW of 84.058 mW over the eight tiles
  (3.13%), TT.
