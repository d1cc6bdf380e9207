Tile ECO on the routed database
===============================

The routed tile of run tile-route-2 missed setup by 54.0 ps at SS and hold by
5.5 ps at FF, had 111 pins over the 0.32 ns slew limit and four M4 spacing
violations. ``make tile-eco`` repairs it on the routed database
(``flow/scripts/tile_eco.tcl``) and writes the flow variant ``eco``, whose
final report, GDS, extraction of each corner in a session of its own, views
and sign-off files follow from it. Every slack below rests on the
typical-only SRAM view with a 10% derate and is an estimate.

One round reads ``base/6_final.odb`` with the SPEF of the slow and the fast
corner, removes the fillers, and repairs slew, then setup, then hold with a
margin of 10 ps at both corners, since flat timing reads hold inside a block
4 to 6 ps worse than the block alone. New and resized cells are legalized
while every other cell is locked. The wires of every net whose pins were
added, removed, resized or moved are taken up, with those of the four crowded
memory pins, and the global and detailed router route them again. Fill and
the supply connections follow. The round ran at four threads.

Run tile-eco-1
--------------

The first round repaired setup by sizing alone (23 cells: 5 up, 18 to a
faster Vt, one pin swap), added 813 hold buffers on 747 endpoints, most of
them shift paths, and 15 slew buffers. Detailed placement moved 847 cells by
9.4 um at most. 885 routed nets were taken up. The router went from 4,488
violations after its first pass to 7 after the fourth and to the same four
M4 spacings after the seventh, which stayed through all 64 passes.

The extracted report of the new database, one corner a session::

    == slow, extracted
    worst slack max -4.10
    tns max -19.50
    == fast, extracted
    worst slack min 9.51

and ``signoff run --only slack,electrical,routing,drc,parasitics`` agreed::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.004095 ns (at least 0), u_table/created_entry_q[3]$_DFF_P_/QN
            to u_ctx/g_context[7].row_q[4]$_DFFE_PP_/D; 7 of 11232 endpoints miss, by 0.0195 ns in all
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 93 pins over; worst g_node_bank[3].u_arb/_0741_/A2 1.091 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 4 in routing/violations.txt
    PASS  drc          3 of 3 items passed
    PASS  parasitics   3 of 3 items passed

Two causes were found. The round's repairs see no wire on the nets that they
create, so a slew buffer that repair added to ``u_table`` (``load_slew10026``)
cost the path above 4 ps once extracted. And 92 of the 93 slew misses are the
loads of one net, ``g_node_bank[3].u_arb/_0347_``, which an INVx1 drives over
30 fF of wire to two groups of loads 40 um apart. Its driver pin meets the
limit, and repair_design, which estimates the net from its pins, found no
fault there and left it as it was.

Run tile-eco-2
--------------

The second round splits every net whose loads miss the slew limit under the
routed parasitics: the loads over 90% of the limit are grouped in 20 um
buckets, each group gets a BUFx4 at its centre, and one more BUFx4 beside the
driver takes the net, so that the INVx1 no longer drives the long wire. On
the routed database this put 63 buffers on 18 nets. It then repairs setup to
a margin of 10 ps. The router's pass count is held at 12, since the count of
tile-eco-1 had reached its floor of four by the seventh pass and the last 57
passes took 40 minutes.

The split cured the arbiter's net but broke the write-back table. Its slew
nets there, which repair_design had buffered well in tile-eco-1, now hang on
a BUFx4 beside the driver that feeds the group buffers (``eco_split_59`` has
46 fF and 154 ps of slew), and the group buffers add about 200 ps each. The
repair saw +10.5 ps before routing, as none of these new nets had wires::

    == slow, extracted
    worst slack max -136.30
    tns max -8687.13
    == fast, extracted
    worst slack min 9.60

    FAIL  slack   fail setup/func/SS: -0.1363 ns (at least 0), u_table/created_entry_q[3]$_DFF_P_/QN
          to u_ctx/g_context[7].row_q[5]$_DFFE_PP_/D; 112 of 11232 endpoints miss, by 8.687 ns in all

40 pins stay over the slew limit at SS, all in ``u_table``, five of them the
inputs of group buffers. The arbiter's 92 loads are within it. The sign-off
run on this database read the same: slew 40 pins over at SS (worst
``u_table/eco_split_1110026/A``, 0.3667 ns) and 3 at TT, routing the same
four M4 spacings, drc and parasitics pass. The flow's
script went back to the round of tile-eco-1, which is the better database.
A third round was not run for lack of time. It would split only the nets
whose driver pin meets the limit while their far loads miss it, which is the
arbiter's net alone, and leave the rest to repair_design as in tile-eco-1.

Results
-------

==========================  ===============  ===============  ===============
figure                      tile-route-2     tile-eco-1       tile-eco-2
==========================  ===============  ===============  ===============
setup WNS, SS (ps)          -54.0            -4.1             -136.3
setup TNS, SS (ps)          -5,405 (293)     -19.5 (7)        -8,687 (112)
hold WNS, FF (ps)           -5.5 (63)        +9.5             +9.6
slew pins over, SS          111              93               40
router violations           4                4                4
cells added                                  828              876
cells resized                                23               37
design area (um2)           14,462           14,524           14,528
run time                    detailed route   107 min, of it   68 min, of it
                            71 min (8        84 in detailed   48 in detailed
                            threads)         route            route
==========================  ===============  ===============  ===============

The four M4 spacings
--------------------

Each node bank stands directly on its leaf bank. The node bank's lowest pin
(``rd_out[0]``, which carries ``node_link_data[0]``, ``[9]``, ``[18]`` and
``[27]``) is an M4 shape 48 nm above the macro's lower edge, and the leaf
bank's M4 obstruction covers the whole macro up to that edge. The M4 spacing
table of the technology LEF asks 72 nm between a wide shape and a minimum
one. The router reports the 48 nm gap between the pin itself and the
obstruction (``bbox = (17.2360, 75.8400) - (17.2600, 75.8880) on Layer M4``),
so no route of the net can remove it, as tile-eco-1 showed. The fix belongs
to the floorplan: the leaf banks must stand at least one M4 pitch (48 nm)
lower, which moves every cell and wire and needs the flow from the floorplan
on. ``tile_macros.tcl`` now places each leaf bank at least one M4 pitch
below its node bank, on the pitch; run tile-route-3 below took it.

Not checked
-----------

Only the sign-off checks named above were run on the ECO databases. Antenna,
LVS, IR drop, power, structure, equivalence and the gate-level benches were
not rerun after the 828 new cells. The project's own checks (scan shift,
SLVT share, clock arrivals, spare cells) were not rerun either, and the hold
buffers on the shift paths are not yet covered by a scan shift simulation.
The DRC deck ran on 41 of the die's 204 windows, as sign-off draws them.

Runs tile-route-3 and tile-eco-3
--------------------------------

The tile flow ran again from synthesis (``make tile-views`` in a separate
build, same RTL) with two changes: the leaf banks one M4 pitch lower, and an
ECO step that upsizes, after legalization, any driver still over 90% of the
0.32 ns slew limit on its extracted parasitics. Detailed routing of
tile-route-3 took 58 minutes at 8 threads and ended with no violation; the
ECO round found no memory pin within the wide-metal spacing of another
memory, and its router ended with no violation either.

==========================  ================  ================
figure                      tile-route-3      tile-eco-3
==========================  ================  ================
setup WNS, SS, extracted    -80.7 ps          -43.4 ps (215
                            (TNS -10.1 ns)    endpoints, TNS
                                              -3.09 ns)
hold WNS, FF, extracted     -18.5 ps          +9.6 ps
router violations           0                 0
slew, SS (sign-off)         not run           100 pins, worst
                                              0.442 ns
design area (um2)           14,455            14,556
==========================  ================  ================

The round resized 52 cells for setup (6 up, 46 to a faster Vt), added 16
slew buffers and 1,361 hold buffers on 947 endpoints, and upsized one
driver: the arbiter's ``g_node_bank[3].u_arb/_0628_`` from INVx1 to INVx3,
which took its loads from 1.0 ns to 0.442 ns, still over the limit. The
round now scales the new drive to the slew (80% of the limit), which has not
run. Setup before routing read +0.15 ps on the extraction with the new nets
bare; the extracted result is 43 ps worse, most of it on node bank 0's read
data into the write-back table, as in tile-route-2.

``signoff run signoff/vds_tile.toml --record`` on tile-eco-3 (separate build,
commit 0dc3363): see the sign-off table in the README and
``runs/signoff.csv``. The routing check passes; the verdict counts the old
routing row of ``signoff/pending`` as a failure, since nothing failed under
it any more, and the row is removed.

The project's scan shift simulation on the tile-eco-3 database passes: 4
chains of 1,331 to 1,335 flops, 5,331 of 5,331 scan-capable flops on chains
(``make scan-sim-tile`` with ``VDS_CHECK_TILE_DB`` set to it). Its SLVT share
is 0.3% (117 of 46,355 cells, ``make slvt-share-tile``).

The layout is in ``runs/vds_tile_eco3.png``. The top was not rebuilt on
these views: run top-route-7 and its sign-off use the views of tile-route-2.
