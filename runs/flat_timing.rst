Flat timing across the tile edge
================================

The top is signed off with the tile as a Liberty view, so its slack leaves
out the paths inside the tiles and times the paths across a tile edge
against the view's arcs. ``scripts/flat_timing.sh`` times both levels flat
in OpenSTA, one corner and one mode a run. It links ``vds_top`` against the
tile's netlist, so that the eight instances of ``vds_tile`` are expanded,
reads the top's SPEF and then the tile's SPEF once for each instance with
``read_spef -path``, and reads the top's SDC of the mode with propagated
clocks. The same script first times the tile alone (its own SDC and SPEF)
and the top alone (the tile's timing view), and prints the flat figures
beside theirs in three classes: paths inside one tile, paths across a tile
edge, and the top's own paths between its registers and ports.

A run passes only when setup and hold WNS are at least 0 and the inputs are
whole. Every SPEF warning must be explained, and every driver that reaches
a load must be annotated in full. In the functional mode the case values of
``scan_en`` and ``test_mode`` must reach the scan enable of every scan flop
and the test enable of every clock gate, in each tile copy as in the top (in
the top alone, the two pins of each tile view), or the run fails. The held
scan enables select D, but the scan flops' unconditional SI checks stay in
force, as they do in the functional mode of sign-off. Each class therefore
also gives its count of scan-input endpoints and the worst slack of the
other endpoints. The make targets are
``flat-timing-CORNER-MODE`` (``slow`` or ``fast``, ``func`` or ``shift``),
``flat-timing-slow``, ``flat-timing-fast`` and ``flat-timing``, on the final
results of both levels in ``build/`` unless ``VDS_FLAT_*`` names other
files.

Runs
----

No routed tile exists yet. Run flat-nospef-1 took the routed top of run
top-route-6 and the tile's netlist from its global-route database, with the
tile SPEF at its default place, and failed as it must::

    flat-timing FAIL: tile session: no file at .../vds_tile/base/vds_tile_slow.spef
    (VDS_FLAT_TILE_SPEF)

Run flat-estimate-1 took the same netlists with tile parasitics estimated
from the global route of run tile-route-1 (``write_verilog`` without the
physical-only cells, then ``estimate_parasitics -global_routing -spef_file``
on ``5_1_grt.odb``). It was given ``VDS_FLAT_TILE_ESTIMATE``, so no corner
can pass, and every figure below is an estimate. The SRAMs have a typical
view only, with a 10% derate at both levels.

Setup and hold WNS in ps, flat and alone, run flat-estimate-1:

==========  ======  ===========  ===========  ===========  ===========
class       check   slow, flat   slow, alone  fast, flat   fast, alone
==========  ======  ===========  ===========  ===========  ===========
inside      setup   +16.4        +16.4        +391.2       +391.2
inside      hold    +3.5         +3.4         +4.7         +4.7
across      setup   -28.4        +277.0       +250.8       +389.3
across      hold    -231.3       +12.5        -168.2       +0.3
top         setup   -327.0       -58.2        +130.1       +352.8
top         hold    -303.9       -23.7        -165.9       -20.9
==========  ======  ===========  ===========  ===========  ===========

"Alone" is the tile alone for the inside class and the top alone for the
other two. The functional mode is shown; the shift mode is in the table
below. The slow functional run took 13 minutes and 6.7 GB, the fast one 10
minutes.

Cause
-----

The tile's registers are clocked about 400 ps after the top's. The top's
tree balanced the tile clock pins to an insertion delay of 0, as the placed
views give it, while the tile's own tree adds 430 to 470 ps from its pin to
the registers. A tile register of the hold report reads::

    436.0 ^ clock_trunk_column0_tiles/Y (BUFx24_ASAP7_75t_L)
    460.4 ^ u_tile0/clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)
    ...
    866.5 ^ u_tile0/u_out_queue/tail_q[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

Spine registers then launch into the tiles' port registers far ahead of
their capture edge::

    u_tile7/u_out_queue/credit_in_q$_SDFF_PN0_/D  982.9  751.6 -231.3 (VIOLATED)
    u_tile0/u_in_queue/beat_data_q[23]$_DFF_P_/D  976.9  763.1 -213.8 (VIOLATED)

The top's class follows from the same skew. Its port delays count from the
register nearest the mean clock arrival, and flat that mean counts the
tiles' registers too: 871.4 ps against 474.8 ps for the top alone at the
slow corner, and the register nearest it is in a tile
(``u_tile2/u_walk/g_stage[9].pointer_q[11]``, 945.1 ps). The stream input
then misses setup at the quantizer (``u_quant/point_data[17]``, -327.0 ps)
and the record output misses hold (``m_axis_tdata[0]``, -303.9 ps).

The fix is the one that the specification gives under Clocks and test. Once
routed tile views exist, the tile pins are balanced to the latest branch
less the tile's insertion delay (``VDS_TILE_INSERTION = view``). Inside a
tile, flat and alone agree within 0.1 ps in the functional mode on the
estimated parasitics.

Apart from timing, no run can pass while nets share their names with
instances. In SPEF a node ``NAME:NUMBER`` is a subnode of net ``NAME`` or a
pin of instance ``NAME``, and OpenSTA tries the instance first. The delay
buffers of the top's clock balance and its trunk buffers drive nets of their
own names (``clock_pad_66``, ``clock_trunk_column0``), and so do the buffers
of the tile's scan-enable tree (``scan_enable_leaf_0``)::

    problem: spef 6_final.spef: 12142 subnodes of 519 nets named like an
    instance were not read, which leaves out their resistors (such as
    clock_pad_66), in vds_top
    problem: spef tile_grt_estimate.spef: 54365 subnodes of 196 nets named
    like an instance were not read, ... in u_tile0, ..., u_tile7
    problem: 2119 drivers have loads outside their parasitic network, such
    as clock_pad_1/Y

OpenROAD reads the top's SPEF the same way (519 drivers partially
annotated), so the top's final report of run top-route-6 timed these clock
nets without their wire resistance. The nets are named in
``top_clock.tcl``, ``top_clock_balance.tcl`` and ``scan_enable_tree.tcl``.
The fix is to name them apart from their buffers and to rebuild both levels
from the clock tree, which was not done in this run.

The outputs ``st_pool`` and ``st_sat`` of each tile are open at the top. The
tile's SPEF names them as ports of nets that have no outer part, which is
reported and not counted as a fault.

Shift mode
----------

In the shift mode both clocks run at 10 ns, so only hold can bind. The
boundary misses fall on the same registers as in the functional mode. Run
flat-estimate-1, WNS in ps:

==========  ======  ===========  ===========  ===========  ===========
class       check   slow, flat   slow, alone  fast, flat   fast, alone
==========  ======  ===========  ===========  ===========  ===========
inside      setup   +9266.8      +9263.1      +9576.9      +9576.3
inside      hold    +39.3        +39.3        +13.4        +13.4
across      setup   +5659.9      +5532.4      +5739.4      +5641.4
across      hold    -231.3       +14.0        -168.2       +22.2
top         setup   +4811.2      +4811.2      +5232.7      +5232.7
top         hold    +27.2        +27.2        +4.6         +4.6
==========  ======  ===========  ===========  ===========  ===========

Each shift run took under 5 minutes.

Checks of the check
-------------------

``make flat-timing-test`` (``tests/flat_timing/run.sh``) was run on the
inputs of flat-estimate-1. Both spoiled inputs fail for their own reason::

    ok   missing fails without the tile SPEF
    ok   cut_net fails: 1 pins are not on the net that the file puts them on
    (such as _41_ on u_tile0/net7357)

Not checked
-----------

No routed tile was timed, so the inside and across figures rest on the
global-route estimate and the placed tile's views, and the 4 to 6 ps of
extra hold inside a block that flat timing can show was not looked for. The
name clash leaves the clock figures of every run here short of their wire
resistance. ASAP7 has one set of extraction rules, so both corners read the
same SPEF. Coupling capacitance is grounded, as OpenSTA reads it by default.

Routed tile and top (flat-routed-1)
-----------------------------------

Run flat-routed-1 times the routed top of run top-route-7 flat with the
routed tile of run tile-route-2, each tile copy with its own extracted SPEF
(``make flat-timing``, the four corner and mode runs). The tile pins were
balanced to the tile's insertion delay, and the nets are named apart from
their cells, so every clock wire now carries its resistance.

==========  ======  ===========  ===========  ===========  ===========
class       check   slow func    fast func    slow shift   fast shift
==========  ======  ===========  ===========  ===========  ===========
inside      setup   -54.0        +314.0       +9276.9      +9580.4
inside      hold    +19.0        -5.5         +38.5        +13.0
across      setup   -82.4        +186.1       +5256.2      +5471.4
across      hold    +52.8        +15.5        +123.2       +27.3
top         setup   -211.1       -50.2        +4967.2      +5287.8
top         hold    -0.0         -19.4        +40.5        +4.6
==========  ======  ===========  ===========  ===========  ===========

The two shift runs pass and the two functional runs fail. The 231 ps hold
miss across the tile edge of flat-estimate-1 is gone: across hold is +52.8
ps slow and +15.5 ps fast. The top's own misses are those of its sign-off
run (the snapshot crossings and the spine stages), and the inside figures
are the tile's own (tile-route-2, before its ECO).

Against each level timed alone, the flat run reads across hold 12.0 ps
worse at the fast corner (15.5 against 27.5 ps) and across setup 109 ps
worse at the fast corner. The worst across setup at the slow corner, -82.4
ps flat against +112.2 ps with the views, is on the scan inputs of the first
flop of two tile chains (``u_tile5/u_in_queue/entry_q[7][2]/SI``). The
functional runs hold scan_en and test_mode at 0, as sign-off does, and the
ASAP7 scan flop keeps an SI check with no condition beside the two that
depend on SE, so OpenSTA times SI at the core period in both. Sign-off's
tile run shows the same: its worst functional hold at FF is an SI pin. The
tile's timing view reads that across-edge SI path about 195 ps better than
flat timing does; at the 10 ns shift period this costs nothing. Each
functional run took 13 to 17 minutes and about 7.4 GB. The repeat of both
functional runs after the script's enable check was added gave the same
figures.
