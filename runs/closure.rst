Closure round: tile-route-4 and top-route-8
============================================

This round rebuilt both levels in one chain of the main build: the tile from
synthesis to its routed views (run tile-route-4), then the top on those views
(run top-route-8), with the fixes below in the base flow. A second tile run
in a separate build (tile-route-5) tried the next fixes of the tile. Slack
rests on the typical-only SRAM view with a 10% derate and is an estimate.

Tile
----

Slew on the arbiter net
~~~~~~~~~~~~~~~~~~~~~~~

The 100 slew misses of tile-eco-3 sat on one net of ``g_node_bank[3].u_arb``.
Its driver was an INVx1 whose input a TIELO cell held, so the net was a
constant with 92 loads. The RTL gated the clear request with the bank number
at the instance (``clear_request && (b == 0)``), and synthesis keeps the
arbiter's boundary, so banks 1 to 3 received a tied-off port and kept the
logic behind it. Placement repair leaves a constant net alone::

    Net g_node_bank[3].u_arb/_0347_   Number of loads: 92
    g_node_bank[3].u_arb/_0628__19/L output (TIELOx1_ASAP7_75t_L)
    slew 937.9 ps at placement, 1048.4 ps routed (limit 320)

The arbiter now gates the clear with its own bank parameter, and synthesis
removes the logic in banks 1 to 3. The freeze manifest was rewritten for this
change. Tie cells outside the spares fell from about 20 to 5, and the routed
tile has no slew miss on that net.

Insertion delay and the memories' clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root gate was the wrapper's ICGx1. It drove the root net at 193 ps of
slew, and with the slow edge into the first tree buffer it took about 160 ps
of the insertion. It is now sized to ICGx4 before placement. The memories'
clock pins join the net one buffer above their nearest leaf, since their read
data start the tile's longest paths and their inputs had the larger margin
(36 ps against -43 ps on tile-eco-3).

================================  ==============  ==============
figure                            tile-route-3    tile-route-4
================================  ==============  ==============
latest sink after the tree, SS    528.8 ps        407.8 ps
root gate output slew             193 ps          58 ps
register arrivals, routed, SS     378 to 524 ps   318 to 462 ps
node bank 0 clock, routed, SS     489 ps          405 ps
hold buffers after the tree       2,542           2,080
setup before repair, after tree   -13.5 ps        +2.8 ps
setup, routed, SS                 -80.7 ps        -42.1 ps
================================  ==============  ==============

The own clock check (``make clock-tree-tile`` on tile-route-4) reads the
registers at 363.4 to 461.8 ps, mean 387.6 ps, and the memories at 372.9 to
408.4 ps. The latest sinks are spare flops at the far ends of their leaves.

The routed tile
~~~~~~~~~~~~~~~

Run tile-route-4 routed with no violation in 46 minutes at 8 threads. Its
sign-off (``signoff run --record``) leaves two classes:

- setup -42.1 ps at SS, 170 endpoints, TNS -1.64 ns. The worst path runs
  from ``u_table/same_row_q[0]`` through a BUFx10 with 34 loads and a long
  wire into ``u_ctx``. Setup was +1.3 ps after global routing and fell by
  43 ps in detailed routing.
- 45 shift links miss hold at FF by up to 4.8 ps, all in the south strip
  (``u_in_queue``, ``u_out_queue``, ``u_gate``).
- 30 pins of ``u_table`` over the 0.32 ns slew limit at SS, worst 0.404 ns.

Two ECO rounds on tile-route-4 did not route clean. At the full hold margin
the first took 663 hold buffers for 636 shift links, and the router stopped
at 1,775 violations, most on M2 in the south strip. With the shift links at
the tree stage's 5 ps margin the second took 178 hold buffers, and the router
still stopped at 1,326 violations (shorts and end-of-line spacing among the
new buffers and the table's nets). Neither is taken, and the tile's views and
sign-off read the routed tile as the flow leaves it (variant base).

Next fixes, run tile-route-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The causes above go into the base flow rather than into an ECO round:

- The chains were stitched by location before the tree, so neighbours sat on
  different leaves. They are now ordered again by clock leaf after the tree,
  as at the top: the steps between leaves fell from 3,591 to 697.
- Repair after the tree and after global routing aims 40 ps above zero, the
  loss measured from global to detailed routing.
- Repair after global routing aims 20% under the slew limit.

In the separate build (tile-route-5, from the tree stage of tile-route-4)
setup after global routing read +44.9 ps and hold +5.2 ps. Detailed routing
took 89 minutes at 8 threads, against 46, and ended with no violation::

    == slow, extracted                   == fast, extracted
    worst slack max -16.14               worst slack min -4.43
    tns max -49.51                       tns min -10.19
    worst slack min 5.33

================================  ==============  ==============
figure, routed                    tile-route-4    tile-route-5
================================  ==============  ==============
setup WNS, SS                     -42.1 ps        -16.1 ps
setup TNS, SS                     -1,635 ps       -50 ps
hold WNS, FF                      -4.8 ps         -4.4 ps
hold misses at FF                 45 shift links  5 table words
slew misses over 0.32 ns, SS      30 (sign-off)   none in the
                                                  flow's report
detailed route                    0, 46 min       0, 89 min
================================  ==============  ==============

The worst setup path of tile-route-5 runs from the walk through node bank 0's
arbiter into the memory's write data, the last stage a hold buffer (BUFx2)
driving the memory pin at 164 ps of slew. The five hold misses are words of
the write-back table. The top of this round was built on tile-route-4's
views, so tile-route-5 is not yet taken. Its sign-off was not run.

Top
---

The top's fixes went into the base flow and were judged at global routing
first, in a trial on tile-route-2's views (top-trial-8: setup +8.6 ps, hold
+12.9 ps, no overflow), then in the chain on tile-route-4's views.

- Long nets: after the tree, each repair-buffer tree whose net spans more
  than 120 um and sees more than 250 ps of slew is rebuilt with repeaters
  along the spine and the side strips (lanes across the spine, a repeater
  every 80 um), and only the repeaters are legalized, before global routing.
  On top-route-8, 188 of 310 long trees were rebuilt with 1,452 repeaters.
  A rebuild first destroyed a buffer's output net that carried the port
  ``scan_out[6]``, and OpenSTA then crashed in the metrics step and in the
  SDC writer. Buffers that drive a port now stay.
- ``test_mode`` gets a tree by location like ``scan_en``, a lone pin waiting
  for the next, larger bin: 73 pins, 45 buffers.
- Register clock pins more than 40 um from their leaf buffer get a buffer of
  their own before the tree is balanced: 23 leaf nets split.
- Spares: 51 clusters of eleven cells and a tie on a 25.6 um grid over the
  free rows, 1.40% of the cell area at placement, each spare flop stitched
  ahead of its nearest scan flop. The spare check now traces the top's
  chains through the tiles and counts only spots on rows.

=================================  ===============  ===============
figure                             top-route-7      top-route-8
=================================  ===============  ===============
setup WNS, SS, extracted           -211.1 ps        -40.5 ps
crossings (path delay group)       -211.1 ps        +358.8 ps
hold WNS, FF, extracted            -19.4 ps         -11.9 ps
hold TNS, FF                       -535.5 ps        -211.5 ps
setup after global routing         n/a              +0.4 ps
hold buffers after the tree        7,695            8,249
hold buffers after global routing  243              412
clock delay buffers                939              924
tile clock pins, SS                about 450 ps     523 to 536 ps
detailed route                     0, 63 min        0, 74 min
=================================  ===============  ===============

The worst setup paths end in the quantizer's adder words
(``u_quant/gen_axis[1].sum_word[29]``, -40.5 ps) and the merge's pick data
(-24.0 ps). The worst hold path ends at ``u_quant/head_data[28]`` (-11.9 ps),
among the west gates, whose registers are clocked at 791 to 893 ps against a
mean of 877 ps.

The tile's insertion fell from 431 to 359 ps in its slow view, but the top
balances every branch to its latest one, and that is a branch of its own at
about 880 ps. The tile pins were therefore delayed to 523 to 536 ps, and the
delay and hold buffers did not fall. Finding and shortening that branch is
the next step for the top's hold buffers.

DRT-1231 did not occur in the base route. It stopped only the ECO routes of
the previous round, which no longer run.

Static IR drop
--------------

The flow's final report and sign-off disagreed on the routed top of
top-route-7: 50.3 mV (7.98%) against 6.35 mV (0.91%) on VDD. The tile's
Liberty carries no power, so the flow's analysis gave the tiles no current,
and it charged the quantizer 48.7 mW from default activity (2.1 mW with the
workload's). Sign-off loaded 299.8 mW into the tiles from the tile's own
power run. Both fed the grid over the whole length of every M9 strap.

The specification feeds the block at points, one every 86.4 um on each M9
strap. Fed there, with sign-off's currents at TT and 0.70 V, the same grid
dropped 16.1 mV (2.30%) on VDD and 14.4 mV (2.06%) on VSS, over the top's
2.0% share. Most of it is taken as the tiles' current spreads from the points
through M9 (9.7 mV) and M8 (2.1 mV). Studied on the floorplan with the tiles'
currents:

=====================================================  ===========  ===========
grid                                                   VDD          VSS
=====================================================  ===========  ===========
as built on top-route-7                                2.29%        2.05%
M9 2.0 um wide                                         2.08%        1.92%
M8 each rail every 5.4 um, 1 um spacing                1.42%        1.66%
both (now in the flow)                                 1.34%        1.55%
=====================================================  ===========  ===========

The grid script now builds the last row, the sign-off configuration of the
top takes the specification's feed points from a generated include
(``make feed-points``), and ``make feed-points-check`` fails when the built
grid no longer gives those points. The study also found that straps over
1 um wide need 1 um of spacing, which the old 0.4 um spacing of M8 and M9 did
not give. The sign-off figures of this round are in the README.
