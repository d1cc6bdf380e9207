# Livenza-VDS: repairs after Release 1.1

Livenza-VDS is the octree voxel downsampler of a lidar mapping SoC. Points
arrive on a 128-bit AXI4-Stream, are quantized to a grid of 2,048 voxels
per axis and are steered by root octant to eight hardened
tiles. Each tile inserts its points into a ten-level pointer-linked octree
in four node and four leaf SRAMs, and at batch end walks the tree and emits
one centroid record per voxel. A round-robin merge returns the records and
one trailer per batch on a second 128-bit AXI4-Stream. The block is
implemented on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as `vds_top` with eight
instances of `vds_tile`, in two revisions: A0 and the metal-only A1.

![routed top](runs/vds_top_eco2_1.png)

The signed-off top of this commit's design (run top-eco2-1, written by
`flow/scripts/layout_image.tcl` and scaled to 1,000 pixels): eight tiles in
two rows about the spine, the APB fence in the north-west corner, the
quantizer in the west strip with the clk port and the core gate, and the
merge at the east end. The routed tile is
`runs/vds_tile_eco8.png` (tile-eco-9 is the same layout). Release 1.1's top
of run core-gate-2c-eco2: `runs/vds_top_gated_eco.png`.

## Status

The RTL of this commit mends three faults that Release 1.1 has, and the
constraints, flow and own checks restore four points where that release was
weaker than its documents claimed (runs/closure_9.rst, runs/closure_10.rst):

- An APB read set up in the first `pclk` cycle after `presetn` rose returned
  0 and lost `apb_pslverr`, since the wait state that such an access takes
  reloaded the response. The response is now held through the wait state.
- A tile's pool and saturation drops of one batch stopped at 65,535 in the
  trailer, DROP_POOL and DROP_SAT. The counts are now 32 bits from the tile
  to the registers, and the tile's walk-end beat (`vx_data`) is 64 bits.
- `s_axis_tready` is masked by the synchronized core reset, so that no point
  is taken at an edge at which the quantizer is in reset, also while the
  core clock is stopped. It is low from the third edge after `rst_n` falls.
- The memories are timed at the design review's slow-corner figures (315 ps
  read, 72 ps setup) instead of a 240 ps read with the typical setup.
- `make signoff` runs every own check on revision A1 too.
- No register is waived from the port-skew limit. The clock tree holds the
  core reset synchronizer's second stage, which masks `s_axis_tready`, and
  every other port register within 40 ps of the clock's mean at SS by a
  trim after its balance and in the ECO round.
- `make handoff` writes constraints that stand alone, with the port delays as
  figures of the signed-off database.

The top's hold misses at FF that the first ECO round left (top-eco-11) are
mended by a second ECO round on its routed database and extracted
parasitics (`make top-eco2`, runs/closure_11.rst).

The design of this commit was laid out from an empty `build/`: the tile by
`make tile-views` at commit c6c8531, whose tile sources, constraints and
flow scripts equal this commit's (runs tile-route-8 and tile-eco-9, 1 h 26
min), then `make signoff` from commit d2ff455 (run signoff-run-2), whose
top RTL, constraints and flow up to the first ECO round equal this
commit's but for the numbering of that round's load-split buffers, which
changes nothing in a first round. The A1 tile was built again by hand with
`make signoff-a1-tile` at commit c8c196b. The top's first ECO round was run
again by hand at commit 599e6c2 (top-eco-11) with a hold margin at split
clock leaves that changed nothing in the layout and was taken out again in
commit a308204; its stage stamp was then rewritten to this commit's inputs.
The second ECO round ran with `make top-eco2` at commit ef6c67d (top-eco2-1),
and the top's sign-off, the A1 top, its sign-off and the own checks on them
ran by hand as the steps of `make signoff` (run signoff-run-3,
runs/closure_11.rst). The commits after ef6c67d change the order of
`make signoff`'s last steps, which these runs did not use, and records,
documents, comments and this README:

| level | revision | verdict | run | commit |
|---|---|---|---|---|
| `vds_tile` | A0 | **SIGNOFF PASS**, 28 checks, 22 minutes at -j 4; also with `--release` (29 checks, 36 minutes at -j 3) | signoff-vds_tile in signoff-run-2 and tile-release-4, on tile-eco-9 | d2ff455 |
| `vds_tile_a1` | A1 | **SIGNOFF PASS**, 29 checks, 23 minutes at -j 4; also with `--release` (30 checks, tile-a1-release-4) | signoff-vds_tile_a1 on the A1 tile of commit c8c196b | c8c196b |
| `vds_top` | A0 | **SIGNOFF PASS**, 29 checks, among them slack (hold +5.4 ps at FF), clocks (port skew 34.3 ps at SS, limit 62.5), drc, lvs, routing, bench 16 of 16 and mutants; 29 minutes at -j 11; also with `--release` (30 checks; the record's 19 figures within their tolerance; 41 minutes at -j 8, top-release-6) | signoff-vds_top in signoff-run-3, on top-eco2-1 | ef6c67d |
| `vds_top_a1` | A1 | **SIGNOFF PASS**, 30 checks, among them frozen (8 of 8 against the A0 top's routed DEF), slack, clocks, drc, lvs and bench 16 of 16 with the A1 filter; 30 minutes at -j 11; also with `--release` (31 checks; the record's 19 figures within their tolerance; 52 minutes at -j 6, top-a1-release-5) | signoff-vds_top_a1 in signoff-run-3, on the A1 top of top-eco2-1 | ef6c67d |

These sign-off runs renew their figures in `runs/signoff.csv` (`signoff run
--record`), and each was repeated with `--release`, which compares its
figures with that record. Figures of the mended design
(slack, power and IR drop rest on the typical-only SRAM view and are
estimates):

| target | limit | measured | run | commit |
|---|---|---|---|---|
| tile setup WNS, SS, extracted | 0 | +0.6 ps (+0.558 ps), with the memories at 315 ps read and 72 ps setup | tile-eco-9, sign-off slack (signoff-vds_tile) | d2ff455 |
| tile hold WNS | 0 | +5.1 ps at FF | tile-eco-9, sign-off slack | d2ff455 |
| tile memory paths, SS | the review's 315 ps read and 72 ps setup | read 315.0 ps, worst setup slack +16.6 ps; setup check 72.3 ps, worst +0.6 ps | `make memory-paths-tile` on tile-eco-9 | d2ff455 |
| tile outline | at most 18,600 um2 | 18,469 um2 | tile-route-8 | c6c8531 |
| tile cells, synthesis | ceiling 52,000 | 42,269 (with buffers and ties, as sign-off counts them) | signoff-vds_tile | d2ff455 |
| SLVT share, tile | at most 32% | 0.5% (238 of 43,568 cells) | `make slvt-share-tile` | d2ff455 |
| scan shift, tile | every chain | 4 of 4 chains, 5,394 of 5,394 flops, A0 and A1 | `make scan-sim-tile`, `scan-sim-tile-a1` | d2ff455, c8c196b |
| idle standard-cell power, tile | at most 15% | 2.97% (2.56 of 86.02 mW for eight tiles), A1 2.98% | `make idle-power-tile`, `idle-power-tile-a1` | d2ff455, c8c196b |
| four-state reset | no unknown control after reset | 557 core and 68 APB cycles, no unknown control value, A0 and A1 RTL | `make reset-4state`, `reset-4state-a1` | d2ff455 |
| revision A1, tile | at most 30 spare gates a change, metal only | 8 spare gates, no cell added, removed, moved or resized; XOR 9 layers differ, all metal or via; sign-off routing 6 of 6 | `make signoff-a1-tile`, signoff-vds_tile_a1 | c8c196b |
| top setup WNS, SS, extracted | 0 | +30.4 ps | top-eco2-1, sign-off slack | ef6c67d |
| top hold WNS | 0 | +5.4 ps at FF, +12.9 ps at TT, +9.6 ps at SS (top-eco-11: -10.9 ps at FF on four `u_steer` endpoints) | top-eco2-1, sign-off slack | ef6c67d |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 34.3 ps at SS (37.6 ps at FF), clock slew 59.2 ps at TT, 16 of 16 items pass | top-eco2-1, sign-off clocks | ef6c67d |
| static IR drop per rail | top 2.0% | 1.72% (12.0 mV) at the feed points, on 309.0 mW | top-eco2-1, sign-off ir | ef6c67d |
| top function checks | mutants 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20; bench 16 of 16; lines 100%, branches 99.8% | sign-off mutants, bench, coverage (top-eco2-1) | ef6c67d |
| top outline | at most 192,500 um2 | 190,916 um2 (534.9 x 356.9 um) | top-route-14 | d2ff455 |
| top detailed route | no violation | 0 after the route and after each ECO round's route; sign-off drc 0 | top-route-14, top-eco-11, top-eco2-1 | ef6c67d |
| SLVT share, top | at most 32% | 0.8% (322 of 42,800 cells) | `make slvt-share-top` on top-eco2-1 | ef6c67d |
| top spare cells | 1% of cell area, spread | 1.16% (67.7 of 5,853.1 um2), farthest free spot 37.3 um from a spare gate | `make spare-check-top` on top-eco2-1 | ef6c67d |
| scan shift, top | every chain | 17 of 17 chains, 5,944 of 5,944 top flops and every tile's, A0 and A1 | `make scan-sim-top`, `scan-sim-top-a1` on top-eco2-1 | ef6c67d |
| flat timing across the hierarchy | setup and hold met | 4 of 4 runs pass, A0 and A1 alike: slow func setup +4.2 ps, hold +9.6 ps; slow shift hold +32.1 ps; fast func hold +5.1 ps; fast shift hold +13.2 ps | `make flat-timing`, `flat-timing-a1` on top-eco2-1 | ef6c67d |
| idle standard-cell power, top | at most 15% of full load | the top's own cells 4.55% (0.416 of 9.158 mW), tiles 2.97%, whole block 3.12% (2.975 of 95.236 mW), TT; A1: the top's own cells 4.60% (0.416 of 9.048 mW), tiles 2.98%, whole block 3.13% (2.975 of 94.979 mW) | `make idle-power-top`, `idle-power-top-a1` on top-eco2-1 | ef6c67d |
| utilization, channels and supply pins | tile at most 72%, top at most 60%, supply pins on the top metal | tile 57.9%, top 12.2%; channels 3.8 um; VDD and VSS pins on M9 alone | `make floorplan-check` (signoff-run-3) | ef6c67d |
| CI | about 20 minutes | `.ci/run` from a fresh clone with an empty HOME and the lock beside it: pass in 15 minutes, beside the A1 top's release run | ci-clone-9 | d137079 |

Release 1.1 (below) is the last hand-off of the RTL before these repairs.
Its figures are those of that RTL and layout.

### Release 1.1

Release 1.1 gave SIGNOFF PASS at both levels of both revisions with
`signoff run --release`, the sign-off command of this project. It is Release 1.0 (commit fd6795c) with a clock gate at the root of
the core (attempt core-gate-2, runs/closure_7.rst), which stops `core_clk`
for the whole core, the tiles included, while the block is idle. The top's
RTL (`vds_top`, `vds_quant`, `vds_cfg_cdc`), its layout (run
core-gate-2c-eco2) and the bench changed. The tiles' databases are those of
Release 1.0, and their runs repeat because their benches include the top's
RTL (runs/closure_8.rst):

| level | revision | verdict | run | commit |
|---|---|---|---|---|
| `vds_tile` | A0 | **SIGNOFF PASS** with `--release`, 29 checks, 28 minutes at -j 4 | tile-release-3 on tile-eco-6 | 3930e2f |
| `vds_tile_a1` | A1 | **SIGNOFF PASS** with `--release`, 30 checks, 29 minutes at -j 4 | tile-a1-release-3 on the A1 tile | 3930e2f |
| `vds_top` | A0 | **SIGNOFF PASS** with `--release`, 30 checks, 52 minutes at -j 8 | top-release-5 on core-gate-2c-eco2 | a311bf2 |
| `vds_top_a1` | A1 | **SIGNOFF PASS** with `--release`, 31 checks, 59 minutes at -j 8 | top-a1-release-4 on the A1 top of core-gate-2c-eco2 | a311bf2 |

The commit column gives the commit at which each run started. Commit a311bf2
differs from 3930e2f only in the A1 top's rows of `runs/signoff.csv`, which
the tiles' runs do not read. The commits after a311bf2 change the
idle-power check's test with two test settings of its simulation script and
power bench, the records and this README, none of which a sign-off run
reads.

Figures of Release 1.1, where they differ from Release 1.0's below (the
gated top of runs core-gate-2c and core-gate-2c-eco2, runs/closure_7.rst and
runs/closure_8.rst). Slack, power and IR drop rest on the typical-only SRAM
view with a 10% derate and are estimates:

| target | limit | measured | run | commit |
|---|---|---|---|---|
| idle standard-cell power | at most 15% of full load | the top's own cells 3.71% (0.327 of 8.830 mW), tiles 3.16%, whole block 3.21% (2.95 of 92.04 mW), TT; Release 1.0: 32.51%, 3.13% and 5.86% | `make idle-power-top` on core-gate-2c-eco2 (idle-power-top-8; its analysis step rerun by hand after the check's change, runs/closure_7.rst) | 2c1d058, 9584d33 |
| idle standard-cell power, A1 | at most 15% of full load | the top's own cells 3.75% (0.327 of 8.727 mW), tiles 3.14%, whole block 3.20% (2.96 of 92.70 mW), TT | `scripts/idle_power_sim.sh` and `scripts/idle_power.sh` with `design_a1.json` on the A1 top of core-gate-2c-eco2 (idle-power-top-a1-1, runs/closure_8.rst) | 74a5f16 |
| top setup WNS, SS, extracted | 0 | +36.1 ps (core-gate-2c route: +43.4 ps in the flow report) | core-gate-2c-eco2, sign-off slack (top-release-5) | a311bf2 |
| top hold WNS | 0 | +2.2 ps at FF, +12.7 ps at TT, +10.6 ps at SS (core-gate-2c-eco: +1.5 ps) | core-gate-2c-eco2, sign-off slack (top-release-5) | a311bf2 |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 53.9 ps at SS, clock slew 56.8 ps at TT, 16 of 16 items pass (core-gate-2c-eco: 61.9 ps of clock slew at TT on 2 pins) | core-gate-2c-eco2, sign-off clocks (top-release-5) | a311bf2 |
| static IR drop per rail | top 2.0% | VDD 1.33%, VSS 1.54% at the feed points, on 307 mW with each tile at the 37.41 mW of its own run | sign-off ir (top-release-5) | a311bf2 |
| top function checks | mutants 26 of 30 and 14 of 20 | A0 27 of 30 and 17 of 20; A1 27 of 30 and 17 of 20 (26 of 30 before the A1 config run sent each point twice, runs/closure_8.rst); coverage 100% of lines, 99.8% of branches | sign-off mutants and coverage (top-release-5, top-a1-release-4) | a311bf2 |
| top clock tree | as few buffers as the balance needs | 552 delay buffers, 5,965 hold buffers after the tree and 319 at global routing, 57 in the ECO round; 63 clock gates (ICGx2 SLVT) and the core gate | core-gate-2c, core-gate-2c-eco2 | 2c1d058 |
| SLVT share | at most 32% per level | top 0.7% (293 of 40,575 cells) | `make slvt-share-top` on core-gate-2c-eco2 | 2c1d058 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.17% (65.2 of 5,572.5 um2), every spare flop on a chain, farthest free spot 38.4 um from a spare gate | `make spare-check-top` on core-gate-2c-eco2 | 2c1d058 |
| scan shift | every chain | top 17 of 17 chains, 5,715 of 5,715 top flops and every tile's | `make scan-sim-top` on core-gate-2c-eco2 | 2c1d058 |
| flat timing across the hierarchy | setup and hold met | 4 of 4 runs pass: slow func setup +2.0 ps (inside the tile), hold +10.6 ps; fast func hold +2.2 ps; fast shift hold +14.8 ps; slow shift hold +41.2 ps | `make flat-timing` on core-gate-2c-eco2 | 2c1d058 |
| input rate, points per cycle | at least 1.0 | 1.0000; short batches 0.4307 (0.4406 on Release 1.0, the wake of a sleeping core) | bench of top-release-5 | a311bf2 |
| CI | about 20 minutes | `.ci/run` from a fresh clone with an empty HOME and the lock beside it: passes in 23 minutes with each level's function checks at 6 threads, beside a sign-off run (ci-clone-5 on commit 2977c7e), and in 23 minutes on commit 74a5f16 (ci-clone-6). The landing CI of commit de72fbf failed the tile's mutants check for a cause not known (runs/closure_8.rst) | `.ci/run` | 2977c7e, 74a5f16 |

The rest of this section describes Release 1.0, whose figures Release 1.1
keeps where the table above does not replace them. They come from one
chain in the main build, at the flow of commit 95b45b1: the tile of run
tile-route-5 with its ECO round tile-eco-6 and its views, the top on those
views (run top-route-12, floorplan to GDS, built by the flow of commit
3bf47c6, whose base stages are unchanged since) with its ECO round
top-eco-7, the A1 ECO of the tile and the A1 top on them, the sign-off runs
and the own checks on those databases. The commit column gives the commit at
which a run started, or for own checks and syntheses the commit that landed
their record. Slack, power and IR drop rest on the typical-only SRAM view
with a 10% derate and are estimates. The RTL was frozen at the manifest
`signoff/rtl_freeze.sha256` (`make rtl-freeze`), which the core gate's RTL
rewrote.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| input rate, points per cycle | at least 1.0 | 1.0000 (also 1.0000 with 4 contexts) | bench `workload` in top-release-3; runs/input_rate.rst | f6bb2b8 |
| walk rate, cycles per record per tile | at most 8 | 7.90 to 7.98 (tiles 0 to 7) | probe build of bench `workload` (`make bench-probe`), commit 09ad3c3 | 09ad3c3 |
| tile cells (without buffers and ties) | ceiling 52,000 (estimate about 26,000) | 36,109 at `CONTEXTS` 8, 34,329 at 4 | synthesis (specification, Size) | 95b45b1 |
| top logic cells (without buffers and ties) | ceiling 30,000 (estimate about 15,000) | 27,343 | top-route-11 synthesis | 95b45b1 |
| tile outline | at most 18,600 um2 | 18,395 um2 (114.7 x 160.4 um) | tile-route-5 | 95b45b1 |
| top outline | at most 192,500 um2 | 190,339 um2 (534.1 x 356.4 um) | top-route-12 | 95b45b1 |
| tile setup WNS, SS, extracted | 0 | +2.0 ps | tile-eco-6, sign-off slack (tile-release-1) | 68d8e68 |
| tile hold WNS | 0 | +5.6 ps at FF | tile-eco-6, sign-off slack (tile-release-1) | 68d8e68 |
| tile slew and capacitance | 0.32 ns at SS | none over | tile-eco-6, sign-off electrical (tile-release-1) | 68d8e68 |
| tile clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 16.5 ps, clock slew 26.2 ps | tile-eco-6, sign-off clocks (tile-release-1) | 68d8e68 |
| tile clock insertion, SS | as low as the tree allows | registers 365 to 489 ps, mean 390 ps; memories 372 to 423 ps | `make clock-tree-tile` on tile-eco-6 | 68d8e68 |
| top setup WNS, SS, extracted | 0 | +21.5 ps (top-route-12: +13.7 ps) | top-eco-7, sign-off slack (top-release-3) | f6bb2b8 |
| top hold WNS | 0 | +6.7 ps at FF, +12.4 ps at TT, +13.8 ps at SS (top-route-12: -12.2 ps at FF on 3 endpoints) | top-eco-7, sign-off slack (top-release-3) | f6bb2b8 |
| top slew and capacitance | 0.32 ns | none over; worst 0.303 ns at SS (top-route-12: 40 pins over at SS) | top-eco-7, sign-off electrical (top-release-3) | f6bb2b8 |
| top clocks | port skew 62.5 ps, clock slew 60 ps at TT | port skew 35.1 ps at SS, clock slew 44.5 ps | top-eco-7, sign-off clocks (top-release-3) | f6bb2b8 |
| top detailed route | no violation | 0 after 7 passes of the ECO round's full route | top-eco-7 | 95b45b1 |
| top clock tree | as few buffers as the balance needs | 506 delay buffers, 6,238 hold buffers after the tree and 243 after global routing, 53 in the ECO round (top-route-10: 508, 6,357 and 353) | top-route-12, top-eco-7 | 95b45b1 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile VDD 0.248%, VSS 0.233%; top VDD 1.33%, VSS 1.54% at the specification's feed points, on 307.1 mW of which 299.4 mW is the tiles' counted as macro power | sign-off ir (tile-release-2, top-release-3) | 68d8e68, f6bb2b8 |
| SLVT share | at most 32% per level | tile 0.4%, top 0.6% (224 of 40,503 cells) | `make slvt-share-tile` on tile-eco-6, `make slvt-share-top` on top-eco-7 | 68d8e68, 887501e |
| idle standard-cell power | at most 15% of full load | tile 3.13% (eight tiles, TT); A1 tile 3.14%; whole block 5.86% (5.44 of 92.74 mW) passes; the top's own cells 32.51% (2.80 of 8.62 mW: 2.07 mW in trunk, delay and tree buffers that no clock gate stops, 0.68 mW in register clock pins) fail the level's 15%. A clock gate at the root of the core (attempt core-gate-1, not merged) reads 4.11% at global routing, against 32.84% for the release top after its clock tree | `make idle-power-tile` on tile-eco-6 and A1, `make idle-power-top` on top-eco-7, `make idle-power-breakdown-top` (idle-power-breakdown-1) | 68d8e68, 887501e, 4c12d31 |
| tile spare cells | 2% of cell area, flops on chains, spread | 2.56%, every spare flop on a chain, farthest free spot 8.2 um from a spare gate | `make spare-check-tile` on tile-eco-6 | 68d8e68 |
| top spare cells | 1% of cell area, flops on chains, spread | 1.17% (65.2 of 5,554.1 um2), every spare flop on a chain, farthest free spot 38.2 um from a spare gate (at most 40) | `make spare-check-top` on top-eco-7 | 887501e |
| scan shift | every chain | tile 4 of 4 chains, 5,330 of 5,330 flops; top 17 of 17 chains, 5,706 of 5,706 top flops and every tile's | `make scan-sim-tile` on tile-eco-6, `make scan-sim-top` on top-eco-7 | 68d8e68, 887501e |
| four-state reset | no unknown control after reset | 557 core and 68 APB cycles, no unknown control value, 8 of 8 points taken | `make reset-4state` | 68d8e68 |
| utilization and channels | tile at most 72%, top at most 60% | tile 57.7%, top 11.8% of the free core; outlines within 2% of their ratios; channels 3.7 and 4.1 um (at most 12) | `make floorplan-check` | 887501e |
| flat timing across the hierarchy | setup and hold met | 4 of 4 runs pass: slow func setup +2.0 ps (inside the tile), hold +12.9 ps; fast func hold +5.6 ps (inside the tile); fast shift hold +10.8 ps; slow shift hold +34.4 ps. Across the tile boundary hold is +19.9 ps flat at FF and +13.8 ps for the top alone, so the views stay on the safe side; the top's own paths read +6.2 ps flat and +6.7 ps alone | `make flat-timing` on tile-eco-6 and top-eco-7 | 887501e |
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, also with `--release`: 29 checks pass, in 65 minutes at -j 4 | tile `signoff run --release` on tile-eco-6 (tile-release-1) | 68d8e68 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** with `--release`: 30 checks pass, among them slack, electrical, clocks, ir, drc (0 violations over 389 windows), lvs, bench (16 of 16), coverage (100% of lines, 99.8% of branches), mutants (27 of 30 and 17 of 20), gatesim, rtl and record (21 figures equal), in 75 minutes at -j 14 | top `signoff run --release` on top-eco-7 (top-release-3) | f6bb2b8 |
| revision A1, tile | both changes, at most 30 spare gates each | 0 spare gates for insertion gating (one pin moved), 8 for the singleton filter; XOR 11 layers differ, all metal or via; **SIGNOFF PASS** at `vds_tile_a1`, also with `--release` (30 checks, frozen 7 of 7 against the A0 tile) | `make tile-a1 checks-a1`, A1 tile `signoff run --release` (tile-a1-release-1) | 68d8e68 |
| revision A1, top | XOR metal and via only | the A0 top of top-eco-7 with the A1 tile's GDS: XOR 11 layers differ, all metal or via; frozen 8 of 8 against the A0 top's routed DEF; **SIGNOFF PASS** with `--release`, 31 checks (bench 16 of 16 with the A1 filter, mutants 26 of 30 and 17 of 20, IR drop 1.33% and 1.54% at the feed points, power 306.8 mW) | `make top-a1 a1-xor-top`, A1 top `signoff run --release` (top-a1-release-3) | e14410c |
| CI | about 20 minutes | `.ci/run` from a fresh clone with an empty HOME: passes in 66 minutes, with the function checks at -j 6 beside a release run; the landing CI of the last round passed in 34.3 minutes (2,058 s) | `.ci/run` (ci-clone-1) | 1a431f6 |
| `make signoff` wall time | about six hours | measured in part from an empty `build/`: the tile to its views in 1 h 54 min, then the top through its ECO round in 2 h 22 min beside the tile's sign-off (SIGNOFF PASS on the rebuilt tile) and checks, 4 h 52 min to the start of the top's sign-off on a machine shared with other work; the run was stopped during the top's sign-off. With the A1 top's sign-off now beside the A0 top's, the longest path is about 6 to 6.5 hours | `make signoff` in a clone with an empty `build/` (clean-1), runs/closure_6.rst | fd6795c |

Closed in these rounds (runs/closure_9.rst, runs/closure_10.rst,
runs/closure_11.rst):

- The APB response after an APB reset: held through the wait state; the
  bench's new test `apb_release` fails on Release 1.1's RTL and passes.
- Drop counts above 65,535: 32 bits from tile to registers; the new test
  `drop_counts` (70,000 points in one voxel, then 66,600 pool drops in one
  tile) fails on Release 1.1's RTL and passes.
- `s_axis_tready` at the edge at which the core reset acts: masked by the
  synchronized core reset; the bench checks every reset of every test
  against a model of the synchronizer, and the new test `tready_reset` fails
  on the RTL of commit c6c8531 (a point taken at edge 3) and passes.
- Memories timed at 315 ps read and 72 ps setup at every corner; the tile
  meets them (signoff-vds_tile, `make memory-paths-tile`).
- `make signoff` runs the four-state reset, scan shift, idle power and flat
  timing on A1 too.
- The A1 tile's corner-spacing marker: the metal ECO keeps the router's
  adjusted wires of untouched nets; the A1 tile passes sign-off, also with
  `--release`.
- The port-skew waiver is gone from both top configurations, and the top
  meets the limit with no register waived (34.3 ps at SS on top-eco2-1).
- Hold at the top: the first ECO round timed the clock leaves that it split
  on placement estimates and left four `u_steer` endpoints 10.9 ps short at
  FF. A second round on its routed database and extracted parasitics added
  five hold buffers and routed only the changed nets again; both tops pass
  sign-off (hold +5.4 ps at FF).
- The insertion delay at the stream port registers in the integration
  notes comes from the signed-off top (top-eco2-1).
- `make handoff` on these layouts: 64 views for A0 and 66 for A1, with the
  stand-alone SDC files of both levels, modes and corners, each of the 24
  checked against the flow's SDC on its database (largest change 0.006 ps).
- The top's supply pins are on M9 alone (`make floorplan-check`).
- CI: `.ci/run` from a fresh clone passes in 15 minutes (ci-clone-9).

Closed in Release 1.1 and not touched by the repairs: the top's idle power
with the core clock gate, the A1 changes' spare counts and metal-only XOR,
the A1 bench's quantizer mutant and the idle-power check's test
(runs/closure_7.rst, runs/closure_8.rst).

Open (in `signoff/pending` where a check judges it; the list is empty):

- The top's clock slew is 59.2 ps at TT against a limit of 60 (at
  `u_quant`'s offset leaf, whose driver is a BUFx16f already).
- `make signoff` wall time from an empty `build/` in one run is not
  measured. `make tile-views` took 1 h 26 min from an empty `build/`, `make
  signoff` on it 2 h 14 min to the end of the top's first ECO round beside
  the tile's sign-off and checks (runs/closure_10.rst), and the second ECO
  round 40 minutes; the top's sign-off steps by hand took about 1 h 40 min
  more (runs/closure_11.rst).
- In signoff-run-2 `make signoff` started the top's sign-off beside the A1
  tile's sign-off, the flat timing runs, the top's idle-power build and the
  A1 top's steps, and the kernel stopped the top's sign-off for lack of
  memory (exit status 137). The A0 top's idle power and the A1 top's XOR and
  sign-off now wait for the A0 top's sign-off, the order in which this
  round's steps ran by hand; that order has not yet run as one `make
  signoff`.
- The landing CI of commit de72fbf failed the tile's mutants check, and the
  same commit passed here in every run; the cause is not known
  (runs/closure_8.rst).
- A tile rebuilt from an empty `build/` (run clean-1 of Release 1.0) was not
  a byte copy of the release's tile after detailed routing. The cause was not
  traced, and that build no longer exists (runs/closure_6.rst).
- Scan links from the free clock into gated registers still take hold
  buffers (up to 50 on one link); a lockup latch would remove them
  (runs/closure_7.rst).
- The A1 short-batch rate (0.4406, against 0.4307 for A0) is not traced.
- The list of scan inputs that take the smaller hold margin (5 ps, shift
  paths within a clock leaf) misses the registers whose instance names hold
  escaped brackets in the hierarchy, such as `gen_column\[0\].u_spine_point`:
  OpenSTA finds no such pin (STA-0363, 1,001 warnings printed in each of the
  top's clock-tree, global-route and first ECO stages). Those inputs are
  repaired at the larger margin, which costs hold buffers but no timing. The
  fix would change every top stage from the clock tree on, and was left.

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
| `make top-eco` | the first ECO round on the routed top (clock leaf splits, hold repair, drivers sized, the loads of wire-bound nets split into groups and repeaters for slew, then the whole top routed again on its global routes), written as the flow variant `eco` |
| `make top-eco2` | the second ECO round, on the first one's routed database and extracted parasitics (larger drivers for clock leaves over 60 ps at SS, hold repair, and only the changed nets routed again), written as the flow variant `eco2`, which the top's sign-off, the A1 top, the hand-off and the routed-top checks read |
| `make tile-a1`, `make tile-a1-views` | revision A1: the metal-only ECO that `eco/a1/tile_patch.tcl` describes, on the A0 tile that the views take (variant `eco`), written as the flow variant `a1`, and its hand-off views in `views_a1` |
| `make tile-a1-synth` | synthesis of the A1 RTL (`make a1-rtl`) with the tile's settings, to `build/flow/vds_tile_a1/results/1_synth.v`, the netlist that the A1 sign-off's equivalence check compares with the A1 layout |
| `make top-a1` | the A0 top with its GDS merged again with the A1 tile's, as the flow variant `a1` |
| `make checks-a1` | the spare gates of each A1 change (at most 30, and no cell added, removed, moved or resized) and the layer XOR of the A1 tile against A0, with their failing-input tests |
| `make signoff` | both levels of A0 and A1 from an empty `build/` to GDS, their `signoff run` and every own check of each revision on its final databases, side by side in three groups, with a summary and the wall time of each step in `build/signoff-times.txt` |
| `make handoff` | the hand-off views of both levels, copied into `build/handoff/a0` and, for revision A1, `build/handoff/a1`, with SDC files that stand alone (one a level, mode and corner, the port delays as figures of the signed-off database), each checked against the flow's SDC on that database |
| `make feed-points`, `make feed-points-check` | the top's feed points for the drop analysis, from its M9 straps, and the check that the committed ones match the built grid |
| `make spare-check-tile`, `make spare-check-top` | spare cells of each level: area share, kinds, ties, chains and spread |
| `make a1-rtl`, `make a1-wake`, `make a1-bench-probe`, `make a1-test` | revision A1's RTL (the patch in `eco/a1` on a copy), its wake bench, the probe build on it, and the patch's failing-input tests |
| `make scan-sim-tile`, `make scan-sim-top` | shift simulation of every scan chain of the placed netlist, which also fails on any flop off the chains other than a synchronizer first stage |
| `make reset-4state` | four-state reset run of the top's RTL in Icarus |
| `make slvt-share` | SLVT share of each placed level |
| `make clock-tree-tile`, `make clock-tree-top` | clock arrival at every sink of the tile after its tree and of the routed top, at both corners |
| `make flat-timing` | flat timing of both routed levels in OpenSTA at each corner and mode, beside each level timed alone |
| `make idle-power-tile`, `make idle-power-top` | idle standard-cell power against full load, gate level, TT; `VDS_POWER_DESIGN` and `VDS_POWER_TILE_DESIGN` name the design lists of a revision (`design_a1.json` and `designs/vds_tile_a1.json` for A1) |
| `make scan-sim-tile-a1`, `make scan-sim-top-a1`, `make flat-timing-a1`, `make idle-power-tile-a1`, `make idle-power-top-a1`, `make reset-4state-a1` | the same checks on revision A1: the A1 tile and top (flow variant `a1`), the A1 tile's views, the A1 design lists and the A1 RTL of `make a1-rtl`, with results in `build/checks/a1`. `make flat-timing-slow-func-a1` and its like run one corner and mode |
| `make idle-power-breakdown-top` | the top's standard-cell power by kind of cell on the two runs that `make idle-power-top` leaves, a diagnosis with no pass bar |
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
