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

The routed top of run top-route-8: eight tiles in two rows about the spine,
the APB fence in the north-west corner and the merge at the east end. The
routed tile of run tile-route-4 is in `runs/vds_tile_route.png`.

## Status

The design is not signed off. The figures below come from one chain of the
main build at commit 2cb8d4b: the tile from synthesis to its routed views
(run tile-route-4), the top on those views to GDS (run top-route-8), the
sign-off of each level and the own checks on those databases. The A0 flow of
that commit is the flow of 14cb7f2; later commits change only what the
notes below say. Slack and power rest on the typical-only SRAM view with a
10% derate and are estimates. The RTL is frozen at the manifest
`signoff/rtl_freeze.sha256` (`make rtl-freeze`), rewritten this round for the
node arbiter's clear gating (runs/closure.rst).

| target | limit | measured | run |
|---|---|---|---|
| input rate, points per cycle | at least 1.0 | 1.0000 (also 1.0000 with 4 contexts) | bench `workload`; runs/input_rate.rst |
| walk rate, cycles per record per tile | at most 8 | 7.90 to 7.98 (tiles 0 to 7) | probe build of bench `workload` (`make bench-probe`), commit 09ad3c3 |
| testbench runs | all pass | 12 of 12 (tile), A1 bench 15 of 15 items on the A1 RTL | tile `signoff run` bench on tile-route-4; A1 bench at commit a440afd |
| tile cells (without buffers and ties) | ceiling 52,000 (estimate about 26,000) | 36,109 at `CONTEXTS` 8, 34,329 at 4 | synthesis of this round (specification, Size) |
| top logic cells (without buffers and ties) | ceiling 30,000 (estimate about 15,000) | 27,343 | top-route-8 synthesis |
| tile outline | at most 18,600 um2 | 18,395 um2 (114.7 x 160.4 um) | tile-route-4 |
| top outline | at most 192,500 um2 | 190,339 um2 (534.1 x 356.4 um) | top-route-8 |
| tile setup WNS, SS, extracted | 0 | -42.1 ps (170 endpoints, TNS -1.64 ns); -80.7 ps on tile-route-3. A separate build with the next fixes reached -16.1 ps (TNS -0.05 ns) | tile-route-4 (sign-off); tile-route-5 (runs/closure.rst) |
| tile hold WNS, FF | 0 | -4.8 ps on 45 shift links (TT -2.6 ps, 2 links); -4.4 ps on 5 table words in tile-route-5 | tile-route-4 (sign-off) |
| tile slew | 0.32 ns at SS | 30 pins of `u_table` over, worst 0.404 ns (the arbiter's 92-load constant net is gone) | tile-route-4 (sign-off) |
| tile detailed route | no violation | 0 | tile-route-4 |
| tile clock insertion, SS | as low as the tree allows | registers 363 to 462 ps, mean 388 ps; memories 373 to 408 ps (431 ps mean on tile-route-2's views) | `make clock-tree-tile` on tile-route-4 |
| top setup WNS, SS, extracted | 0 | -40.5 ps (40 endpoints, TNS -0.47 ns) on the quantizer's sum words and the merge's pick data; the snapshot crossings meet their bound by +358.8 ps (-211.1 ps on top-route-7) | top-route-8 (sign-off slack, and the flow's final report) |
| top hold WNS | 0 | FF -9.4 ps (37 endpoints), SS -8.1 ps (3), TT -0.5 ps (1), all around `u_quant` (-19.4 ps at FF on top-route-7) | top-route-8 (sign-off slack) |
| top slew | 0.32 ns | 27 pins over at SS, all inputs of the scan-enable tree's trunk buffers (4.25 ns); the `test_mode` pins pass (352 over, 5.69 ns, on top-route-7) | top-route-8 (sign-off electrical) |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | one quantizer port register 67.7 ps early, one quantizer clock pin at 81.9 ps; the far spine pins of top-route-7 pass | top-route-8 (sign-off clocks) |
| top detailed route | no violation | 0 | top-route-8 |
| top hold buffers | as few as the paths need | 8,249 after the tree and 412 after global routing (7,695 and 243 on top-route-7) | top-route-8 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile VDD 0.255%, VSS 0.247% (tile-eco-3, fed over its M6 pins); top at the specification's feed points: see the top's sign-off row | tile `signoff run`; runs/closure.rst |
| SLVT share | at most 32% per level | tile 0.1%, top 0.5% | `make slvt-share-tile`, `make slvt-share-top` on tile-route-4, top-route-8 |
| idle standard-cell power | at most 15% of full load | tile 3.12% (2.62 of 83.90 mW, eight tiles, TT) | `make idle-power-tile` on tile-route-4 |
| tile spare cells | 2% of cell area, flops on chains, spread | 2.53%, every spare flop on a chain, farthest free spot 8.2 um from a spare gate | `make spare-check-tile` on tile-route-4 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.09% of the routed cell area (1.40% at placement), every spare flop on a chain, farthest free spot 35.2 um from a spare gate on a 25.6 um grid | `make spare-check-top` on top-route-8 |
| top scan shift | every chain | 17 of 17 chains, 5,705 of 5,705 top flops and 5,330 of 5,330 in each tile | `make scan-sim-top` on top-route-8 |
| tile scan shift | every chain | 4 of 4 chains, 5,330 of 5,330 flops | `make scan-sim-tile` on tile-route-4 |
| sign-off, tile | SIGNOFF PASS | not signed off; the run was still going when the session ended (mutants, gate-level simulation, DRC, IR). Of the checks reported (lock, placement, grid, size, structure, design, lvs, crossings, parasitics, corners, equiv) every one passes, and slack and electrical are open as listed | tile `signoff run --record` on tile-route-4 at commit 3fc263e |
| sign-off, top | SIGNOFF PASS | not signed off. Run by parts on top-route-8: placement, size, structure, grid, equiv, crossings, parasitics, corners, macros, lvs, constrained, exceptions and sdc pass; slack, electrical and clocks are open as listed; routing, power, IR and drc were still running when the session ended and have no result; the RTL-level checks (bench, coverage, mutants, rtl, gatesim) were not rerun on this database | top `signoff run --only` on top-route-8, commit 2cb8d4b |
| revision A1 | both changes, at most 30 spare gates each | RTL patch and bench pass (15 of 15 items); metal-only ECO on tile-route-4 (separate build): 0 spare gates for insertion gating (one pin moved), 8 for the singleton filter; XOR: 9 layers differ, all metal or via; frozen 7 of 7 and equiv 6 of 6 pass against the synthesized A1 RTL; slack and electrical as A0's; not signed off, the A1 top not built | runs/closure.rst |
| CI | about 20 minutes | a run from a fresh clone of commit 2cb8d4b was still in its function checks at -j 3 (16 GB free) when the session ended, so no time is measured; the last full run (commit ac61213) passed in 39 minutes | `.ci/run` from a fresh clone |


Closed in this round (runs/closure.rst):

- One chain of both levels in the main build, tile to views and top on them,
  each routed with no violation.
- The arbiter's constant net (the tile's 100 slew misses) at its cause in the
  RTL, with the freeze manifest rewritten.
- The tile's insertion delay, about 60 ps lower with the root gate sized up,
  and the memories' clock moved one buffer earlier.
- The top's snapshot crossings (+358.8 ps), its `test_mode` tree, the far
  clock sinks and the long nets along the corridors, all in the base flow
  before global routing; top spares in the spine and the ends.
- The top's drop analysis at the specification's feed points, with the grid
  widened to meet the 2% share in the floorplan study.
- `make signoff` and `make handoff` as targets; coverage added to CI.
- Revision A1's RTL patch, specification and interface text, bench (15 of 15
  on the A1 RTL, wake within two cycles in the probe build) and metal-only
  ECO stage with its spare and XOR checks.

Open, each in `signoff/pending` where a check judges it:

- Tile slack: setup -42.1 ps, 45 shift links -4.8 ps at FF, 30 slew pins on
  `u_table` (tile-route-4). The base-flow fixes of tile-route-5 (chains
  ordered by clock leaf, 40 ps setup margin, 20% slew margin) reach -16.1 ps
  and -4.4 ps in a separate build; they are committed after this round's
  figures, so the next `make` rebuilds the tile with them and the top on its
  views. Two ECO rounds on tile-route-4 did not route clean (1,775 and 1,326
  violations) and are not taken.
- Top slack: setup -40.5 ps in the quantizer's adder and the merge, hold
  -11.9 ps at the quantizer's west gates, whose clock arrives up to 90 ps
  before the mean.
- The top's own latest branch (about 880 ps) sets its balance target, so the
  lower tile insertion did not cut the top's delay buffers (924) or hold
  buffers (8,249 after the tree).
- The `make signoff` wall time from an empty `build/` was not measured. This
  round's pieces: tile to views about 2 hours (detailed route 46 minutes),
  top to GDS 1 hour 42 minutes, the tile's `signoff run` over 3 hours on the
  loaded machine (mutants, gate-level simulation and DRC the longest), the
  top's about 2.5 hours by its last record; with the tile's sign-off beside
  the top's flow that is 6 to 7 hours.
- Revision A1 is not signed off, and its top and release are not built.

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
| `make tile-eco` | one ECO round on the routed tile (slew, setup and hold repair, reroute), written as the flow variant `eco`; the tile's views and sign-off read the variant that `VDS_TILE_FINAL_VARIANT` names (now `base`, no round taken) |
| `make top-eco` | one ECO round on the routed top (clock leaf splits, hold repair, long nets rebuilt with repeaters along the spine and side strips, reroute), written as the flow variant `eco`, which the top's sign-off and the routed-top checks read |
| `make tile-a1`, `make tile-a1-views` | revision A1: the metal-only ECO that `eco/a1/tile_patch.tcl` describes, on the A0 tile's ECO stage, written as the flow variant `a1`, and its hand-off views in `views_a1` |
| `make tile-a1-synth` | synthesis of the A1 RTL (`make a1-rtl`) with the tile's settings, to `build/flow/vds_tile_a1/results/1_synth.v`, the netlist that the A1 sign-off's equivalence check compares with the A1 layout |
| `make top-a1` | the A0 top with its GDS merged again with the A1 tile's, as the flow variant `a1` |
| `make checks-a1` | the spare gates of each A1 change (at most 30, and no cell added, removed, moved or resized) and the layer XOR of the A1 tile against A0, with their failing-input tests |
| `make signoff` | both levels from an empty `build/` to GDS, their `signoff run` and every own check on the final databases, side by side in three groups, with a summary and the wall time of each step in `build/signoff-times.txt` |
| `make handoff` | the hand-off views of both levels, copied into `build/handoff/a0` |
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
