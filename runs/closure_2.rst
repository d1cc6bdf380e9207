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

Top
---

Fixes in the base flow
~~~~~~~~~~~~~~~~~~~~~~

Read on top-route-8's routed database, the quantizer's product gate stood
55 um south of the spine, below the registers that it clocks; its subtree
ran from the west tap north to the gate leaf root (legalized 82 um off the
spine), south to the gate and north again to the registers. One
``clock_split`` buffer, placed at the centre of far sinks on both sides of
its leaf, reached 128.7 um to its farthest sink (the 81.9 ps clock pin of
``u_quant``). The scan-enable port buffer drove nine trunk buffers across the
die, a net that case analysis hides from repair. The changes, all before
global routing:

- Each clock gate moves onto the register nearest the centre of its
  registers before the trunk is built, and the legalization after the trunk
  places it beside (61 gates).
- Far clock sinks are split by location, one buffer a group of 40 um, not
  one buffer at the centre of them all.
- The delay that all gates of a leaf root lack goes in front of the root
  once, and later rounds pad branch by branch (five rounds, from four).
- The roots of the scan-enable and test-mode trees are rebuilt along the
  corridors like the long nets.
- Repair after the tree and after global routing aims 40 ps above zero, as
  on the tile: top-route-8 lost 40.9 ps of setup from global to detailed
  routing.

Trial top-route-9, on tile-route-5's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    clock gates placed among their registers: 61
    clock split: 28 buffers
    clock balance: 8 gate leaf roots above 61 gated branches
    clock balance round 5: latest 865.6 ps, earliest 19.8 ps before it, 57 branches beyond the tolerance
    tile insertion 360.1 ps, 498 delay buffers
    [INFO RSZ-0032] Inserted 6209 hold buffers.        (after the tree)
    corridor: scan_enable_port_net, 9 sinks, 0 repair buffers removed, 17 repeaters
    corridor: test_enable_port_net, 7 sinks, 0 repair buffers removed, 12 repeaters
    [INFO RSZ-0032] Inserted 427 hold buffers.         (after global routing)
    worst slack max 31.86 / worst slack min 14.06      (global routing, no overflow)

It routed with no violation (81 minutes from the tree to GDS, route at 8
threads). Sign-off by parts (``--only slack,clocks,electrical``)::

    OPEN  slack   hold/func/FF -0.002116 ns, u_core_reset_sync/sync_q to
                  u_steer/credit_count[17]/D; 3 of 11902 endpoints miss
                  hold/shift/FF -0.000274 ns; 2 of 11780 endpoints miss
                  setup: every mode and corner passes (+12.9 ps at SS)
    PASS  clocks  (only the pending row, which nothing fails any more)
    OPEN  electrical  slew/func/SS: 45 pins over; worst u_quant/_26689_/B2 0.3613 ns

The scan-enable trunk inputs, the quantizer's port skew and its clock slew
pass. The new slew misses lie on nets of ``u_quant`` and one spine scan
input, at 0.32 to 0.36 ns after detailed routing: the top skips the stock
repair after global routing, whose legalization once found no site over a
tile, so nothing repaired slew after the placement stage. The global-route
stage now sizes for slew (drivers whose loads see more than 80% of the limit
on the global routes are upsized in place, after the timing repair; sized
ahead of it, the resizer stopped on inconsistent parasitics, EST-0104).

Chain top-route-10, on tile-eco-6's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built again from synthesis on the views of tile-eco-6, with the
slew sizing after global routing::

    clock balance round 5: latest 825.0 ps, earliest 20.6 ps before it, 57 branches beyond the tolerance
    tile insertion 372.3 ps, 508 delay buffers
    [INFO RSZ-0032] Inserted 6357 hold buffers.        (after the tree)
    corridor: scan_enable_port_net, 9 sinks, 0 repair buffers removed, 17 repeaters
    corridor: 187 trees rebuilt, 1462 repeaters
    [INFO RSZ-0032] Inserted 353 hold buffers.         (after global routing)
    slew: 14 drivers upsized, 1 over 256 ps with no larger size
    worst slack max 40.08 / worst slack min 13.40      (global routing, no overflow)
    [INFO DRT-0199]   Number of violations = 0.

The tree stage to GDS took 63 minutes. The flow's final report reads setup
+29.6 ps and hold -12.9 ps. Sign-off by parts on the routed top (every
layout and timing check but drc, which ran on its own)::

    OPEN  slack   hold/func/FF -0.013775 ns, gen_tile[4].gen_stage[1].u_spine_voxel/vx_data_out[53]
                  to gen_tile[4].gen_stage[2].u_spine_voxel/vx_data_out[53]/D; 28 of 11903 endpoints miss
                  hold/func/TT -0.004551 ns; 4 endpoints miss
                  setup: every mode and corner passes
    OPEN  electrical  slew/func/SS: 91 pins over; worst gen_tile[0].gen_stage[2].u_spine_voxel/vx_ready_out/SI
                  0.3824 ns, u_cfg_cdc/_2974_/B 0.3633 ns (73 of the pins in u_cfg_cdc, 13 in u_merge)

Sizing on the global routes had taken the two buffers of ``u_cfg_cdc`` that
drive most of these pins to BUFx16f and BUFx12 for 0.366 ns; detailed routing
added more than the 20% margin. The hold misses lie between the spine's
voxel stages of tile 4's column, as on top-route-7.

Revision A1 on tile-eco-6
-------------------------

``make tile-a1 tile-a1-views checks-a1`` on tile-eco-6, the patch of
``eco/a1/tile_patch.tcl`` unchanged (the ECO round kept every cell that it
names)::

    detailed route: 16 violations, 22 nets routed
    routing markers: 0 on rerouted nets, 16 between untouched wires
    a1-spares PASS 8 spare gates, 2 changes, no cell added, removed, moved or resized
    a1-xor PASS 11 layers differ, all metal or via

The 16 markers lie between wires that the round put back as they were (the
router reads the tapered ends of clock nets with a non-default rule at full
width); the A1 tile's sign-off judges the routing and the deck. The failing
inputs of both checks fail as before (a 31st gate, an unlisted spare, a
moved, resized, added or removed cell; an active, cell or moved-cell shape).
``make top-a1 a1-xor-top`` merged the A1 tile's GDS into the A0 top's: 11
layers differ, all metal or via. The A1 top's GDS step first stopped in a
clean build, since the stock step writes its log into a folder that did not
exist for variant a1; the recipe now makes it.

``signoff run signoff/vds_tile_a1.toml --record``::

    SIGNOFF PASS vds_tile_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen 7 of 7 against the A0 tile, equiv 6 of 6 against the
synthesized A1 RTL, the A1 bench, setup +2.0 ps, hold +5.6 ps, IR 0.25% and
mutants 29 of 30 and 19 of 20. The A1 top by parts: size, placement,
structure, equiv, grid, macros, lvs, routing and levels pass; frozen stops
with "frozen.start is the final layout itself", since the A1 top keeps the A0
top's database unchanged (a ``tool:`` row; the XOR stands in).

Idle power of A1 on the same workload and idle stretch (``make
idle-power-tile`` with the A1 design lists and the A1 tile): 2.635 mW idle
of 83.912 mW at full load (3.14%), against A0's 2.635 of 84.058 mW (3.13%).
The check's idle stretch has no input at all, where A0's root gate is
closed as well; A1's insertion gating closes it inside a batch while the
input queue is empty, which this check does not measure.

Sign-off of the tile
--------------------

``signoff run signoff/vds_tile.toml --record`` on tile-eco-6, at -j 4 beside
the top's flow, ended in 3 hours 5 minutes::

    SIGNOFF PASS vds_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its items: setup +2.0 ps and hold +5.6 ps (slack, every mode and
corner), no slew or capacitance miss, port skew 16.5 ps and clock slew
26.2 ps, static drop VDD 0.248% and VSS 0.233% (limit 1.0%), power 37.43 mW
on the workload at TT, the deck clean, bench 15 of 15, line coverage 100%
and branch coverage 99.7%, mutants 29 of 30 and 19 of 20 in control logic,
gate-level simulation 24 of 24. Its figures went into ``runs/signoff.csv``.

Sign-off of the top, by parts
-----------------------------

On top-route-10 (``--only`` every layout and timing check but drc, then
levels again once the tile's run had passed)::

    PASS  size, placement, structure, grid, equiv, crossings, parasitics,
          corners, lvs, macros, routing, power, ir, clocks, constrained,
          sdc, exceptions, levels, drc (run on its own)
    OPEN  slack, electrical (figures above)

Static drop at the specification's feed points: VDD 0.475%, VSS 0.482%
(limit 2.0%). Clocks: port skew 34.7 ps (limit 62.5), clock slew 41.1 ps at
TT (limit 60). Power 8.65 mW for the top's own cells on the workload. The
drc run on top-route-10 was stopped once to free memory for the ECO round
(the router had been killed once for memory) and run again on its own at
-j 6::

    PASS  drc          3 of 3 items passed, 2657 s
          note: the deck ran on 389 of the die's 1944 windows; --seed draws others

The RTL-level checks (lock, design, bench, coverage, mutants, gatesim, rtl)
were not run on this database, so the top has no whole run this round.

ECO round top-eco-3
~~~~~~~~~~~~~~~~~~~

``make top-eco`` on top-route-10, with a new step that sizes drivers for
slew on the extracted parasitics (over 85% of the limit, after the hold
repair) and with the corridor step left out (``VDS_ECO_CORRIDOR=0``): on a
first try that step stopped on one of two roots (invalid command name NULL),
a fault not yet found, and the base flow rebuilds the long nets before
global routing now::

    clock: 0 leaf nets split
    [INFO RSZ-0032] Inserted 155 hold buffers.
    slew: 12 drivers upsized, 0 over 272 ps with no larger size
    220 cells added, 12 resized or moved, 462 nets changed
    [ERROR DRT-1231] Pin u_merge/gen_tile\[5\].gen_slot\[1\].entry\[34\]$_DFF_P_/SE does not have access point
    DRT-1231: wires taken up on scan_enable_leaf_166_net
    [INFO DRT-0199]   Number of violations = 1924.
    [INFO DRT-0199]   Number of violations = 1329.
    Metal Spacing  M1 280, M2 608; Short M2 161, M3 67

The first attempt was killed for memory (17 GB) while both tile sign-offs,
the top's and its drc ran beside it. The second lost its first pass to
DRT-1231 and was stopped after two more passes, 11 to 12 minutes each, at
1,329 violations, most of them M1 and M2 spacing and shorts beside the new
hold buffers in the spine, where the base route had needed five passes from
14,162. It is not taken. The hold misses would rather be closed in the base
flow: they lie between two voxel stages of one column, whose gates moved
apart when each was placed among its registers.

Own checks of the top, on top-route-10
--------------------------------------

- ``make feed-points-check``: the built grid gives the committed feed
  points.
- ``make scan-sim-top``: 17 chains of 566 to 2,991 flops, 5,706 of 5,706
  top flops and every tile's 5,330 on chains, 10 synchronizer first stages
  left out.
- ``make slvt-share-top``: 272 of 40,504 cells SLVT (0.7%).
- ``make spare-check-top``: 65.2 of 5,722.6 um2 (1.14%), every spare flop on
  a chain, farthest free spot 38.4 um from a spare gate (at most 40).
- ``make clock-tree-top``, SS: registers 478.6 to 872.5 ps, mean 809.1 ps
  (the earliest in the stream input's port group); tile clock pins 426.9 to
  468.4 ps; clock gates 584.4 to 734.1 ps.
- ``make floorplan-check``: tile 57.7% utilization (at most 72%), top 11.8%
  of the free core (at most 60%), outlines within 2% of their ratios.
- ``make flat-timing``: slow func passes (setup +2.0 ps, hold +2.1 ps),
  slow shift and fast shift pass (hold +32.9 and +4.9 ps), fast func fails::

      class   check   flat WNS level WNS    flat TNS   level TNS  level
      inside  hold         5.6       5.6         0.0         0.0  tile alone
      across  hold        -4.9       7.9       -19.0         0.0  top alone
      top     hold       -13.8     -13.8       -93.1       -92.7  top alone

  Inside the tile, flat and alone agree. On paths across the tile's
  boundary the top alone, timed with the tile's fast view, reads 12.8 ps
  more hold slack than the flat netlist (22.8 ps at the slow corner, and
  38.0 ps of setup): the views are optimistic across the boundary, and the
  top then misses hold there by 4.9 ps that neither level's sign-off sees.
- ``make idle-power-top``: the block idles at 6.21% (5.82 of 93.78 mW, TT,
  pass); the top's own cells at 32.98% (3.19 of 9.66 mW, fail, 34.8% on
  top-route-8)::

      dut load: standard cells 9.6608 mW (clock 4.3313, sequential 2.3912, leakage 0.0442)
      dut idle: standard cells 3.1861 mW (clock 2.4820, sequential 0.6840, leakage 0.0505)

  The idle burn is the clock: the trunk from the port to the taps, the tile
  clock pins and the leaf roots, the 508 delay buffers and the clock gates'
  inputs run while every gate behind them is closed. Gating the trunk
  itself, or fewer delay buffers, is what would lower it.
