Tile clock tree and global route
================================

Run tile-route-1 took the tile of commit 52f4bb6 (the two-tree RTL with the
write-back table fix, ``CONTEXTS`` = 8) from synthesis through placement,
clock tree, global route and into detailed routing with ``make tile-final``
at four threads. The slack figures below are at the slow corner with the
typical-only SRAM view and a 10% derate, so they are estimates.

==========================  ===========  ===========  ============
figure                      placement    clock tree   global route
==========================  ===========  ===========  ============
setup WNS (ps)              +50.6        +23.2        +0.5
setup TNS (ps)              0            0            0
hold WNS (ps)               -2.6         +4.8         +5.0
hold buffers added                       2,420        178
overflow                                              0
==========================  ===========  ===========  ============

Synthesis gave 36,259 cells without buffers and ties (5,214 flops, no SLVT
cell) and 5,223 um2 of cells. At placement the cells take 5,537 um2, 57.9%
of the area not covered by memories. The clock tree step hangs the memory
clock pins on the nearest register leaf (3.5 to 15.2 um from its driver),
builds a tree for ``scan_en`` by location, and repairs setup and hold at both
corners with a hold margin of 15 ps.

Global routing derates M5 and M6, which hold no cell pins and are the only
layers over the memories, by 10% instead of 25%. It ends without overflow::

    M2   242980   131184   53.99%   0 / 0 / 0
    M3   341526   227882   66.72%   0 / 0 / 0
    M4   262248    89722   34.21%   0 / 0 / 0
    M5   396324   138548   34.96%   0 / 0 / 0
    M6   384000    83457   21.73%   0 / 0 / 0

.. image:: vds_tile_grt.png

Detailed routing
----------------

The first pass of the detailed router left 27,458 violations, and its first
repair pass still had 22,106 at half way, about 16 minutes in. At that rate
the route does not end within the session, so this run gives no routed tile,
no GDS and no sign-off run. The violations are read as the sign that the
channels, at 66.7% on M3 after global routing, are denser than the router
can finish cleanly. The count by layer and by area was not read yet, since
the router had not written its report. The next step is to read the
violation map once the pass ends, then widen the channels or lower the M3
derate, and judge the change at global route.

Routed tile
-----------

Run tile-route-2 took the same RTL (commit 52f4bb6, unchanged since) from
placement to GDS and the hand-off views with ``make tile-views``, on the flow
of commit 280c710 and the scan-enable net names of the next commit. Placement
now carries the spare stitching fix. Global routing runs as the tile's own
stage (60 congestion passes, M5 and M6 derated 10%) and the detailed route at
eight threads.

The first pass of the scratch route on the tile-route-1 database was read
before this run. Its 6,942 violations after the second pass lay in the two
logic channels and the south strip, mostly M2 end-of-line keep-outs and M3
spacing to the supply vias. Nothing there called for a floorplan change,
since the count fell by three quarters in one pass.

==========================  ===========  ===========  ============  ===========
figure                      placement    clock tree   global route  routed
==========================  ===========  ===========  ============  ===========
setup WNS, SS (ps)          +46.8        +25.4        +2.5          -54.0
setup TNS, SS (ps)          0            0            0             -5,405
hold WNS, FF (ps)                        +4.8         +3.8          -5.5
overflow                                              0
router violations                                                   4
==========================  ===========  ===========  ============  ===========

The routed figures are from the extracted final report, one corner a session,
and rest on the typical-only SRAM view with a 10% derate, so they are
estimates. The detailed route took 71 minutes at eight threads and went
26,823, 7,092 and then down to 19 violations within seven passes. Four M4
spacing violations stayed to the end, each where a ``node_link_data`` wire
runs along the top edge of a leaf bank (y = 75.84 um), beside the macro's own
M4 shapes.

The worst setup paths run from node bank 0's read data into the write-back
table (``g_node_bank[0].u_ram/u_ram/rd_out[122]`` to ``u_table/word_q[65]``,
-54.0 ps; 293 endpoints miss). The worst hold paths are shift paths at FF
(``u_walk/div_index[25]`` to ``u_out_queue/entry_q[0][7]/SI``, -5.5 ps, 63
endpoints). Both are left to an ECO on the routed database, which is not
written yet. The design area is 14,462 um2 at 80% of the core with the
memories.

.. image:: vds_tile_route.png

The project's own checks were run on the routed database of tile-route-2:

==============================  ==========================================  =======
check                           figure                                      verdict
==============================  ==========================================  =======
scan shift simulation           4 chains of 1,330 to 1,336 flops            pass
SLVT share                      54 of 45,036 cells (0.1%)                   pass
clock arrivals, SS, extracted   registers 453.0 / 484.1 / 520.6 ps,         pass
                                spread 67.5; memories spread 34.4
clock arrivals, FF, extracted   registers 241.9 / 266.2 / 304.2 ps,         pass
                                spread 62.4; memories spread 25.7
spare cells                     2.52% of cell area, 1,170 gates, 117        fail
                                flops; 39 spare flops outside the chains
==============================  ==========================================  =======

The spare check fails on 39 spare flops that are on no scan chain in the
routed tile, although the placement-time check counted every scan flop on a
chain. The cause was not traced.

Not checked
-----------

The placement of this run has ten spare flops off the scan chains, because
the spare stitching followed the chain through the flop's output net, which
placement repair had buffered. The stitching now uses the flop's own scan
input (commit 6a3803b), which this run predates. The clock skew and
insertion delay of the tree were not measured: the project's script for them
is not written, and ``report_clock_skew`` after the tree reads the root gate's
enable register against the gate, which is not a register-to-register skew.
