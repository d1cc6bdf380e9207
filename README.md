# Livenza-VDS

Livenza-VDS is the octree voxel downsampler of a lidar mapping SoC. Points
arrive on a 128-bit AXI4-Stream, are quantized to a grid of 2,048 voxels
per axis and are steered by root octant to eight hardened
tiles. Each tile inserts its points into a ten-level pointer-linked octree
in four node and four leaf SRAMs, and at batch end walks the tree and emits
one centroid record per voxel. A round-robin merge returns the records and
one trailer per batch on a second 128-bit AXI4-Stream. The block is
implemented on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as `vds_top` with eight
instances of `vds_tile`, in two revisions: A0 and the metal-only A1.

![routed top](runs/vds_top_small.png)

The routed top of run top-eco-7: eight tiles in two rows about the spine,
the APB fence in the north-west corner, the quantizer in the west strip and
the merge at the east end (full size: `runs/vds_top_eco.png`; the routed
tile of run tile-eco-6: `runs/vds_tile_route.png`).

## Status

The tile is signed off in both revisions: SIGNOFF PASS at `vds_tile` and
`vds_tile_a1`, each also with `signoff run --release`. The top's hold and
slew are closed by its ECO round (top-eco-7), and its whole `signoff run
--release` passes every check but `record`, which missed one bench figure
that had never been recorded. The figure is recorded now, and the release
run has to be run again (it takes about 90 minutes; the second one had not
ended when this state landed): until it gives SIGNOFF PASS the top is not
signed off, so the design is not, and release 1.0 is not cut.

The figures below come from one chain in the main build, at the flow of
commit 95b45b1: the tile of run tile-route-5 with its ECO round tile-eco-6
and its views, the top on those views (run top-route-12, floorplan to GDS,
built by the flow of commit 3bf47c6, whose base stages are unchanged since)
with its ECO round top-eco-7, the A1 ECO of the tile and the A1 top on them,
the sign-off runs and the own checks on those databases. Slack, power and
IR drop rest on the typical-only SRAM view with a 10% derate and are
estimates. The RTL is frozen at the manifest `signoff/rtl_freeze.sha256`
(`make rtl-freeze`), unchanged since its freeze.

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
| top setup WNS, SS, extracted | 0 | +21.5 ps (top-route-12: +13.7 ps) | top-eco-7, sign-off slack |
| top hold WNS | 0 | +6.7 ps at FF, +12.4 ps at TT, +13.8 ps at SS (top-route-12: -12.2 ps at FF on 3 endpoints) | top-eco-7, sign-off slack |
| top slew and capacitance | 0.32 ns | none over; worst 0.303 ns at SS (top-route-12: 40 pins over at SS) | top-eco-7, sign-off electrical |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 35.1 ps at SS, clock slew 44.5 ps | top-eco-7, sign-off clocks |
| top detailed route | no violation | 0 after 7 passes of the ECO round's full route | top-eco-7 |
| top clock tree | as few buffers as the balance needs | 506 delay buffers, 6,238 hold buffers after the tree and 243 after global routing, 53 in the ECO round (top-route-10: 508, 6,357 and 353) | top-route-12, top-eco-7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile VDD 0.248%, VSS 0.233%; top VDD 1.33%, VSS 1.54% at the specification's feed points, on 307.1 mW of which 299.4 mW is the tiles' counted as macro power | sign-off ir |
| SLVT share | at most 32% per level | tile 0.4%, top 0.6% (224 of 40,503 cells) | `make slvt-share-tile` on tile-eco-6, `make slvt-share-top` on top-eco-7 |
| idle standard-cell power | at most 15% of full load | tile 3.13% (eight tiles, TT); A1 tile 3.14%; whole block 5.86% (5.44 of 92.74 mW) passes; the top's own cells 32.51% (2.80 of 8.62 mW, 2.10 mW of it clock) fail the level's 15% | `make idle-power-tile` on tile-eco-6 and A1, `make idle-power-top` on top-eco-7 |
| tile spare cells | 2% of cell area, flops on chains, spread | 2.56%, every spare flop on a chain, farthest free spot 8.2 um from a spare gate | `make spare-check-tile` on tile-eco-6 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.17% (65.2 of 5,554.1 um2), every spare flop on a chain, farthest free spot 38.2 um from a spare gate (at most 40) | `make spare-check-top` on top-eco-7 |
| scan shift | every chain | tile 4 of 4 chains, 5,330 of 5,330 flops; top 17 of 17 chains, 5,706 of 5,706 top flops and every tile's | `make scan-sim-tile` on tile-eco-6, `make scan-sim-top` on top-eco-7 |
| four-state reset | no unknown control after reset | 557 core and 68 APB cycles, no unknown control value, 8 of 8 points taken | `make reset-4state` |
| utilization and channels | tile at most 72%, top at most 60% | tile 57.7%, top 11.8% of the free core; outlines within 2% of their ratios; channels 3.7 and 4.1 um (at most 12) | `make floorplan-check` |
| flat timing across the hierarchy | setup and hold met | 4 of 4 runs pass: slow func setup +2.0 ps (inside the tile), hold +12.9 ps; fast func hold +5.6 ps (inside the tile); fast shift hold +10.8 ps; slow shift hold +34.4 ps. Across the tile boundary hold is +19.9 ps flat at FF and +13.8 ps for the top alone, so the views stay on the safe side; the top's own paths read +6.2 ps flat and +6.7 ps alone | `make flat-timing` on tile-eco-6 and top-eco-7 |
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, also with `--release`: 29 checks pass, in 65 minutes at -j 4 | tile `signoff run --release` on tile-eco-6 |
| sign-off, top | SIGNOFF PASS | not signed off. The whole `signoff run --release` on top-eco-7 passes 29 checks, among them slack, electrical, clocks, ir, drc (0 violations), lvs, bench (16 of 16), coverage (100% of lines, 99.8% of branches), mutants (27 of 30 and 17 of 20), gatesim and rtl, in 91 minutes at -j 10; it fails only `record`, on one bench figure that runs/signoff.csv did not yet hold (recorded since by `--record --only bench`). A second release run, started once the figure was recorded, had not ended when this state landed. | top `signoff run --release` on top-eco-7 |
| revision A1, tile | both changes, at most 30 spare gates each | 0 spare gates for insertion gating (one pin moved), 8 for the singleton filter; XOR 11 layers differ, all metal or via; **SIGNOFF PASS** at `vds_tile_a1`, also with `--release` (30 checks, frozen 7 of 7 against the A0 tile) | `make tile-a1 checks-a1`, A1 tile `signoff run --release` |
| revision A1, top | XOR metal and via only | the A0 top of top-eco-7 with the A1 tile's GDS: XOR 11 layers differ, all metal or via. By parts: size, placement, structure, routing, slack, electrical, exceptions and constrained pass, and lock, design, grid, crossings, lvs, macros and equiv in a release run stopped before its end; frozen will not compare the unchanged database with itself (a `tool:` row, the XOR stands in). No whole run of the A1 top on top-eco-7 | `make top-a1 a1-xor-top`, A1 top `signoff run --only` |
| CI | about 20 minutes | the landing's CI of the last round passed in 34.1 minutes (2,043 s) | `.ci/run` |
| `make signoff` wall time | about six hours | not measured from an empty `build/`; from the pieces, about 7.5 to 8 hours on its longest path: tile to GDS about 2.5 hours, its ECO round 30 minutes, the top to GDS 1 hour 20 minutes, its ECO round 57 minutes, the top's whole run 91 minutes, then the A1 top's; the tile's run and the checks go beside | runs/closure_4.rst |

Closed in this round (runs/closure_4.rst):

- Top hold: -12.2 ps at FF on 3 endpoints (top-route-12) to +6.7 ps, by the
  ECO round top-eco-7 (53 hold buffers).
- Top slew: 40 pins over at SS to none (worst 0.303 ns). Nine drivers were
  sized; the loads of four nets whose slew is the wire's (up to 94 loads)
  were split into groups of at most 16 with a buffer each; 8 repeaters
  mended the rest.
- The ECO round's router stops (DRT-1231 on registers that no edit had
  touched): the round now routes the whole top again on its global routes,
  0 violations in 7 passes.
- Flat timing across the hierarchy: 4 of 4 runs pass.
- The top's whole release run: 29 checks pass, `record` open as above.
- The idle-power check's failing-input tests, after its exit-status change:
  6 of 6 hold.

Open, each in `signoff/pending` where a check judges it:

- The top's verdict: the release run again, now that the record holds the
  bench figure.
- Revision A1 top: the `[frozen]` check will not compare the A1 top's
  database with itself (a `tool:` row, run again this round on top-eco-7
  with the same message); the XOR stands in. No whole run of the A1 top on
  top-eco-7; its bench and power figures are recorded for the next one.
- Top idle power of the top's own cells: 32.51% of their full load, most
  of it the ungated clock trunk and its delay buffers (the block as a
  whole: 5.86%).
- The `make signoff` wall time from an empty `build/` is not measured; the
  estimate from the pieces is over the aim of about six hours.
- `.ci/run` from a fresh clone with an empty HOME was not run this round.
- Release 1.0 is not cut.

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
| `make top-eco` | one ECO round on the routed top (clock leaf splits, hold repair, drivers sized, the loads of wire-bound nets split into groups and repeaters for slew, then the whole top routed again on its global routes), written as the flow variant `eco`, which the top's sign-off, the A1 top, the hand-off and the routed-top checks read |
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
