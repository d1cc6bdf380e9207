Spare flops on the scan chains
==============================

After global placement, ``spares.tcl`` puts each spare flop in the chain
just ahead of its nearest scan flop. The spare takes that flop's scan input
net, clock net and scan enable, and drives the flop's scan input from its own
``QN``. The spare check (``make spare-check``) then counts every spare flop
that is on no chain.

Cause
-----

On the routed tile of run tile-route-2 the check reported 39 of the 117 spare
flops outside the chains, while the scan shift simulation of the same
database found all 5,331 scan flops on the four chains. A trace of each chain
from its scan output back to its scan input, through scan flops, buffers and
inverters, found every spare flop on a chain in the placed, clock-tree and
routed databases of that run.

The check judged a spare flop by its two nets only. Its scan input had to be
driven by a ``QN`` and its ``QN`` net had to reach a scan input directly. A
buffer on either link read as a break. Placement repair buffers long chain
nets before the spares go in, and hold repair puts buffers on shift links
after the tree, so the count grew from stage to stage:

==============================  =========  ==========  ======
tile-route-2 database           placed     clock tree  routed
==============================  =========  ==========  ======
spare flops read as off chains  13         35          39
placement buffer ahead          13         12          12
hold buffer ahead                          7           12
hold buffer behind                         17          21
spare flops on a traced chain   117        117         117
==============================  =========  ==========  ======

A spare can have a buffer on both links, so the rows add up to more than the
count. The stitching in the place stage was right, and it was not changed.

Fix
---

The check now traces every chain from ``scan_out[k]`` back to ``scan_in[k]``
through scan flops, buffers and inverters, as the floorplan check and the
scan simulation do, and counts a spare flop as chained only if it lies on a
chain that reaches its scan input port. A broken chain therefore leaves all
of its spares outside. The check's test has a new broken copy (``unchained``)
in which one spare flop's output loads are moved onto its scan input net, and
the check must fail it.

The test's ``root_bare`` copy removed only the two clusters placed for the
root gate. Two clusters of the even grid also lie within 8 um of the gate,
so the site check passed that copy and the test failed. The copy now loses
every spare within 20 um of the gate.

======================================  ===================================  ===================================
check on tile-route-2                   before                               after
======================================  ===================================  ===================================
flops in a scan chain, placed           FAIL, 13 outside                     ok, 0 outside
flops in a scan chain, clock tree       FAIL, 35 outside                     ok, 0 outside
flops in a scan chain, routed           FAIL, 39 outside                     ok, 0 outside
spare check test, routed                routed tile fails, root_bare passes  routed tile passes, five copies fail
======================================  ===================================  ===================================

The chains have 1,331, 1,334, 1,336 and 1,330 flops in all three databases,
and the scan shift simulation passes on the placed and the routed database
(4 chains of 1,330 to 1,336 flops, 80 bits judged at each output).

Run spares-place-1
------------------

The tile's place stage was run again in a build folder of its own, with the
synthesis and floorplan of tile-route-2 and the place-stage scripts
unchanged. It wrote a placed database identical to that run's (same SHA-256),
with the same spares line in its log::

    spares: 117 clusters (113 spread on a 9.0 um grid, 4 near root emission),
      1170 gates, 117 flops, 146.7 um2, 2.72% of 5390.0 um2

The corrected check (``make spare-check-placed``) passes it with every spare
flop on a chain, and the four chains have 1,331, 1,334, 1,336 and 1,330
flops, within six of each other. The scan shift simulation passes (4 chains
of 1,330 to 1,336 flops, 5,331 of 5,331 scan flops on chains). The placement
report gives +50.9 ps of setup slack at SS with ideal clocks, -2.6 ps of hold
and 5,536.7 um2 of cells.

ECO edit
--------

``tile_eco_spares.tcl`` is an edit for the tile's ECO round on a routed
database. It traces the chains, and for each spare flop on none of them it
takes the nearest chained flop on the spare's own clock leaf net. Only if the
leaf has none does it take the nearest chained flop elsewhere, with a note in
the log. The spare goes in just ahead of that flop. It takes the flop's scan
input net, with any hold buffer on it, and the flop's scan input moves to the
spare's ``QN`` net. The spare's scan enable moves to the flop's enable net.
Every net whose pins changed is appended to ``::vds_eco_nets``, which the
round destroys and reroutes. The edit routes nothing and moves no cell.

Each inserted flop turns its chain's inversion over, because the scan flop
has only ``QN``. The edit reports each chain's length and inversion before
and after, and the chain table is written from the edited netlist, as for
any other layout.

Run spares-eco-test-1
---------------------

``make spare-eco-test`` took a copy of the routed database of tile-route-2,
took all 117 spare flops off their chains by the test's ``unchained_all``
change, ran the edit in a scratch OpenROAD session from inside a procedure,
and wrote the result as a scratch database under ``build/``. Its nets are not
routed. The scan simulation reads only the netlist written from it.

===============================  ==========================  ===========================
figure                           copy before the edit        after the edit
===============================  ==========================  ===========================
spare check, flops in a chain    FAIL, 117 outside           ok, 0 outside
chain lengths                    1,303, 1,304, 1,303, 1,304  1,333, 1,333, 1,335, 1,330
spares on their own leaf                                     117 of 117
nets listed for the round                                    376
scan shift simulation                                        PASS, 4 chains of 1,330
                                                             to 1,335 flops
===============================  ==========================  ===========================

The test's log shows the edit's lines, for example::

    eco spares: spare_emission_116_0 joins chain 3 ahead of u_walk/div_zsum\[12\]$_DFFE_PP_,
      0.6 um away on same leaf net clknet_leaf_280_root_clk
    eco spares: chain 1 1304 to 1333 flops, invert 0 to 1
    eco spares: 117 of 117 loose spare flops stitched, 377 nets to reroute

The test's own procedure listed one net before the edit, so the edit's last
line counts 377. Of the 376 nets the edit added, 61 are scan-enable leaf
nets, since a spare's new neighbour can hang on another leaf of the enable
tree than its old one. On the unedited routed database the edit finds every
spare flop on a chain and lists no net.

With the line that moves the later flop's scan input taken out of the edit
(and its closing self-check with it), the same test failed: the spare check
found the spares still outside, while the scan simulation passed with 5,214
of 5,331 scan flops on chains. At that run the simulation judged the
chains and only counted the flops left off them; it now fails on any flop
off the chains other than a synchronizer first stage (test case
``flop_bypassed``), so both checks catch a loose spare.

The edited copy was neither routed nor timed. Hold on the new links, from a
spare to a flop about a micron away on the same leaf, is left to the hold
repair of the ECO round.
