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

The routed top of run top-route-12: eight tiles in two rows about the spine,
the APB fence in the north-west corner, the quantizer in the west strip and
the merge at the east end. The routed tile of run tile-eco-6 is in
`runs/vds_tile_route.png`.

## Status

The tile is signed off in both revisions: SIGNOFF PASS at `vds_tile` and
`vds_tile_a1`, each also with `signoff run --release`. The top is not
signed off, so the design is not, and release 1.0 is not cut. The figures
below come from one chain in the main build at the flow of commit 3bf47c6: the tile
of run tile-route-5 with its ECO round tile-eco-6 and its views (unchanged
since the last round), and the top on those views from the committed flow
(run top-route-12, floorplan to GDS; its synthesis is that of the stopped
run top-route-11 on the same inputs), with the sign-off checks and the own
checks on those databases. Slack, power and IR drop rest on the
typical-only SRAM view with a 10% derate and are estimates. The RTL is
frozen at the manifest `signoff/rtl_freeze.sha256` (`make rtl-freeze`),
unchanged this round.

| target | limit | measured | run |
|---|---|---|---|
| input rate, points per cycle | at least 1.0 | 1.0000 (also 1.0000 with 4 contexts) | bench `workload`; runs/input_rate.rst |
| walk rate, cycles per record per tile | at most 8 | 7.90 to 7.98 (tiles 0 to 7) | probe build of bench `workload` (`make bench-probe`), commit 09ad3c3 |
| tile cells (without buffers and ties) | ceiling 52,000 (estimate about 26,000) | 36,109 at `CONTEXTS` 8, 34,329 at 4 | synthesis (specification, Size) |
| top logic cells (without buffers and ties) | ceiling 30,000 (estimate about 15,000) | 27,343 | top-route-11 synthesis |
| tile outline | at most 18,600 um2 | 18,395 um2 (114.7 x 160.4 um) | tile-route-5 |
| top outline | at most 192,500 um2 | 190,339 um2 (534.1 x 356.4 um) | top-route-12 |
| tile setup WNS, SS, extracted | 0 | +2.0 ps | tile-eco-6, sign-off slack (release run) |
| tile hold WNS | 0 | +5.6 ps at FF | tile-eco-6, sign-off slack (release run) |
| tile slew and capacitance | 0.32 ns at SS | none over | tile-eco-6, sign-off electrical |
| tile clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 16.5 ps, clock slew 26.2 ps | tile-eco-6, sign-off clocks |
| tile clock insertion, SS | as low as the tree allows | registers 365 to 489 ps, mean 390 ps; memories 372 to 423 ps | `make clock-tree-tile` on tile-eco-6 |
| top setup WNS, SS, extracted | 0 | passes in every mode and corner (flow report +13.7 ps) | top-route-12, sign-off slack |
| top hold WNS | 0 | FF -12.2 ps on 3 endpoints in func and shift, worst `u_core_reset_sync/sync_q` to a spine voxel stage's SI pin; TT and SS pass (top-route-10: FF -13.8 ps on 28 endpoints, 93 once the tile's outputs were derated) | top-route-12, sign-off slack |
| top slew | 0.32 ns | 40 pins over at SS (38 at TT, 43 at FF), worst 0.379 ns on a spine scan input and 0.369 ns on `u_cfg_cdc` loads (91 on top-route-10) | top-route-12, sign-off electrical |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | pass | top-route-12, sign-off clocks |
| top detailed route | no violation | 0 after 6 passes (43 minutes at 8 threads) | top-route-12 |
| top clock tree | as few buffers as the balance needs | 506 delay buffers, 6,238 hold buffers after the tree and 243 after global routing (top-route-10: 508, 6,357 and 353) | top-route-12 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile VDD 0.248%, VSS 0.233%; top VDD 1.33%, VSS 1.54% at the specification's feed points, on 307.1 mW of which 299.4 mW is the tiles' counted as macro power (top-route-10's run had 8.65 mW in all and read 0.475% and 0.482%) | sign-off ir |
| SLVT share | at most 32% per level | tile 0.4%, top 0.6% (224 of 40,419 cells) | `make slvt-share-tile`, `make slvt-share-top` |
| idle standard-cell power | at most 15% of full load | tile 3.13% (eight tiles, TT); A1 tile 3.14%; whole block 5.86% (5.44 of 92.74 mW) passes; the top's own cells 32.51% (2.80 of 8.62 mW, 2.10 mW of it clock) fail the level's 15% | `make idle-power-tile` on tile-eco-6 and A1, `make idle-power-top` on top-route-12 |
| tile spare cells | 2% of cell area, flops on chains, spread | 2.56%, every spare flop on a chain, farthest free spot 8.2 um from a spare gate | `make spare-check-tile` on tile-eco-6 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.18% (65.2 of 5,545.4 um2), every spare flop on a chain, farthest free spot 38.2 um from a spare gate (at most 40) | `make spare-check-top` on top-route-12 |
| scan shift | every chain | tile 4 of 4 chains, 5,330 of 5,330 flops; top 17 of 17 chains, 5,706 of 5,706 top flops and every tile's | `make scan-sim-tile` on tile-eco-6, `make scan-sim-top` on top-route-12 |
| four-state reset | no unknown control after reset | 557 core and 68 APB cycles, no unknown control value, 8 of 8 points taken | `make reset-4state` |
| utilization and channels | tile at most 72%, top at most 60% | tile 57.7%, top 11.8% of the free core; outlines within 2% of their ratios; channels 3.7 and 4.1 um (at most 12) | `make floorplan-check` |
| flat timing across the hierarchy | setup and hold met | 3 of 4 runs pass: slow func (setup +2.0 ps, hold +9.3 ps), fast shift (hold +6.1 ps), slow shift (hold +29.8 ps). Fast func fails on the top's own 3 hold endpoints (-12.2 ps, as in its sign-off). Across the tile boundary hold passes: +19.6 ps flat at FF, +37.9 ps at SS, and the top alone reads 5.9 and 8.9 ps less, so the views are no longer optimistic | `make flat-timing` on tile-eco-6 and top-route-12 |
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, also with `--release`: 29 checks pass, in 65 minutes at -j 4 | tile `signoff run --release` on tile-eco-6 |
| sign-off, top | SIGNOFF PASS | not signed off. By parts on top-route-12: size, structure, equiv, crossings, placement, macros, grid, routing, power, ir, drc (389 windows, 60 minutes at -j 4), lvs, corners, parasitics, clocks, sdc, constrained and exceptions pass; slack and electrical are open as listed. The RTL-level checks lock, design, bench 16 of 16, coverage (100% of lines, 99.8% of branches) and mutants (27 of 30, 17 of 20) pass on their own; gatesim and rtl were not run on this netlist; no whole `signoff run` of the top | top `signoff run --only` |
| revision A1, tile | both changes, at most 30 spare gates each | 0 spare gates for insertion gating (one pin moved), 8 for the singleton filter; XOR 11 layers differ, all metal or via; **SIGNOFF PASS** at `vds_tile_a1`, also with `--release` (30 checks, frozen 7 of 7 against the A0 tile) | `make tile-a1 checks-a1`, A1 tile `signoff run --release` |
| revision A1, top | XOR metal and via only | the A0 top of top-route-12 with the A1 tile's GDS: XOR 11 layers differ, all metal or via. By parts: size, placement, structure, equiv, grid, macros, lvs, routing and levels pass; frozen will not compare the unchanged database with itself (a `tool:` row, the XOR stands in) | `make top-a1 a1-xor-top`, A1 top `signoff run --only` |
| CI | about 20 minutes | the landing's CI of the last round passed in 33.3 minutes (1,998 s) | `.ci/run` |
| `make signoff` wall time | one session, about six hours | not measured from an empty `build/`; from this round's pieces, about seven and a half hours on its longest path: tile to GDS about 2.5 hours, its ECO round 30 minutes, the top to GDS 1 hour 20 minutes (synthesis and floorplan to GDS), the top's whole run about 1 hour 40 minutes (its mutants alone 100 minutes at -j 2), the A1 tile and top about 1.5 hours; the tile's run (65 minutes) and its checks go beside the top's flow | runs/closure_3.rst |

Closed in this round (runs/closure_3.rst):

- The tile's views across the boundary: each output's one arc is the late
  path timed without derates, so the top read hold 12.8 ps (FF) to 22.8 ps
  (SS) better than flat timing there. The top's constraints now derate the
  tile's arcs early by 0.88, and flat timing across the boundary passes
  (+19.6 ps flat, +13.7 ps for the top alone).
- The top's tree stage stopped in legalization (DPL-0017): tree buffers
  over the merge fence's edge and group members outside it sent the
  legalizer into its fallback. They are moved inside first, and the tree
  builder gets its buffer list again (every tree buffer had been a BUFx24).
- The committed flow rebuilds the top again (top-route-12, 0 router
  violations), with 3 hold endpoints and 40 slew pins left where
  top-route-10 had 28 (93 with the derate) and 91.
- `signoff run --release` passes on both tile revisions.
- The top's RTL-level checks (lock, design, bench, coverage, mutants) pass.

Open, each in `signoff/pending` where a check judges it:

- Top hold: -12.2 ps at FF on 3 endpoints (func and shift), scan inputs of
  a spine voxel stage and the quantizer's spare flop, and one spine point
  stage D pin. The ECO round that would mend them is not usable yet: on
  top-route-10 its router stopped three times on pins that new hold buffers
  had left without an access point (DRT-1231), and the round was stopped.
- Top slew: 40 pins at SS, most on `u_cfg_cdc` loads and spine scan inputs.
- No whole `signoff run` of the top: gatesim and rtl were not run on this
  netlist, and the parts above were run one group at a time.
- Revision A1 top: the `[frozen]` check will not compare the A1 top's
  database with itself (a `tool:` row, run again this round with the same
  message); the XOR stands in.
- Top idle power of the top's own cells: 32.51% of their full load on
  top-route-12, most of it the clock trunk and delay buffers that run while
  every gate is closed (the block as a whole: 5.86%). `make idle-power-top`
  now fails on a level over the limit, not only on the block.
- The `make signoff` wall time from an empty `build/` is not measured; the
  estimate from the pieces is over the six hours of one session.
- No `signoff run --release` of the top, and release 1.0 is not cut.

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
