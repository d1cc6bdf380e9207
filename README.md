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

The routed top (run top-route-7): eight tiles in two rows about the spine,
the APB fence in the north-west corner and the merge with the snapshot at
the east end. The routed tile is in `runs/vds_tile_route.png`.

## Status

The design is not signed off. Both levels are routed to GDS, and each has had
a full `signoff run` whose failing checks are listed in `signoff/pending`.
The figures below come from the commit that carries this README unless a run
names another. The RTL is frozen at the RTL of commit 03e30f5
(runs/rtl_freeze.rst, `make rtl-freeze`).

- Tile: the committed flow (leaf banks one M4 pitch below the node banks,
  and the ECO round of `make tile-eco`) took the tile to GDS and views in
  runs tile-route-3 and tile-eco-3, in a separate build: no router
  violation, hold met, setup -43.4 ps and 100 slew pins on one arbiter net.
  The main build still holds tile-route-2, the older floorplan, whose views
  the top uses.
- Top: routed to GDS in run top-route-7 on the routed tile's views, with the
  tile clock pins balanced to the tile's insertion delay of 431 ps, no router
  violation and the tile's layout merged into its GDS.

Slack rests on the typical-only SRAM view with a 10% derate and is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| input rate, points per cycle | at least 1.0 | 1.0000 (also 1.0000 with 4 contexts) | bench `workload`, commit c8bd984; runs/input_rate.rst |
| testbench runs | all pass | 12 of 12 at both levels | bench-top-3 and bench-tile-2, `signoff run --only lock,design,bench` at commit 84ef615 (runs/bench_checks.rst) |
| mutants caught, top (all, control) | at least 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | commit 0eb9f46; top mutant check passes at this commit |
| mutants caught, tile (all, control) | at least 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | commit 0eb9f46; tile mutant check passes |
| RTL coverage (lines, branches) | at least 90% each | tile 100%, 99.70%; top 100%, 99.79% | `signoff run` coverage |
| tile cells (without buffers and ties) | about 26,000 | 36,259 | tile-route-1 |
| top logic cells (without buffers and ties) | about 15,000 | 27,343 | top-route-7 |
| tile setup WNS, SS, extracted | 0 | -43.4 ps (215 endpoints, TNS -3.09 ns); -80.7 ps before the ECO. Older floorplan: -54.0 ps, -4.1 ps after its ECO | tile-eco-3, tile-route-3; tile-route-2, tile-eco-1 (runs/tile_eco.rst) |
| tile hold WNS, FF, extracted | 0 | +9.6 ps (-18.5 before the ECO); older floorplan -5.5 ps, +9.5 after its ECO | tile-eco-3; tile-route-2, tile-eco-1 |
| tile detailed route | no violation | 0 with the leaf banks one M4 pitch lower; 4 M4 spacings on the older floorplan | tile-route-3, tile-eco-3; tile-route-2 |
| tile slew | Liberty and SDC limits | 100 pins over at SS, worst 0.442 ns, on one arbiter net in `g_node_bank[3].u_arb` whose driver the ECO upsized from INVx1 to INVx3 (1.09 ns before) | tile-eco-3 (sign-off) |
| top setup / hold WNS, extracted | 0 | setup -211.1 ps on two snapshot crossings into the APB registers (every core_clk path meets); hold -19.4 ps at FF between spine voxel stages | top-route-7 (runs/top_route.rst) |
| top ECO round | all of the above met | not taken: first run setup -262.5 ps, hold -24.1 ps, 1,608 router violations; revised run setup -11.4 ps (crossings +353.2 ps), hold -28.1 ps, 1,507 router violations on M1 and M2 | top-eco-1, top-eco-2 (runs/top_eco.rst) |
| top slew | Liberty and SDC limits | 352 pins over at SS, worst 5.69 ns on clock gates' SE pins, which the unbuffered `test_mode` port drives | top-route-7, top `signoff run` |
| top detailed route | no violation | 0 | top-route-7 |
| SLVT share | at most 32% per level | tile 0.3% (0.1% on tile-route-2), top 0.6% (routed) | tile-eco-3, top-route-7 |
| four-state reset run | no unknown control output | none | checks-trial-2 |
| idle standard-cell power, clocks running | at most 15% of full load | 6.98% for the block (top cells and eight tiles, 6.54 of 93.67 mW; top cells alone 36.0%), TT, tile after its clock tree, estimate | idle-power-top-1 (`make idle-power-top`) |
| tile scan shift simulation | every chain, every scan-capable flop on one | 4 of 4 chains, 5,331 of 5,331 flops on chains | tile-eco-3 (also tile-route-2) |
| top scan shift simulation | every chain | 17 of 17 chains (565 to 2,985 flops) on the routed top | top-route-7 |
| tile spare cells | 2% of cell area, flops on chains | 2.52%, 117 of 117 spare flops on chains | tile-route-2, spares-place-1; runs/spares.rst |
| tile clock arrivals, SS | every sink timed | registers 453.0 to 520.6 ps (spread 67.5), memories spread 34.4 | tile-route-2 |
| flat timing, both levels, each corner and mode | setup and hold WNS at least 0 | shift passes at both corners; functional fails: setup -211.1 ps slow, hold -19.4 ps fast (the top's own paths), tile -54.0 ps inside; across the tile edge hold +52.8 ps slow, +15.5 ps fast | flat-routed-1 (runs/flat_timing.rst) |
| RTL freeze | declared | RTL of commit 03e30f5, 25 files in `signoff/rtl_freeze.sha256` | runs/rtl_freeze.rst |
| sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL on the tile-eco-3 database, only because the pending file still held the routing row under which nothing failed (the row is removed; the routing check passes); 24 checks pass, among them drc, lvs, equiv, crossings, gatesim, mutants and the 12 bench runs; slack and electrical are open rows; figures in runs/signoff.csv | tile `signoff run --record` at commit 0dc3363 (separate build) |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN on the top-route-7 database: 25 checks pass (among them drc, lvs, equiv, crossings, gatesim and mutants); slack, clocks, electrical and levels (the tile is open) are open rows; figures in runs/signoff.csv. With the reset synchronizer listed under `[[timing.offset]]`, its port-skew items pass (`--only clocks`) | top `signoff run --record` started at commit a386fee; clocks rerun at this commit |

Closed: the specification, interface and integration notes; the review
table with four rounds (DR1 to DR29); the tree-update models; the full-size
RTL of both levels, now frozen; the testbench with its reference model and
the cases that the reviews call for; the mutant bars and coverage at both
levels; the constraints of both modes; the flow of both levels to GDS with
the tile's routed views, one corner a session, and the tile's ECO stage;
the top's crossing, structure and inserted-scan entries; the own checks for
scan shift, the four-state reset run, SLVT share, clock skew and insertion
delay, the spare-cell count, flat timing, idle power and the RTL freeze;
the probe build of the testbench, which holds the root gate's wake to two
cycles in every run.

Open, each listed in `signoff/pending` where a check judges it:

- Top timing (top-route-7): two snapshot crossings into the APB registers
  miss setup by 211.1 ps, since their repair buffers were pushed off the
  tiles by the legalizer, and the spine voxel stages miss hold by 19.4 ps at
  FF. `test_mode` drives the clock gates' SE pins unbuffered (5.69 ns of
  slew), and six spine clock pins see 84.5 ps of slew at TT. The ECO stage
  (`make top-eco`, runs/top_eco.rst) rebuilds the long nets along the spine
  and strips and splits the two clock leaves; its first run mended the
  crossings but was not taken; the revised round (top-eco-2) reached setup
  -11.4 ps and crossings +353 ps, but hold -28.1 ps at the split clock leaf
  and 1,507 router violations on M1 and M2, so it is not taken either. In
  both, the router stopped twice with DRT-1231 on hold-buffered scan inputs
  of `gen_tile[1].gen_stage[1].u_spine_voxel` and restarted, about 35
  minutes each time. The reset synchronizer's early clock is deliberate
  (useful skew for the reset's fanout) and listed under `[[timing.offset]]`.
- Tile (tile-eco-3): setup -43.4 ps on node bank 0's read data into the
  write-back table, and 100 slew misses on one arbiter net; the ECO now
  scales an upsized driver to its slew, not yet run. The top is not yet
  rebuilt on the views of tile-eco-3.
- Both levels are above their planned cell counts (tile 36,259 against about
  26,000, top 27,343 against about 15,000). The locked planned sizes (52,000
  and 30,000) are twice the requirements' figures, which is listed as a
  project row.
- The input rate holds one point per cycle for batches whose walk fits in the
  next batch's stream time. Short batches fall to 0.43 points per cycle
  (bench `batches`), and a wall whose nodes fall in node bank 0 gives 0.86
  (bench `surface`; specification, Throughput).
- Revision A1 is not built.
- CI takes well over its 20-minute aim: `.ci/run` from a fresh clone took
  39 minutes at commit ac61213 and passed, most of it in the mutant runs of
  the two levels. The later changes to the tile floorplan and its check were
  run on their own (`make floorplan-check-tile` and `make early-tile` on the
  placed tile of tile-route-3, both pass), not through `.ci/run`.

## Using it

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
`rumur` (Debian package) for the models.

| command | what it does |
|---|---|
| `make ci` | test command: lock, design, bench and mutant checks of both levels beside the tile flow through placement, the tile's floorplan check, and the early constraint check of the placed tile and of the top's netlist |
| `make model` | the two Murphi models of the tree-update rules (the transaction model at two sizes) and their fault runs |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-final`, `make top-final` | the flow of each level to GDS |
| `make tile-eco` | one ECO round on the routed tile (slew, setup and hold repair, reroute), written as the flow variant `eco`, which the tile's views and sign-off read |
| `make top-eco` | one ECO round on the routed top (clock leaf splits, hold repair, long nets rebuilt with repeaters along the spine and side strips, reroute), written as the flow variant `eco`, which the top's sign-off and the routed-top checks read |
| `make tile-a1`, `make tile-a1-views` | revision A1: the metal-only ECO that `eco/a1/tile_patch.tcl` describes, on the A0 tile's ECO stage, written as the flow variant `a1`, and its hand-off views in `views_a1` |
| `make tile-a1-synth` | synthesis of the A1 RTL (`make a1-rtl`) with the tile's settings, to `build/flow/vds_tile_a1/results/1_synth.v`, the netlist that the A1 sign-off's equivalence check compares with the A1 layout |
| `make top-a1` | the A0 top with its GDS merged again with the A1 tile's, as the flow variant `a1` |
| `make checks-a1` | the spare gates of each A1 change (at most 30, and no cell added, removed, moved or resized) and the layer XOR of the A1 tile against A0, with their failing-input tests |
| `make signoff` | `signoff run` on both levels |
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
