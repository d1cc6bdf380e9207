Runs
====

One row per run that decided something. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C), with ideal clocks up to placement and propagated
clocks after the clock tree. Memory timing rests on the typical-only SRAM
view, derated by 10% up to Release 1.1 and, from the runs of
runs/closure_9.rst on, by 10% early and 1.445 late on its read and checks
(315 ps and 72 ps), and the top reads the placed tile's views, so every slack
here is an estimate. Overflow is the global router's final figure.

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
     - record
   * - tile-trial-1
     - vds_tile
     - detailed placement
     - +15.9
     - 0
     - -2.5
     - not routed
     - not routed
     - 5,214
     - :doc:`tile_trial`
   * - tile-trial-2
     - vds_tile
     - detailed placement
     - +23.3
     - 0
     - -2.6
     - not routed
     - not routed
     - 5,360
     - :doc:`tile_trial`
   * - tile-trial-3
     - vds_tile
     - detailed placement
     - +101.5
     - 0
     - -2.6
     - not routed
     - not routed
     - 5,287
     - :doc:`tile_trial`
   * - top-trial-1
     - vds_top
     - detailed placement failed (DPL-0036, one cell)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - :doc:`top_trial`
   * - top-trial-2
     - vds_top
     - detailed placement
     - +56.0
     - 0
     - -1.3
     - not routed
     - not routed
     - 4,574
     - :doc:`top_trial`
   * - tile-overlap
     - vds_tile
     - detailed placement
     - +21.8
     - 0
     - -2.5
     - not routed
     - not routed
     - 5,206
     - :doc:`input_rate`
   * - input-rate
     - vds_top
     - RTL testbench only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`input_rate`
   * - tile-route-1
     - vds_tile
     - global route (detailed route not ended)
     - +0.5
     - 0
     - +5.0
     - 0
     - 27,458 after the first pass
     - 5,537
     - :doc:`tile_route`
   * - tile-route-2
     - vds_tile
     - detailed route, GDS and views
     - -54.0
     - -5,405
     - -5.5
     - 0
     - 4 (M4 spacing at leaf bank edges)
     - 14,462 with memories
     - :doc:`tile_route`
   * - spares-place-1
     - vds_tile
     - detailed placement, same database as tile-route-2
     - +50.9
     - 0
     - -2.6
     - not routed
     - not routed
     - 5,537
     - :doc:`spares`
   * - spares-eco-test-1
     - vds_tile
     - spare ECO edit on a copy of tile-route-2, not routed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - :doc:`spares`
   * - tile-eco-1
     - vds_tile
     - ECO on the tile-route-2 database, GDS
     - -4.1
     - -19.5
     - +9.5
     - 
     - 4 (M4 spacing at leaf bank edges)
     - 14,524 with memories
     - :doc:`tile_eco`
   * - tile-route-3
     - vds_tile
     - detailed route, GDS; leaf banks one M4 pitch lower (separate build)
     - -80.7
     - -10,137
     - -18.5
     - 0
     - 0
     - 14,455 with memories
     - :doc:`tile_eco`
   * - tile-eco-3
     - vds_tile
     - ECO on the tile-route-3 database, GDS and views (separate build)
     - -43.4
     - -3,088
     - +9.6
     - 
     - 0
     - 14,556 with memories
     - :doc:`tile_eco`
   * - top-route-1
     - vds_top
     - detailed placement, spine 34.0 um, APB and merge fenced
     - -308.4
     - -641
     - 
     - 0 (first pass 11 on M4, 86 on M6)
     - not routed
     - 4,668
     - :doc:`top_route`
   * - top-route-2
     - vds_top
     - detailed placement, crossing's snapshot side in the merge fence (reverted)
     - -894.0
     - -4,389
     - 
     - not routed
     - not routed
     - 
     - :doc:`top_route`
   * - top-route-3
     - vds_top
     - detailed placement, scan ports at both ends
     - -18.6
     - -18.6
     - 
     - not routed
     - not routed
     - 4,662
     - :doc:`top_route`
   * - top-route-4
     - vds_top
     - clock tree and repair
     - +0.1
     - 0
     - +13.8
     - not routed
     - not routed
     - 5,804
     - :doc:`top_route`
   * - top-route-5
     - vds_top
     - global route and repair
     - -2.3
     - -2.3
     - +14.5
     - 0
     - not routed
     - 5,865
     - :doc:`top_route`
   * - top-route-6
     - vds_top
     - detailed route, fill, GDS (tile cell empty)
     - -58.2
     - -74
     - -24.4
     - 0
     - 0
     - 5,865
     - :doc:`top_route`
   * - top-route-7
     - vds_top
     - detailed route, fill, GDS with the routed tile (tile-route-2 views)
     - -211.1
     - -348
     - -19.4
     - 0
     - 0
     - 5,770
     - :doc:`top_route`
   * - top-eco-1
     - vds_top
     - ECO round on top-route-7 to GDS (not taken)
     - -262.5
     - -5,737
     - -24.1
     - 0
     - 1,608
     - 5,833
     - :doc:`top_eco`
   * - top-eco-2
     - vds_top
     - revised ECO round on top-route-7 to GDS (not taken)
     - -11.4
     - -18
     - -28.1
     - 0
     - 1,507
     - 
     - :doc:`top_eco`
   * - top-eco-2-grt
     - vds_top
     - ECO trial to the incremental global route, global-route parasitics
     - +113.9
     - 0
     - -117.4 (estimate, not trusted for hold)
     - no report
     - not routed
     - 
     - :doc:`top_eco`
   * - flat-nospef-1
     - flat, both levels
     - stopped: no tile SPEF (tile not routed)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - flat-estimate-1
     - flat, both levels
     - flat timing, routed top, tile parasitics estimated from its global route
     - -327.0
     - -49,868 (top's class)
     - -303.9 (-168.2 at FF)
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - top-trial-8
     - vds_top
     - global route on tile-route-2's views: corridor repeaters, test_mode tree, clock splits and spares in the base flow
     - +8.6 (global-route parasitics)
     - 0
     - +12.9
     - 0
     - not routed
     - 
     - :doc:`closure`
   * - tile-route-4
     - vds_tile
     - routed to GDS and views (taken): arbiter clear gated in the module, ICGx4 root gate, memory clocks one buffer up
     - -42.1
     - -1,635
     - -4.8 (FF)
     - 0
     - 0
     - 5,968
     - :doc:`closure`
   * - tile-eco-4
     - vds_tile
     - ECO round on tile-route-4, router stopped (not taken)
     - +0.2 (placement parasitics)
     - 
     - +10.0
     - 
     - 1,775
     - 
     - :doc:`closure`
   * - tile-eco-5
     - vds_tile
     - ECO round with the shift links at 5 ps, router stopped (not taken)
     - +0.2 (placement parasitics)
     - 
     - +5.0
     - 
     - 1,326
     - 
     - :doc:`closure`
   * - tile-route-5
     - vds_tile
     - chains ordered by clock leaf, 40 ps setup margin, 20% slew margin; routed in a separate build from the committed flow's inputs, then taken into the main build
     - -16.1
     - -50
     - -4.4 (FF)
     - 0
     - 0
     - 5,888
     - :doc:`closure`, :doc:`closure_2`
   * - top-route-8
     - vds_top
     - routed to GDS on tile-route-4's views: corridor repeaters, test_mode tree, clock splits and spares in the base flow
     - -40.5
     - -482.5
     - -11.9 (FF)
     - 0
     - 0
     - 
     - :doc:`closure`
   * - tile-eco-6
     - vds_tile
     - ECO round on tile-route-5 (36 cells added, 6 resized, one clock pin moved to a nearer leaf), taken for the views and sign-off
     - +2.0 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 
     - 0
     - 
     - :doc:`closure_2`
   * - top-route-9
     - vds_top
     - trial on tile-route-5's views: gates among their registers, far clock sinks split by location, delay padded once per gate leaf root, enable roots along the corridors, 40 ps setup margin
     - +12.9 (sign-off)
     - 0
     - -2.1 (FF, sign-off)
     - 0
     - 0
     - 
     - :doc:`closure_2`
   * - top-route-10
     - vds_top
     - the chain on tile-eco-6's views, with slew sizing after global routing
     - +29.6 (sign-off)
     - 0
     - -13.8 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 
     - :doc:`closure_2`
   * - top-eco-3
     - vds_top
     - ECO round on top-route-10 (155 hold buffers, 12 drivers sized for slew, corridor step left out); stopped in the router at 1,329 violations after two passes, not taken
     - 
     - 
     - +7.4 (before routing, placement parasitics on new nets)
     - 
     - 1,329
     - 
     - :doc:`closure_2`
   * - top10-newsdc
     - vds_top
     - sign-off slack of top-route-10 with the tile's view arcs derated early by 0.88: hold misses at FF 28 to 93 endpoints (the paths from the tile outputs now count)
     - +29.6 (sign-off)
     - 0
     - -13.8 (FF, sign-off)
     - 
     - 
     - 
     - :doc:`closure_3`
   * - top-route-11
     - vds_top
     - base flow on the new constraints; stopped at the tree stage (DPL-0017 in the merge fence), then with 60 um legalization reach at global routing (30 extra rounds on overflow); not taken
     - 
     - 
     - 
     - overflow
     - not routed
     - 
     - :doc:`closure_3`
   * - cts-test-1 to 4
     - vds_top
     - the tree stage alone on one placed database: the committed scripts and previous constraints (DPL-0017 again), two with a list of each fence's members outside it (13 tree buffers over the merge fence's edge, then 2 trunk buffers and 2 gates), and the fix (largest move 1.7 um)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_3`
   * - top-eco-4
     - vds_top
     - ECO round on top-route-10 with the new constraints (141 hold buffers, 12 drivers sized, wires of 1,675 neighbouring nets taken up); the router stopped three times on DRT-1231 and was stopped; not taken
     - 
     - 
     - +5.0 (before routing)
     - 
     - 6,284 (first pass of the 4th attempt)
     - 
     - :doc:`closure_3`
   * - top-route-12
     - vds_top
     - the committed flow's top on the new constraints, with the fence fix and the tree's buffer list
     - passes (sign-off); +13.7 (flow report)
     - 0
     - -12.2 (FF, sign-off, 3 endpoints)
     - 0
     - 0 (router)
     - 
     - :doc:`closure_3`
   * - tile-release-1
     - vds_tile
     - ``signoff run --release`` on tile-eco-6: SIGNOFF PASS, 29 checks
     - +2.0 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 
     - 0
     - 
     - :doc:`closure_3`
   * - tile-a1-release-1
     - vds_tile_a1
     - ``signoff run --release`` on the A1 tile: SIGNOFF PASS, 30 checks
     - +2.0 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 
     - 0
     - 
     - :doc:`closure_3`
   * - top-eco-5
     - vds_top
     - ECO round on top-route-12, new cells padded by 3 sites, hold margin 5 ps, incremental route; the router stopped on DRT-1231 on an untouched register, not taken
     - 
     - 
     - 
     - 
     - stopped (DRT-1231)
     - 
     - :doc:`closure_4`
   * - top-eco-6
     - vds_top
     - ECO round on top-route-12 with repair_design and a full detailed route: 53 hold buffers, 9 repeaters, 9 drivers sized (first attempt stopped on RSZ-0074 before routing); hold closed, but 68 slew pins at SS (worst 0.454 ns) behind one repeater, not taken
     - passes (sign-off); +21.8 (flow report)
     - 0
     - passes (sign-off); +6.1 (flow report)
     - 
     - 0 (router)
     - 
     - :doc:`closure_4`
   * - top-eco-7
     - vds_top
     - ECO round on top-route-12 as top-eco-6 with the loads of wire-bound nets split into groups: 53 hold buffers, 23 group buffers, 8 repeaters, 9 drivers sized; full route; slack, electrical and clocks pass (the top's signed database)
     - +21.5 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 
     - 0 (router)
     - 5,619
     - :doc:`closure_4`
   * - top-release-1
     - vds_top
     - ``signoff run --release`` on top-eco-7: 29 checks pass; SIGNOFF FAIL on ``record`` alone (one bench figure not yet in runs/signoff.csv), 91 minutes at -j 10
     - +21.5 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 
     - 0
     - 5,619
     - :doc:`closure_4`
   * - top-a1-release-1
     - vds_top_a1
     - ``signoff run --release`` on the A1 top of top-eco-7, stopped after 10 checks had passed, to give its cores to the record runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_4`
   * - top-bench-record-1
     - vds_top
     - ``signoff run --record --only bench`` on top-eco-7: bench 16 of 16, six figures recorded, among them the one that the release run missed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_4`
   * - top-a1-record-1
     - vds_top_a1
     - ``signoff run --record --only bench,power`` on the A1 top of top-eco-7: bench and power pass, seven figures recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_4`
   * - top-release-2
     - vds_top
     - ``signoff run --release`` on top-eco-7 again, after the bench record: 18 checks had passed when the round ended; no verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_4`
   * - top-release-3
     - vds_top
     - ``signoff run --release`` on top-eco-7 with the record complete: SIGNOFF PASS, 30 checks, 75 minutes at -j 14
     - +21.5 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 
     - 0
     - 5,619
     - :doc:`closure_5`
   * - top-a1-release-2
     - vds_top_a1
     - ``signoff run --release`` on the A1 top, frozen against the A0 top's routed DEF: SIGNOFF PASS, 31 checks, 160 minutes at -j 5 beside other runs; its ir check took the M9 pin shapes as supplies, since the A1 configuration lacked the feed points, so it was run again
     - +21.5 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 
     - 0
     - 5,619
     - :doc:`closure_5`
   * - top-a1-release-3
     - vds_top_a1
     - ``signoff run --release`` on the A1 top with the feed points: SIGNOFF PASS, 31 checks, IR drop 1.33% and 1.54%, 115 minutes at -j 8
     - +21.5 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 
     - 0
     - 5,619
     - :doc:`closure_5`
   * - tile-release-2
     - vds_tile
     - ``signoff run --release`` on tile-eco-6 at commit 4c12d31, at -j 4 beside the A1 top's run: 13 checks had passed after 2 hours 40 minutes, behind bench builds of 20 to 25 minutes each; stopped without a verdict before the round's end
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_5`
   * - tile-a1-release-2
     - vds_tile_a1
     - ``signoff run --release`` on the A1 tile at commit 4c12d31, at -j 4 beside the A1 top's run: 22 checks had passed after 2 hours 40 minutes; stopped without a verdict before the round's end
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_5`
   * - idle-power-breakdown-1
     - vds_top
     - ``make idle-power-breakdown-top`` on top-eco-7: 2.07 of the 2.80 mW idle in trunk, delay and tree buffers that no clock gate stops, 0.68 mW in register clock pins
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_5`
   * - ci-clone-1
     - both
     - ``.ci/run`` from a fresh clone with an empty HOME and the lock beside it: passes in 66 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_5`
   * - clean-1
     - both
     - ``make signoff`` at commit fd6795c in a clone with an empty ``build/``: the tile to its views in 1 h 54 min, the top through its ECO round in 2 h 22 min, SIGNOFF PASS on the rebuilt tile, 4 h 52 min to the start of the top's sign-off on a shared machine; stopped during the top's sign-off to end the round (idle-power-tile failed on an out-of-memory kill of its build by side work)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_6`
   * - core-gate-1
     - vds_top
     - attempt at the top's idle power, a clock gate at the root of ``core_clk`` (its diff, ``runs/core_gate.patch``, was removed once core-gate-2 was merged), to global routing: idle 4.11% at global routing (6.81% for an earlier version at the clock tree) against 32.84% for the release top after its tree; setup misses at the quantizer's gate enables fed from ``s_axis_tvalid``; not merged
     - -293
     - -925
     - +4.2
     - 0
     - not routed
     - 
     - :doc:`closure_6`
   * - core-gate-2a
     - vds_top
     - core gate, its control held at the clk port through global placement, to global routing
     - -119.3
     - -931.3
     - +12.9
     - 0
     - not routed
     - 
     - :doc:`closure_7`
   * - core-gate-2b
     - vds_top
     - core gate, registered crossing flag, the quantizer's input gates on ``s_axis_tready``, gates as ICGx2 SLVT, to global routing
     - -141.4
     - -718.8
     - +13.3
     - 0
     - not routed
     - 
     - :doc:`closure_7`
   * - core-gate-2c
     - vds_top
     - core gate, registered busy terms, to global routing (5,965 hold buffers after the tree, 319 at global routing, 552 delay buffers)
     - +40.0
     - 0
     - +13.6
     - 0
     - not routed
     - 
     - :doc:`closure_7`
   * - core-gate-2c-route
     - vds_top
     - detailed route and final report of core-gate-2c (53 minutes at 8 threads); the ECO round then stopped on a duplicate clock split name
     - +43.4
     - 0
     - -2.1
     - 0
     - 0
     - 
     - :doc:`closure_7`
   * - tile-signoff-7
     - vds_tile
     - ``signoff run --record`` at -j 4 on tile-eco-6 with the core gate's top RTL in the bench: SIGNOFF PASS, 28 checks, 20 minutes
     - +2.0
     - 0
     - +5.6
     - 
     - 0
     - 
     - :doc:`closure_7`
   * - tile-a1-signoff-7
     - vds_tile_a1
     - ``signoff run --record`` at -j 4 on the A1 tile: SIGNOFF PASS, 29 checks, 21 minutes (a first run failed size, equiv and gatesim for a missing A1 synthesis netlist in its build)
     - +2.0
     - 0
     - +5.6
     - 
     - 0
     - 
     - :doc:`closure_7`
   * - core-gate-2c-eco
     - vds_top
     - ECO round on core-gate-2c (3 clock leaves split, 57 hold buffers, full route to 0 violations); sign-off top-signoff-7a: SIGNOFF FAIL on clocks alone, 61.9 ps of clock slew at TT on 2 pins (limit 60)
     - +35.0
     - 0
     - +1.5
     - 
     - 0
     - 5,637.5
     - :doc:`closure_7`
   * - core-gate-2c-eco2
     - vds_top
     - ECO round again with the slow leaf's driver upsized to BUFx16f; sign-off top-signoff-7b: SIGNOFF PASS, 29 checks, 44 minutes at -j 8; idle-power-top-8: the top's own cells 3.71%, block 3.21%
     - +36.1
     - 0
     - +2.2
     - 
     - 0
     - 5,637.7
     - :doc:`closure_7`
   * - ci-clone-4
     - both
     - ``.ci/run`` from a fresh clone of commit de72fbf with an empty HOME and 12 threads per level (as the failed landing CI): both levels' function checks passed, the tile's mutants in 198 s; no verdict, since the clone was removed while its floorplan tests ran
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - stress-1, stress-2
     - vds_tile
     - two more copies of the tile's function checks at 12 threads beside ci-clone-4: pass, mutants in 228 and 226 s, the same draw and verdicts
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - ci-clone-5
     - both
     - ``.ci/run`` from a fresh clone of commit 2977c7e (6 threads per level, tile patience 4), empty HOME, lock beside: pass in 23 minutes beside top-a1-signoff-8
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - mutants-a1top-8
     - vds_top_a1
     - function checks of the A1 top with the A1 config run's paired points: mutants 27 of 30 (was 26) and 17 of 20; the quantizer mutant 7 caught by ``test=config,seed=8,a1``
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - top-a1-signoff-8
     - vds_top_a1
     - ``signoff run --record`` at -j 8 on the A1 top of core-gate-2c-eco2: SIGNOFF PASS, 30 checks, 62 minutes
     - +36.1
     - 0
     - +2.2
     - 
     - 0
     - 5,637.7
     - :doc:`closure_8`
   * - idle-power-test-8, idle-power-test-9
     - vds_tile
     - failing-input test of the idle-power check: the open root gate case passed at 3.12% with the core gate stopping the tile's clock upstream (8); with the core gate held open too and the new stopped-clock case, 7 of 7 cases as expected (9)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - tile-release-3
     - vds_tile
     - ``signoff run --release`` at -j 4 on tile-eco-6: SIGNOFF PASS, 29 checks, 28 minutes (Release 1.1)
     - +2.0
     - 0
     - +5.6
     - 
     - 0
     - 
     - :doc:`closure_8`
   * - tile-a1-release-3
     - vds_tile_a1
     - ``signoff run --release`` at -j 4 on the A1 tile: SIGNOFF PASS, 30 checks, 29 minutes (Release 1.1)
     - +2.0
     - 0
     - +5.6
     - 
     - 0
     - 
     - :doc:`closure_8`
   * - top-release-4
     - vds_top
     - ``signoff run --release`` at -j 8 on core-gate-2c-eco2, started before tile-release-3 had written its report: SIGNOFF FAIL on levels (no tile run) and record (power 7.76 mW without the tiles, recorded 307.03)
     - +36.1
     - 0
     - +2.2
     - 
     - 0
     - 5,637.7
     - :doc:`closure_8`
   * - top-release-5
     - vds_top
     - ``signoff run --release`` at -j 8 on core-gate-2c-eco2 after the tile's run: SIGNOFF PASS, 30 checks, 52 minutes (Release 1.1)
     - +36.1
     - 0
     - +2.2
     - 
     - 0
     - 5,637.7
     - :doc:`closure_8`
   * - top-a1-release-4
     - vds_top_a1
     - ``signoff run --release`` at -j 8 on the A1 top of core-gate-2c-eco2: SIGNOFF PASS, 31 checks, 59 minutes, mutants 27 of 30 and 17 of 20 (Release 1.1)
     - +36.1
     - 0
     - +2.2
     - 
     - 0
     - 5,637.7
     - :doc:`closure_8`
   * - ci-clone-6
     - both
     - ``.ci/run`` from a fresh clone of commit 74a5f16, empty HOME, lock beside: pass in 23 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - idle-power-top-a1-1
     - vds_top_a1
     - idle power of the A1 top of core-gate-2c-eco2 on the A1 bench: the top's own cells 3.75%, tiles 3.14%, block 3.20% (limit 15%)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_8`
   * - tile-derate-1
     - vds_tile
     - Release 1.1 RTL with the memories derated to 315 ps read and 72 ps setup, to the clock tree, in a build of its own
     - +11.4
     - 0
     - +5.2
     - 
     - 
     - 
     - :doc:`closure_9`
   * - tile-route-7
     - vds_tile
     - mended RTL (commit a45bdf8), floorplan to detailed route from an empty build, 1 h 36 min to the views with its ECO round; 0 violations after detailed route
     - -28.1
     - -250.2
     - 
     - 0
     - 0
     - 
     - :doc:`closure_9`
   * - tile-eco-8
     - vds_tile
     - ECO round on tile-route-7 (variant eco), the tile of signoff-run-1; sign-off signoff-vds_tile: SIGNOFF PASS, 28 checks, 24 minutes at -j 4; memory reads +16.6 ps, memory inputs +0.6 ps at SS
     - +0.6
     - 0
     - +5.1
     - 
     - 0
     - 5,886.9
     - :doc:`closure_9`
   * - top-placed-1
     - vds_top
     - mended RTL on the placed tile's abstract, to the clock tree: stopped by DPL-0036 on two crossing buffers over tile 3
     - -76.6
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_9`
   * - top-placed-2
     - vds_top
     - top-placed-1 with the 60 um legalizer reach after placement, to global routing
     - +6.7
     - 0
     - +13.6
     - 0
     - not routed
     - 
     - :doc:`closure_9`
   * - fn-top-1
     - vds_top
     - function checks of commit 308f663 (``--only lock,design,bench,coverage,mutants -j 4``): bench 16 of 16, coverage, mutants pass
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_9`
   * - ci-clone-7
     - both
     - ``.ci/run`` from a fresh clone of commit b69ba68, empty HOME, lock beside, beside the top's detailed route: pass in 17 minutes (tile mutants 365 s, top 788 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_9`
   * - top-route-13
     - vds_top
     - mended top on the views of tile-eco-8, synthesis to GDS in signoff-run-1 (1 h 20 min); global routing +39.4 ps, hold +12.3 ps, no overflow; 0 violations after detailed route
     - +32.6
     - 0
     - -10.5
     - 0
     - 0
     - 
     - :doc:`closure_9`
   * - top-eco-9
     - vds_top
     - ECO round on top-route-13, second attempt after DPL-0033 on the first (53 minutes with the whole top routed again, 0 violations); sign-off signoff-vds_top: SIGNOFF FAIL on clocks alone (port skew 66.9 ps at SS, limit 62.5), 28 checks pass, 44 minutes at -j 8
     - +41.0
     - 0
     - +4.2
     - 
     - 0
     - 
     - :doc:`closure_9`
   * - signoff-run-1
     - both
     - ``make signoff`` on commit b69ba68 over the tile of tile-eco-8, the top's ECO step run again by hand after its first attempt stopped: SIGNOFF PASS at vds_tile; FAIL at vds_tile_a1 (routing), vds_top (clocks) and vds_top_a1 (clocks, as on A0; the run was stopped with mutants and drc still running); own checks as in runs/closure_9.rst
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_9`
   * - tile-route-8
     - vds_tile
     - the tile of commit c6c8531 again from an empty build (``make tile-views``, 1 h 26 min to the views with its ECO round tile-eco-9); its tile sources equal those of every later commit of the round; the same figures as tile-route-7
     - -28.1
     - -250.2
     - -3.7
     - 0
     - 0
     - 
     - :doc:`closure_10`
   * - tile-eco-9
     - vds_tile
     - ECO round on tile-route-8, equal in its sign-off figures to tile-eco-8; signoff-vds_tile in signoff-run-2: SIGNOFF PASS, 28 checks, 22 minutes at -j 4; tile-release-4: SIGNOFF PASS with ``--release``, 29 checks, 36 minutes at -j 3
     - +0.6
     - 0
     - +5.1
     - 
     - 0
     - 
     - :doc:`closure_10`
   * - top-placed-3
     - vds_top
     - commit f5a2685 with the trim of 7da7d8d on the placed tile's abstract, to global routing: port trim after the balance from 75.4 to 27.9 ps; no overflow
     - +40.1
     - 
     - +13.7
     - 0
     - not routed
     - 
     - :doc:`closure_10`
   * - tile-a1-ndr-1, tile-a1-ndr-2
     - vds_tile
     - A1 metal ECO with twice the spacing on M3 to M7 (74 router markers on rerouted nets) and on M4 alone (11); stopped by the round's own check
     - 
     - 
     - 
     - 
     - 74, 11
     - 
     - :doc:`closure_10`
   * - tile-a1-kept-1
     - vds_tile
     - A1 metal ECO that keeps the router's adjusted wires of untouched nets (variant a1x): sign-off routing 6 of 6 items
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`closure_10`
   * - ci-clone-8
     - both
     - ``.ci/run`` from a fresh clone of commit d95d68b, empty HOME, lock beside, beside the tile's detailed route: pass in 15 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_10`
   * - top-route-14
     - vds_top
     - the top of commit d2ff455 on the views of tile-eco-9 in signoff-run-2, synthesis to GDS and its ECO round top-eco-10 in 2 h 14 min beside the tile's sign-off and checks; port trim after the tree from 66.4 to 31.7 ps; global routing +37.7 ps, hold +12.9 ps, no overflow; 0 violations after detailed route
     - +19.6
     - 0
     - -38.8
     - 0
     - 0
     - 
     - :doc:`closure_10`
   * - top-eco-10
     - vds_top
     - ECO round on top-route-14 (variant eco), whole top routed again, 0 violations; port skew on the extracted wires 34.3 ps, no trim needed; hold missed by 13.4 ps in the flow's report and by 10.9 ps at FF in flat timing (two split registers of u_steer); its sign-off stopped out of memory
     - +20.0
     - 0
     - -13.4
     - 
     - 0
     - 
     - :doc:`closure_10`
   * - top-eco-11
     - vds_top
     - top-eco-10 run again at commit 599e6c2 with more hold margin at split clock leaves, which changed nothing (the same layout); sign-off signoff-vds_top: SIGNOFF FAIL on slack alone (hold -10.9 ps at FF, 4 endpoints of u_steer), 28 checks pass (clocks with port skew 37.4 ps, drc 0, lvs, mutants 29 of 30 and 16 of 20), 29 minutes at -j 11
     - +27.5
     - 0
     - -10.9
     - 
     - 0
     - 
     - :doc:`closure_10`
   * - signoff-run-2
     - both
     - ``make signoff`` from commit d2ff455 on the tile of tile-eco-9: SIGNOFF PASS at vds_tile; the A1 tile failed in the run and passed after it was built again by hand at c8c196b (SIGNOFF PASS, also with ``--release``); the top's sign-off was stopped by the kernel out of memory and the rest of the last group by hand; the top's steps on top-eco-11 by hand
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_10`
   * - top-eco2-1
     - vds_top
     - second ECO round (variant eco2, ``make top-eco2``) on top-eco-11 at commit ef6c67d: 5 hold buffers and one clock leaf driver upsized on the first round's extraction, the 9 changed nets routed again (601 router markers in the first pass, 0 after six), 40 minutes; sign-off: SIGNOFF PASS, hold +5.4 ps at FF
     - +30.4
     - 0
     - +5.4
     - 
     - 0
     - 5,921
     - :doc:`closure_11`
   * - signoff-run-3
     - both
     - the steps of ``make signoff`` on top-eco2-1 by hand at commit ef6c67d, after the tile steps of signoff-run-2: signoff-vds_top SIGNOFF PASS (29 checks, 29 min at -j 11), signoff-vds_top_a1 SIGNOFF PASS (30 checks, 30 min at -j 11), the A1 top and its XOR, and every own check of both tops; ``make handoff`` (24 SDC checks pass); 1 h 40 min from the top's sign-off to the last own check
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_11`
   * - top-release-6
     - vds_top
     - ``signoff run --release`` on top-eco2-1 at commit ef6c67d, beside the A1 top's checks and ``make handoff``: SIGNOFF PASS, 30 checks, the record's 19 figures within their tolerance, 41 minutes at -j 8
     - +30.4
     - 0
     - +5.4
     - 
     - 0
     - 
     - :doc:`closure_11`
   * - top-a1-release-5
     - vds_top_a1
     - ``signoff run --release`` on the A1 top of top-eco2-1 at commit ef6c67d, beside ``make handoff`` and the CI run ci-clone-9: SIGNOFF PASS, 31 checks (frozen 8 of 8, record 19 figures within their tolerance), 52 minutes at -j 6
     - +30.4
     - 0
     - +5.4
     - 
     - 0
     - 
     - :doc:`closure_11`
   * - ci-clone-9
     - both
     - ``.ci/run`` from a fresh clone of commit d137079, empty HOME, lock beside, beside the A1 top's release run: pass in 15 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_11`

The project's own check scripts were first run on the placed levels in
:doc:`checks_trial`. The idle-power check of the tile (runs idle-power-1 and
idle-power-2) is in :doc:`idle_power`.

The clock arrivals at every sink of the tile after its clock tree and of the
routed top, runs clock-tree-1 and clock-tree-2, are in :doc:`clock_tree`.

The testbench's own checks are not flow runs and stand in a record of their
own: mutants-top-1, mutants-top-2, mutants-tile-1 and coverage-top-1 in
:doc:`bench_checks`.
