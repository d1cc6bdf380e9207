Livenza-VDS integration notes
=============================

Livenza-VDS is delivered as the hardened block ``vds_top``, which holds eight
instances of the hardened tile ``vds_tile``. The SoC places ``vds_top`` as one
macro, joins its two clocks, two resets, two AXI4-Stream interfaces, the APB
slave, the interrupt and the scan ports, and feeds its power mesh. The
function of every port and register is given in the interface description.

Hand-off views
--------------

``make signoff`` builds both levels from the repository and judges them, and
``make handoff`` then gathers their views in ``build/handoff/a0`` (revision
A1 goes to ``build/handoff/a1``). Layouts, models and reports are copied, and
the constraints are written from the signed-off databases as described below.
Nothing is rebuilt by the hand-off, and no view is kept in the repository.
The views of ``vds_top`` are those of the database that its sign-off
configuration names. The tile's views are those of the routed tile after its
ECO round, which is also what the top integrates.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - file
     - content
     - corner
     - mode
   * - ``gds/LEVEL.gds``
     - layout of each level
     -
     -
   * - ``lef/vds_tile.lef``
     - abstract of the tile
     -
     -
   * - ``lib/vds_tile_CORNER.lib``
     - timing model of the tile
     - slow, typ, fast
     - ``func``
   * - ``netlist/LEVEL.v``
     - routed netlist of each level
     -
     -
   * - ``spef/LEVEL_CORNER.spef``
     - parasitics of each level, one file a corner
     - slow, typ, fast
     -
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - constraints of each level, each file standing alone
     - slow, typ, fast
     - ``func``, ``shift``
   * - ``timing/LEVEL.MODE.CORNER.setup.rpt``, ``.hold.rpt``
     - worst setup and hold paths of each level alone
     - slow, typ, fast
     - ``func``, ``shift``
   * - ``timing/flat.MODE.CORNER.log``
     - setup and hold across the hierarchy, beside each level timed alone
     - slow, fast
     - ``func``, ``shift``
   * - ``ir/LEVEL.RAIL.rpt``, ``.voltage.csv``
     - static IR drop of ``VDD`` and ``VSS``, and the voltage at every node
     - typ
     - ``func``
   * - ``signoff/LEVEL.report.json``
     - sign-off report of each level, with its verdict and the checksum of
       every input
     -
     -

The slow corner is SS at 0.63 V and 100 C, the typical corner TT and the fast
corner FF. The timing reports, the SPEF and the IR reports come from the
sign-off run, whose extraction has one set of RC rules for ASAP7, so the
three SPEF files of a level carry the same parasitics. The flat timing comes
from the project's own flat timing script on the same databases. The tile's
Liberty views are written one corner a session from its extracted
parasitics and the ``func`` constraints, with the clock source latency set to
zero. The clock pin's driver is not counted into their arcs, so the
integrator adds the real driver and load of each port. Each output has one
clock-to-output arc, the late path timed without derates (OpenSTA's
``write_timing_model`` sets them aside), and a timer uses that one arc for
early and late arrivals alike. Timed flat with the tile's parasitics, the
early path is 0.88 (SS) to 0.90 (FF) of the arc, and the late path 1.02 to
1.03 of it. The top's constraints therefore derate the tile's library cell
early by 0.88 and late by the common 1.05; an SoC that reads the views
needs the same early derate, or its hold across the tile's outputs reads up
to 23 ps better than the silicon's.

The constraints are one SDC file for each level, mode and corner, twelve in
each hand-off. Each stands alone: it sources no other file and reads no
variable. The flow's own SDC files give every port budget against the mean
arrival of the clock at the block's registers, which the sign-off timer finds
on the database while it reads them, as the clock pin of the register nearest
that mean (a reference pin). In the hand-off files each of these port delays
is a plain figure against the clock at its port. For an input it is the
budget plus the reference register's clock arrival at that corner, late for
``-max`` and early for ``-min``, as the timer takes them, and for an output
the budget less that arrival. A comment above each clock's port delays gives
the mean arrival, the reference register and its two arrivals. Clocks,
uncertainty, loads, drivers, derates, exceptions and case analysis are those
of the flow's files, including the driver on the clock port that only the
tile's timing views leave out.

The figures hold for the signed-off database with propagated clocks and the
extracted parasitics of its sign-off run at the same corner, and they change
whenever the block's clock tree does. Each file is written in a timing
session of its own with one corner loaded, since OpenSTA mixes the clock
latencies of several loaded corners. Before the hand-off, every file is
checked on its database: the database is timed once with the flow's SDC, read
as sign-off reads it, and once with the hand-off file alone. The worst setup
and hold slack of the paths from each input and to each output, of each port
group (the inputs and the outputs of each clock) and of each path group must
agree within 0.5 ps. The hand-off stops on a file that fails, and also when
the database, a flow SDC or a timing view of the tile is not the file that
the level's sign-off run judged.

OpenSTA leaves out the reference pin of an output delay on a path that ends
under ``set_max_delay`` or ``set_min_delay``, so sign-off times such a path
against the budget alone, while the hand-off files, which hold the arrival in
the figure, give it the reference register's arrival as extra room (late for
setup, early for hold). In the top, a reset input's path to an output in the
``shift`` mode is such a path. The check takes sign-off's figure of each with
that arrival added, and an SoC that needs sign-off's figure for one of them
takes the arrival off.

``MANIFEST.txt`` lists every file with its checksum and source, and the
verdict of each level's sign-off run. The hand-off stops when a file that a
sign-off run judged (a layout, an abstract, a timing model or an SDC) has
changed since that run, so that a stage rebuilt later cannot be handed off
under an earlier verdict.

The memories are ``fakeram_256x128`` and ``fakeram_256x64`` of the ASAP7 kit.
Their Liberty has one timing view, the typical one (218 ps read, 50 ps setup),
which serves every corner. It is derated by 10% early, and late its read and
its checks are scaled to the slow-corner figures of 315 ps and 72 ps (1.445),
while every other cell and net takes 5%. Every
figure that rests on a memory path is therefore an estimate: the tile's
timing models, the timing reports and flat timing of both levels, and the
clock insertion delay of the tile. Their power is the assumed figure given
under Placement and power, so the power and IR-drop figures are estimates as
well. The GDS holds the memories as references only, since the kit has no
layout for them, and the SoC merges their layout.

The flow writes no abstract or timing model of ``vds_top`` yet, so the
hand-off has neither.

The A1 hand-off (``build/handoff/a1``) has the same files, with the A1 tile's
layout, abstract, timing models and netlist, the A1 top's GDS, and the
reports of the A1 sign-off runs. The A1 top's netlist and parasitics are the
A0 top's, which A1 keeps. Its SDC files are written from the A1 databases and
the parasitics of the A1 sign-off runs. It adds ``xor/LEVEL.txt``, the layer
XOR of each level's A1 GDS against A0. The A1 hand-off also has the flat
timing logs of the A1 hierarchy.

Placement and power
-------------------

The block is about 3:2, with the stream input on the west edge, the stream
output on the east edge, APB, interrupt and ``pclk`` on the north edge and the
scan ports on the south edge. Signal routing inside the block uses M1 to M7.
M8 and M9 carry the block's power mesh, and the SoC connects its supplies to
the M9 straps. SoC routing may cross the block only above M9.

The static IR-drop limit of 3% per rail is shared between the levels, 1% in
each tile and 2% in the top. Both shares count from the supply points on the
top's M9 straps, so any drop in the SoC grid ahead of those points comes on
top of them and must be budgeted by the SoC. The memories are assumed
to draw 1.5 mW per node bank and 1.0 mW per leaf bank, 20 mW for the block.

Clocks
------

=========  ========  =========  ========================================
clock      port      period     notes
=========  ========  =========  ========================================
core_clk   ``clk``   1.25 ns    streams, quantizer, tiles, merge
apb_clk    ``pclk``  10 ns      APB slave and interrupt, asynchronous
=========  ========  =========  ========================================

In the ``shift`` mode both clocks run at 10 ns. The two clocks may come from
unrelated sources. Every crossing between them is a four-phase handshake on a
held word, so no phase relation is assumed.

The port budgets count from the mean arrival of the clock at the port
registers, so the block's clock insertion delay is not charged to them: 600
ps of input and output delay on the west stream, 550 ps on the east stream,
4.0 ns on APB and ``irq``. The SoC clock tree must therefore be balanced to
the block's insertion delay at its stream port registers. Each stream
interface's registers stand in one group near their edge on one branch of
the tree. The table gives the late arrival of ``core_clk`` at those
registers from the ``clk`` port, with the constraints' derates and the
flow's extracted parasitics, on the signed-off top of run top-eco2-1
(``make clock-tree-top`` in run signoff-run-3).

=======  ===================================  ===================================
corner   west stream registers (224), ps      east stream registers (117), ps
=======  ===================================  ===================================
SS       832.3 mean, 820.2 to 866.6           860.2 mean, 844.0 to 862.7
TT       636.1 mean, 619.5 to 661.2           655.8 mean, 641.0 to 658.0
FF       521.6 mean, 478.8 to 546.0           535.7 mean, 521.0 to 537.8
=======  ===================================  ===================================

The comments of the hand-off SDC files give the mean arrival of each clock
at all of the block's registers at each corner, which the port budgets count
from.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time,
without a relation to either clock. Each must stay asserted for at least its
minimum length (16 ``core_clk`` cycles, 4 ``apb_clk`` cycles), and they may
be released in either order. Each is synchronized inside the block.

After ``rst_n`` is released the tiles build their free lists, and
``s_axis_tready`` stays low for about 260 cycles until ``STATUS.READY`` is
set. A core reset alone loses the batch in progress and keeps the APB
registers. An APB reset alone returns the registers to their reset values and
leaves the core's configuration and traffic undisturbed.

Start-up and operation
----------------------

#. Release both resets and wait for ``STATUS.READY``. After power-up the
   configuration is undefined until the first commit.
#. Write ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z`` and ``SCALE``, then write 1
   to ``CTRL.COMMIT``. The set applies from the first batch that starts after
   it has reached the core, which ``STATUS.COMMIT_BUSY`` falling shows.
#. Set ``IRQ_ENABLE`` for the events wanted.
#. Send points on the west stream, with ``s_axis_tlast`` on the last point of
   each batch.
#. Take the voxel records and one trailer per batch from the east stream. The
   trailer carries ``m_axis_tlast`` and the batch's accepted, dropped and
   emitted counts, which the counter registers also hold after
   ``BATCH_DONE``.

A batch's records leave only after its last point, and the block can hold
``m_axis_tvalid`` high for as long as the receiver keeps ``m_axis_tready``
low. Back-pressure on the east stream stops the tiles' walks and, once their
queues fill, the west stream.

Test
----

Every flop is a scan flop except the first stages of the synchronizers and
reset synchronizers. The block has 17 chains: chains 0 to 15 on ``core_clk``,
each through two tiles and part of the top, and chain 16 on ``apb_clk``.
``test_mode`` and ``scan_en`` are held at 1 during shift, both clocks run at
10 ns, every clock gate is open through its test enable and every reset
synchronizer is bypassed. The ASAP7 scan flop has only an inverted output, so
a chain inverts its data at every flop whose output feeds the next scan input
directly. The chain lengths and inversions are those of the routed netlist.

Revision A1
-----------

Revision A1 is a metal-only stepping of the tile, with the ports, pins,
outline and power grid of A0. It filters single-point voxels, so the sum of a
batch's emitted counts plus its dropped points falls short of its accepted
points by the number of filtered singletons (interface description, section
Revision A1). Its tiles also close their root clock gates inside a batch
whenever their input queues are empty. A tile reopens its gate two cycles
after a beat, while its input queue takes the beat, so the streams see the
timing of A0. The wake latency awaits the customer's approval.

A1 is built as a metal-only ECO of the routed A0 tile (``make tile-a1``,
views by ``make tile-a1-views``); its top is the A0 top with the A1 tile's
GDS (``make top-a1``), and ``make handoff`` copies the A1 views into
``build/handoff/a1``. The A1 testbench runs every A0 case with the filter's
expected records, the singleton cases and the wake check. The README gives
what of A1 is signed off.

Status of the views
-------------------

The README gives the current status of the design, the commit that its
figures come from, and which sign-off items are open. The views of a
revision are signed off only where ``signoff`` reports SIGNOFF PASS at both
levels of that revision; the README's status table gives the verdict and
run of each level and revision.
