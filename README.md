# Livenza-VDS

Livenza-VDS is the octree voxel downsampler of a lidar mapping SoC. Points
arrive on a 128-bit AXI4-Stream, are quantized to a grid of 2,048 voxels per
axis and are steered by root octant to eight hardened tiles. Each tile inserts
its points into a ten-level pointer-linked octree in four node and four leaf
SRAMs, and at batch end walks the tree and emits one centroid record per
voxel. A round-robin merge returns the records and one trailer per batch on a
second 128-bit AXI4-Stream. The block is implemented on ASAP7 at 800 MHz
(SS, 0.63 V, 100 C) as `vds_top` with eight instances of `vds_tile`.

![routed top](runs/vds_top_route.png)

The routed top of run top-route-10: eight tiles in two rows about the spine,
the APB fence in the north-west corner, the quantizer in the west strip and
the merge at the east end. The routed tile of run tile-eco-6 is in
`runs/vds_tile_route.png`.

## Status

The tile is signed off in both revisions (SIGNOFF PASS at `vds_tile` and
`vds_tile_a1`); the top is not, so the design is not signed off. The
figures below come from one chain of the main build, at the flow of commit 179d018: the tile of run tile-route-5 (the
committed flow's stages to GDS) with its ECO round tile-eco-6, its views,
the top on those views from synthesis to GDS (run top-route-10; its ECO
round was stopped in the router and is not taken), the sign-off runs and
the own checks on those databases. Slack, power and IR drop rest on the
typical-only SRAM view with a 10% derate and are estimates. The RTL is
frozen at the manifest `signoff/rtl_freeze.sha256` (`make rtl-freeze`),
unchanged this round.

| target | limit | measured | run |
|---|---|---|---|
| input rate, points per cycle | at least 1.0 | 1.0000 (also 1.0000 with 4 contexts) | bench `workload`; runs/input_rate.rst |
| walk rate, cycles per record per tile | at most 8 | 7.90 to 7.98 (tiles 0 to 7) | probe build of bench `workload` (`make bench-probe`), commit 09ad3c3 |
| tile cells (without buffers and ties) | ceiling 52,000 (estimate about 26,000) | 36,109 at `CONTEXTS` 8, 34,329 at 4 | synthesis (specification, Size) |
| top logic cells (without buffers and ties) | ceiling 30,000 (estimate about 15,000) | 27,343 | top-route-10 synthesis |
| tile outline | at most 18,600 um2 | 18,395 um2 (114.7 x 160.4 um) | tile-route-5 |
| top outline | at most 192,500 um2 | 190,339 um2 (534.1 x 356.4 um) | top-route-10 |
| tile setup WNS, SS, extracted | 0 | +2.0 ps (-16.1 ps before the ECO round, -42.1 ps on tile-route-4) | tile-eco-6, sign-off slack |
| tile hold WNS | 0 | +5.6 ps at FF (-4.4 ps before the ECO round) | tile-eco-6, sign-off slack |
| tile slew and capacitance | 0.32 ns at SS | none over (one pin at 0.3215 ns before the round; 30 on tile-route-4) | tile-eco-6, sign-off electrical |
| tile clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 16.5 ps, clock slew 26.2 ps (156.4 ps on a spare flop before the round) | tile-eco-6, sign-off clocks |
| tile detailed route | no violation | 0 | tile-eco-6 |
| tile clock insertion, SS | as low as the tree allows | registers 365 to 489 ps, mean 390 ps; memories 372 to 423 ps | `make clock-tree-tile` on tile-eco-6 |
| top setup WNS, SS, extracted | 0 | +29.6 ps; every mode and corner passes (-40.5 ps on top-route-8) | top-route-10, sign-off slack |
| top hold WNS | 0 | FF -13.8 ps (28 endpoints), TT -4.6 ps (4), between the spine's voxel stages 1 and 2 of tile 4's column; SS +2.1 ps | top-route-10, sign-off slack |
| top slew | 0.32 ns | 91 pins over at SS, 73 of them behind two buffers of `u_cfg_cdc`, worst 0.382 ns on a spine scan input; the scan-enable trunk inputs pass (4.25 ns on top-route-8) | top-route-10, sign-off electrical |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 34.7 ps, clock slew 41.1 ps: pass (67.7 ps and 81.9 ps on top-route-8) | top-route-10, sign-off clocks |
| top detailed route | no violation | 0 | top-route-10 |
| top clock tree | as few buffers as the balance needs | 508 delay buffers (924 on top-route-8), 6,357 hold buffers after the tree and 353 after global routing (8,249 and 412) | top-route-10 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile VDD 0.248%, VSS 0.233%; top VDD 0.475%, VSS 0.482% at the specification's feed points | sign-off ir |
| SLVT share | at most 32% per level | tile 0.4%, top 0.7% | `make slvt-share-tile`, `make slvt-share-top` |
| idle standard-cell power | at most 15% of full load | tile 3.13% (2.635 of 84.058 mW, eight tiles, TT); A1 tile 3.14% (2.635 of 83.912 mW); whole block 6.21% (5.82 of 93.78 mW) passes; the top's own cells 32.98% (3.19 of 9.66 mW, 2.48 mW of it the ungated clock trunk and its delay buffers) fail the level's 15% | `make idle-power-tile` on tile-eco-6 and A1, `make idle-power-top` on top-route-10 |
| tile spare cells | 2% of cell area, flops on chains, spread | 2.56%, every spare flop on a chain, farthest free spot 8.2 um from a spare gate | `make spare-check-tile` on tile-eco-6 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.14%, every spare flop on a chain, farthest free spot 38.4 um from a spare gate (at most 40) | `make spare-check-top` on top-route-10 |
| scan shift | every chain | tile 4 of 4 chains, 5,330 of 5,330 flops; top 17 of 17 chains, 5,706 of 5,706 top flops and every tile's | `make scan-sim-tile` on tile-eco-6, `make scan-sim-top` on top-route-10 |
| four-state reset | no unknown control after reset | 557 core and 68 APB cycles, no unknown control value, 8 of 8 points taken | `make reset-4state` |
| utilization and channels | tile at most 72%, top at most 60% | tile 57.7%, top 11.8% of the free core (80.9% with the tiles) | `make floorplan-check` |
| flat timing across the hierarchy | setup and hold met | 3 of 4 runs pass (slow func: setup +2.0 ps, hold +2.1 ps; slow and fast shift). Fast func fails: hold -13.8 ps on the top's own spine paths, as in its sign-off, and -4.9 ps on paths across the tile boundary that the top alone reads at +7.9 ps, so the tile's fast view is 12.8 ps optimistic there | `make flat-timing` |
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass (lock, design, bench 15 of 15, coverage, mutants 29 of 30 and 19 of 20, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals); in 3 hours 5 minutes at -j 4 beside the top's flow | tile `signoff run --record` on tile-eco-6 |
| sign-off, top | SIGNOFF PASS | not signed off. By parts on top-route-10: size, structure, equiv, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and levels pass; slack and electrical are open as listed; the RTL-level checks (lock, design, bench, coverage, mutants, gatesim, rtl) were not run on this database | top `signoff run --only` on top-route-10 |
| revision A1, tile | both changes, at most 30 spare gates each | 0 spare gates for insertion gating (one pin moved), 8 for the singleton filter; XOR 11 layers differ, all metal or via; A1 tile **SIGNOFF PASS** (29 checks, frozen 7 of 7 against the A0 tile, equiv 6 of 6 against the synthesized A1 RTL, bench on the A1 bench, setup +2.0 ps, hold +5.6 ps, IR 0.25%) | `make tile-a1 checks-a1`, A1 tile `signoff run --record` |
| revision A1, top | XOR metal and via only | the A0 top with the A1 tile's GDS: XOR 11 layers differ, all metal or via. By parts: size, placement, structure, equiv, grid, macros, lvs, routing and levels pass; frozen will not compare the unchanged database with itself (a `tool:` row, the XOR stands in); drc, IR, power, timing and the RTL-level checks were not run on the A1 top | `make top-a1 a1-xor-top`, A1 top `signoff run --only` |
| CI | about 20 minutes | the landing's CI of the last round passed in 35.7 minutes (2,140 s) | `.ci/run` |
| `make signoff` wall time | one session, about six hours | not measured from an empty `build/`; the pieces of this round: tile to GDS about 2.5 hours (route 89 minutes), its ECO round 30 minutes, the top to GDS about 1.5 hours, the tile's `signoff run` over four hours on the loaded machine (mutants and gate-level simulation the longest), the top's by parts 36 minutes without drc and 44 minutes of drc at -j 6 (2 hours at -j 4 on a loaded machine before) | runs/closure_2.rst |

Closed in this round (runs/closure_2.rst):

- The tile: **SIGNOFF PASS** at `vds_tile` on tile-eco-6, from the
  committed flow's tile (tile-route-5: chains ordered by clock leaf, 40 ps
  setup margin, 20% slew margin) and one scripted ECO round (36 cells added,
  one spare flop's clock pin moved to a nearer leaf), routed with no
  violation. Its own checks pass (scan, SLVT, clock tree, spares, idle power).
- The top's clock: gates placed among their registers, far sinks split by
  location, the common delay of each gate leaf root padded once; delay
  buffers 924 to 508, hold buffers after the tree 8,249 to 6,357, and
  sign-off's clocks check passes (port skew 34.7 ps, clock slew 41.1 ps).
- The top's setup (+29.6 ps at SS, every mode and corner) and the
  scan-enable root, now repeated along the corridors.
- The top's layout checks on top-route-10: size, structure, equiv,
  crossings, placement, macros, grid, routing, power, IR (VDD 0.475%, VSS
  0.482% at the specification's feed points), drc, lvs, corners,
  parasitics, clocks, sdc, constrained, exceptions and levels pass.
- Revision A1 on tile-eco-6: 8 spare gates, XOR metal and via only at both
  levels, and SIGNOFF PASS at `vds_tile_a1`.

Open, each in `signoff/pending` where a check judges it:

- Top hold: -13.8 ps at FF on 28 endpoints between the spine's voxel
  stages of tile 4's column. An ECO round (155 hold buffers, 12 drivers
  sized for slew) was stopped in the router at 1,329 violations after two
  passes, mostly M1 and M2 spacing and shorts beside the new buffers, and is
  not taken.
- Top slew: 91 pins at SS, most behind two `u_cfg_cdc` buffers that the
  global-route stage sized for the global routes; detailed routing added
  more than the 20% margin.
- The top's RTL-level checks (lock, design, bench, coverage, mutants,
  gatesim, rtl) were not run on top-route-10, so the top has no whole
  `signoff run` this round; its drc, run on its own, passes.
- Revision A1 top: the `[frozen]` check will not compare the A1 top's
  database with itself (a `tool:` row); its other checks as listed above.
  No `signoff run --release` was made, and release 1.0 is not cut.
- Flat timing, fast func: besides the top's own hold misses, paths across
  the tile's boundary miss hold by 4.9 ps flat, while the top alone reads
  +7.9 ps with the tile's fast view: the views are optimistic there by
  12.8 ps, which neither level's sign-off sees.
- Top idle power: the top's own cells idle at 32.98% of their full load,
  most of it the clock trunk and delay buffers that run while every gate is
  closed (the block as a whole: 6.21%).
- The `make signoff` wall time from an empty `build/` is not measured; the
  pieces are in the table above.

## Using it

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
`rumur` (Debian package) for the models.

| command | what it does |
|---|---|
| `make ci` | test command: lock, design, bench, coverage and mutant checks of both levels beside the tile flow through placement, the tile's floorplan check, and the early constraint check of the placed tile and of the top's netlist |
| `make model` | the two Murphi models of the tree-update rules (the transaction model at two sizes) and their fault runs |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-final`, `make top-final` | the flow of each level to GDS |
| `make tile-eco` | one ECO round on the routed tile (far register clock pins to a nearer leaf, slew, setup and hold repair, reroute), written as the flow variant `eco`; the tile's views, its sign-off and revision A1 read the variant that `VDS_TILE_FINAL_VARIANT` names (now `eco`, round tile-eco-6) |
| `make top-eco` | one ECO round on the routed top (clock leaf splits, hold repair, long nets rebuilt with repeaters along the spine and side strips, reroute), written as the flow variant `eco`, which the top's sign-off and the routed-top checks read |
| `make tile-a1`, `make tile-a1-views` | revision A1: the metal-only ECO that `eco/a1/tile_patch.tcl` describes, on the A0 tile that the views take (variant `eco`), written as the flow variant `a1`, and its hand-off views in `views_a1` |
| `make tile-a1-synth` | synthesis of the A1 RTL (`make a1-rtl`) with the tile's settings, to `build/flow/vds_tile_a1/results/1_synth.v`, the netlist that the A1 sign-off's equivalence check compares with the A1 layout |
| `make top-a1` | the A0 top with its GDS merged again with the A1 tile's, as the flow variant `a1` |
| `make checks-a1` | the spare gates of each A1 change (at most 30, and no cell added, removed, moved or resized) and the layer XOR of the A1 tile against A0, with their failing-input tests |
| `make signoff` | both levels of A0 and A1 from an empty `build/` to GDS, their `signoff run` and every own check on the final databases, side by side in four groups, with a summary and the wall time of each step in `build/signoff-times.txt` |
| `make handoff` | the hand-off views of both levels, copied into `build/handoff/a0` and, for revision A1, `build/handoff/a1` |
| `make feed-points`, `make feed-points-check` | the top's feed points for the drop analysis, from its M9 straps, and the check that the committed ones match the built grid |
| `make spare-check-tile`, `make spare-check-top` | spare cells of each level: area share, kinds, ties, chains and spread |
| `make a1-rtl`, `make a1-wake`, `make a1-bench-probe`, `make a1-test` | revision A1's RTL (the patch in `eco/a1` on a copy), its wake bench, the probe build on it, and the patch's failing-input tests |
| `make scan-sim-tile`, `make scan-sim-top` | shift simulation of every scan chain of the placed netlist, which also fails on any flop off the chains other than a synchronizer first stage |
| `make reset-4state` | four-state reset run of the top's RTL in Icarus |
| `make slvt-share` | SLVT share of each placed level |
| `make clock-tree-tile`, `make clock-tree-top` | clock arrival at every sink of the tile after its tree and of the routed top, at both corners |
| `make flat-timing` | flat timing of both routed levels in OpenSTA at each corner and mode, beside each level timed alone |
| `make idle-power-tile`, `make idle-power-top` | idle standard-cell power against full load, gate level, TT; `VDS_POWER_DESIGN` and `VDS_POWER_TILE_DESIGN` name the design lists of a revision (`design_a1.json` and `designs/vds_tile_a1.json` for A1) |
| `make rtl-freeze` | the RTL of both levels against the manifest written at freeze |
| `make bench-probe` | every testbench run with probes in the tiles: the root gate's wake after each beat and the load of each node bank |
| `make checks-test` | the failing-input tests of these checks |

Build results go to `build/`, which may be a link to a cache folder. A stage
is rebuilt when the content of its inputs changes.

## Documents

- `doc/specification.rst`: function, pipeline, resets, clocks and test
- `doc/interface.rst`: ports, formats and registers
- `doc/integration.rst`: views, placement, power, clocks, resets, start-up and test for the SoC
- `doc/tree_model.rst`: the model check of the tree-update rules
- `doc/design_review.rst`: review findings and what covers each
- `runs/runs.rst`: the table of runs, with a record of each
