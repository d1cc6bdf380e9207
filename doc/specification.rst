Livenza-VDS specification
=========================

Livenza-VDS is the octree voxel downsampler of the lidar mapping SoC. Points
enter on a 128-bit AXI4-Stream, are quantized to a grid of 2,048 voxels per
axis and are steered by their root octant to one of eight tiles. Each tile
inserts its points into a ten-level pointer-linked octree held in four node
banks and four leaf banks. When a batch ends, every tile walks its tree depth
first, divides the sums by the counts, emits one centroid record per occupied
voxel and frees the tree. A round-robin merge returns the records, followed by
one trailer per batch, on a second 128-bit AXI4-Stream.

The block runs at 800 MHz (1.25 ns) on ``core_clk`` and 100 MHz on the
asynchronous ``apb_clk``. It is built on ASAP7 as a top level ``vds_top`` with
eight instances of one hardened tile ``vds_tile``. Ports, registers and record
formats are given in the interface description (doc/interface.rst); this
document covers the function, the pipeline, the floorplan and the clocking.

Function
--------

Quantization
~~~~~~~~~~~~

A point carries signed Q16.16 coordinates in metres. With the committed
origin ``o`` (Q16.16) and scale ``s`` (unsigned Q8.16, voxels per metre), the
voxel coordinate of each axis is ``v = (p - o) * s``, a signed fixed-point
value with 32 fraction bits. Its integer part is the voxel index and the top
five bits of its fraction are the position inside the voxel. A point whose
index on any axis is below 0 or above 2,047 is out of the grid. It is dropped
and counted as a grid drop.

Bit 10 of the three indices selects the tile (tile number
``x[10] + 2*y[10] + 4*z[10]``). Bits 9 to 0 are the tile's local index.

Octree
~~~~~~

A tile holds one tree per batch over its local grid of 1,024 voxels per axis.
The node at level 0 is the root, a row of node bank 0. A node at level ``L``
selects its child by octant
``c = x[9-L] + 2*y[9-L] + 4*z[9-L]``. The children of a level-9 node are
leaves, one per voxel. A path from the root therefore reads ten nodes.

A node word holds eight child pointers of 16 bits, slot ``c`` in bits
``16c+15`` to ``16c``. A pointer is a valid bit (bit 10), the bank (bits 9
and 8) and the row (bits 7 to 0). Bits 15 to 11 are written as zero. In a
level-9 node the pointer names a leaf bank and row.

A leaf word holds the point count (bits 7 to 0), the intensity sum (bits 23
to 8) and the sums of the x, y and z positions inside the voxel (13 bits each,
bits 36 to 24, 49 to 37 and 62 to 50). Bit 63 is zero. The widths hold 255
points of the largest values, so no sum overflows. A point that arrives at a
voxel whose count is 255 is dropped and counted as a saturation drop.

Free lists
~~~~~~~~~~

Every node bank and every leaf bank has its own free list, threaded through
the free rows. A free node holds the next free row in slot 0 (valid bit and
row). A free leaf holds it in bits 8 to 0 (bit 8 valid). The list keeps its
head and a ready queue of two rows in registers. A row enters the ready queue
only after its own link has been read, and only rows of the ready queue are
handed out. Link reads never take data from the write-back table, because a
free row has no entry there. A list has at most one link read in flight,
because the next head is known only from its data. The data returns in the
cycle after the grant, and the row then enters the ready queue while the head
takes the link.

The walk pushes the rows that it frees onto the same lists while the next
batch allocates from them. A push writes the current head into the freed row
and makes that row the head. A push and a link read of one list never share a
cycle, because both use the list's bank. A node push is also never issued in
the cycle in which the link data of its list returns. Such a push would link
the freed row to the head that the data is about to replace, and the list
would lose the freed row and hold the old head twice. The walk issues that
push in a later cycle. A leaf push always follows the walk's own read of the
same leaf bank in the cycle before, and the walk holds that bank, so no link
read of a leaf list is in flight at a leaf push.

A list is empty when its ready queue is empty, its head is null and no link
read is in flight. While a walk is running, a list is never reported empty
(see Insertion).

After the core reset each list is built by writing every row of its bank
with a link to the next row (256 writes per bank, all banks in parallel).
Row 0 of node bank 0 is written as the empty root of the first batch instead.
Until this is done the tile keeps ``st_ready`` low and the top keeps
``s_axis_tready`` low.

Insertion
~~~~~~~~~

The tile keeps ``CONTEXTS`` descents in flight. A context holds one point, its
level and the pointer of the node that it reads next. A level step is two
cycles: issue (the bank arbiter grants the read and the SRAM takes the
address) and read (SRAM data, bypass from the write-back table, octant select
and null test, context update). Without bank contention a level that
allocates nothing takes two cycles.

In the read cycle, the step takes one of these outcomes:

========================  ====================================================
outcome                   action
========================  ====================================================
child present, level < 9  the context moves to the child and requests again
child present, level 9    the point and the leaf pointer enter the leaf unit
child null, all granted   the allocation commits (below)
list empty, no walk       the point is dropped and counted as a pool drop
anything missing          the word is discarded and the whole step repeats
========================  ====================================================

An allocation commits only when, in the same read cycle, the target free list
has a ready row, the write-back table can take the parent's new word and (for
a node) the new all-null node, the leaf unit can take the point (for a leaf),
and no other read stage commits an allocation or a leaf entry. The parent's
new word is the word that this read cycle selected, after the bypass, with
the one slot set. If any of these is missing, nothing is written and the
context issues the same step again. A word read in an earlier cycle is never
written back, so two contexts that allocate different slots of one node both
keep their children.

A new node at level ``L`` is taken from node bank ``(L + c) mod 4``, where
``c`` is its octant in the parent, so the levels and the space spread over
the four banks. A new leaf is taken from leaf bank ``c mod 4``. A point that
finds its list empty is dropped. Nodes that it has already allocated stay in
the tree and are freed by its batch's walk.

While the walk of the previous batch is running, an empty list counts as a
missing row and the step repeats, because the walk is still returning rows to
that list. A point is dropped only if its list is still empty once that walk
has ended. A batch can therefore use every row that its own tree does not
hold, whatever the timing: 255 rows of node bank 0 besides its root, and 256
rows of every other bank. The wait always ends, because no access of the walk
waits for a context. Once a batch needs more rows of a bank than remain, which
of its points are dropped depends on the order in which contexts reach the
last rows, as between the contexts of one batch without a walk. The sum of the
counts in a batch's records and its drops still equals its accepted points.

Write-back table
~~~~~~~~~~~~~~~~

The write-back table holds node words that are not yet in their bank, at most
one entry per row and eight entries in all. A read cycle compares its bank and
row with every valid entry and takes the entry's word in place of the SRAM
data. An allocation updates the parent's entry in place, or takes a free entry,
and enters the new node as all-null. An entry is written to its bank when the
bank's arbiter grants its write. It leaves the table at the end of that cycle,
unless an allocation updated it in the same cycle, in which case it stays and
is written again later. Because the SRAM reads the new word from the edge
after a write, a read issued after the write cycle needs no bypass.

Bank arbitration
~~~~~~~~~~~~~~~~

Each node bank and each leaf bank has a single port and one arbiter, which
grants one access a cycle, in this order:

#. free-list initialization writes (after reset only)
#. the walk
#. the clear of the next batch's root (node bank 0, once a batch)
#. write-back drains when the table holds six or more entries
#. free-list link reads when that list's ready queue is empty
#. context reads (node banks) or leaf-unit accesses (leaf banks), rotating
   among requesters
#. other write-back drains
#. other link reads

The walk chooses among its own reads and writes first (see Batches and the
walk) and takes each bank that it needs in that cycle. It comes ahead of the
insertion because contexts of the next batch can wait for rows that only the
walk returns, while nothing in the walk waits for a context, the write-back
table or the leaf unit. The walk and the next batch's insertion use disjoint
rows, so the order between them matters for throughput only.

Leaf unit
~~~~~~~~~

The leaf unit takes points with their leaf pointer in order through a
four-entry queue. For each it reads the leaf, adds the point and writes the
leaf back, forwarding the new word to a following point of the same leaf. A
point that allocated the leaf enters as a new leaf, which is written with
count 1 and the point's values without a read. Because the allocating point
enters the queue in the same cycle in which the leaf pointer enters the
write-back table, every later point of that voxel is behind it in the queue.
While a walk runs, the leaf unit serves the next batch and leaves each leaf
bank to the walk in the cycles in which the walk uses it. The two never touch
the same leaf, because a leaf belongs to one tree.

Batches and the walk
~~~~~~~~~~~~~~~~~~~~

``s_axis_tlast`` marks the last point of a batch. The spine beat of that
point also carries the batch-end marker to every tile, so a batch end costs
no cycle of the stream. If the last point is out of the grid, the beat
carries the marker alone. The tile that takes the last point loads it before
it acts on the marker. A tile holds up to two trees: the tree of the
batch that it walks and the tree of the batch whose points it inserts. Each
tree has its own root in node bank 0. After reset the root is row 0.

A tile that takes the marker of batch N from its input queue stops loading
contexts. It waits until every context, the leaf unit and the write-back
table are empty, so that tree N is wholly in the banks, and until the walk of
batch N-1 has ended and its ``vx_last`` beat has entered the output queue.
It then pops the marker, starts the walk of tree N and takes the root of
batch N+1 from the ready queue of node bank 0. The new root is written
all-null, and contexts load points of batch N+1 from the cycle after that
write. If node bank 0 has no ready row, loading waits until the walk has
freed one. The walk of N and the insertion of N+1 then run side by side. They
meet only on the bank ports (see Bank arbitration) and on the free lists (see
Free lists), because the write-back table and the leaf unit hold entries of
batch N+1 alone. The walk's reads take no data from the write-back table,
since every entry there belongs to the tree of batch N+1. The marker of batch
N+1 is popped only once the root of batch N+1 has been written, so a walk
never starts on a root that still holds its free link.

The walk goes depth first, in ascending octant order at every level, so its
records leave in Morton order. It keeps a ten-entry stack of node words. For
each leaf it reads the sums, sends them to the divider, writes the leaf's link
and pushes it onto its free list. For each node, the root included, it writes
the link and pushes the row once all its children are done. Children of
pending subtrees are read ahead across the four banks while the divider works.
In each node bank the walk takes its root read first, then its free writes,
then its child reads from the deepest level up. A leaf's link is written in
the cycle after its read, on the same bank. Since every walk frees its root
and every batch takes a new one, node bank 0 holds one root for each tree and
a batch loses no row to the root of another.

The divider computes the three position means and the intensity mean as
``floor(sum / count)`` in eight cycles. When the walk ends, the tile sends its
``vx_last`` beat, which carries the batch's pool-drop and saturation-drop
counts of that tile, 32 bits each. The drop counts of batch N are taken
when its walk starts and held until its ``vx_last`` beat has entered the
output queue, so a drop of batch N+1 during the walk of N is counted in
batch N+1.

Merge and trailer
~~~~~~~~~~~~~~~~~

The merge takes voxel records from the eight tiles in rotating order and adds
bit 10 of each index from the tile number. Once it has taken a tile's
``vx_last`` it takes nothing more from that tile until it has formed the
batch's trailer. The trailer follows the last tile's ``vx_last`` and carries
``m_axis_tlast``. The quantizer's per-batch counts (accepted points, grid
drops) wait in a four-entry queue until their trailer has transferred on
``m_axis``. While that queue is full, ``s_axis_tready`` stays low at the
first point of a batch. A trailer that waits for ``m_axis_tready`` therefore
still holds its entry.

Configuration
~~~~~~~~~~~~~

Software writes the origin and scale registers and then sets the commit bit.
The four words cross to ``core_clk`` as one held word by a four-phase request
and acknowledge. The quantizer applies a set that has arrived from the first
point of the next batch that starts after its arrival, so a batch never uses
parts of two sets. When the core leaves reset it requests the last committed
set again, repeating the request until a set arrives, and uses origin 0 and
scale 1.0 until then. The APB side answers every request from the held word,
which has no reset and keeps the last committed set through both resets. After
power-up the held word is undefined until the first commit, so software must
commit a set before the first batch.

Throughput
~~~~~~~~~~

One point per cycle spread over the eight octants needs 0.125 points per cycle
per tile. A point whose path exists costs ten node reads, 2.5 cycles of the
four banks. A point that opens a path at the root costs ten reads, one parent
rewrite, nine new nodes (one drain write each) and nine link reads. With
``CONTEXTS`` descents in flight and a level step of two cycles, a descent of
ten levels plus the leaf entry takes about 22 cycles, so eight contexts carry
about 0.36 points per cycle per tile when the banks do not conflict.

A tile inserts the next batch while it walks the last one, so a batch end
stops its input only while the contexts, the leaf unit and the write-back
table drain and the next root is cleared. That takes about 30 cycles, and the
16-entry input queue covers 128 stream points, so the stream does not stop.
The marker of batch N+1 is taken only after the walk of batch N has ended.
A tile with ``V`` voxels in batch N walks for about ``8 V + 12`` cycles (the
first path's dependent reads and the hand-off of ``vx_last``), and batch N+1
reaches its marker after ``P`` stream cycles for a batch of ``P`` points.
Over a run of back-to-back batches the stream keeps one point per cycle while
the walk stays within ``P`` cycles in every tile on average. The input
queue's 16 entries (markers included) absorb a short excess once, not in
every batch. Batches of 1,600 points spread over the eight tiles meet this
while each tile holds fewer than about 198 voxels of a batch. Short batches
do not: back-to-back batches of 64 points with one voxel per point leave a
tile 64 cycles for a walk of eight scattered voxels, which takes about twice
``8 V + 12`` because every voxel's path is read anew. The testbench measures
0.43 points per cycle on 20 such batches (about 149 cycles a batch, figure
``short_batch_points_per_cycle`` of run ``+test=batches +seed=9``). The merge
returns at most one record per cycle, so the output sets a like bound.

The bank budget is a second limit. The walk comes first at every bank, and
the rule ``(L + c) mod 4`` takes a node's bank from its level and the x and y
bits of its octant, never from z. On a surface whose x and y bits give
``x + 2y = (4 - L) mod 4`` at the bit that selects the level-``L`` node, for
``L`` from 1 to 7, every node of those levels is in node bank 0. With y bit
2 clear and y bit 1 set as well, the level-8 nodes with x bit 2 clear and the
level-9 nodes with x bit 1 set join them, which is half of each level on a
patch that spans x bits 2 to 0. A point then reads that bank nine times in
ten against an even share of 2.5. The insertion's reads, drains and link
reads and the walk's reads and link writes exceed the bank's cycles and stop
the stream. Four back-to-back batches of 1,600 points on such a wall, sent to
the tiles in turn, reach 0.8598 points per cycle (run ``+test=surface +seed=12``). The wall is an 8 by
8 voxel patch in every tile, at local x 680 to 687 and y 818, with z from
``8k`` to ``8k + 7`` for a ``k`` that the run draws for each tile (z from 624,
456, 96, 80, 400, 776, 160 and 32 in tiles 0 to 7), and the
probe build of the same run (``make bench-probe``) finds node bank 0 busy in
94% of the tiles' open cycles. A plane through octant 0
of every level puts only the root and the level-4 and level-8 nodes into
bank 0, and a probe of the same run on such a plane kept one point per cycle.

Because the marker travels in the beat of the last point, a batch end costs
no stream cycle. Over four back-to-back batches of 1,600 points, which meet
the condition above, the testbench measures 1.0000 points per cycle (run
``+test=workload +seed=1``). The same run with the tile's ``CONTEXTS``
default set to 4 in a copy of the RTL (the testbench cannot override it)
also gives 1.0000 points and 0.7877 records per cycle, with every batch's
points over 1,600 cycles, so on this workload the contexts are not the limit
at either count. The requirements' estimate of about 0.5 points per cycle at
four contexts is not borne out here.

Size
----

The synthesized tile has 36,109 cells (buffers and ties not counted) at
``CONTEXTS`` = 8 and 34,329 at ``CONTEXTS`` = 4, so the contexts set little of
it. Most of the tile is storage in flops beside the memories:

=====================  =======  ==============================================
unit                   cells    what sets it
=====================  =======  ==============================================
write-back table        9,326   node words held until their write, with the
                                hazard compare against every entry
walk                    8,999   the walk stack, ten levels of eight child
                                pointers, each loaded from any of the four
                                node banks
input queue             4,336   16 entries of a point with its marker
contexts                3,350   one point and its descent state per context
leaf unit               2,663   leaf read, sum and write-back
output queue            1,675   records waiting for credit
free lists              1,248   heads and ready queues of eight lists
divider                   940   four eight-cycle dividers
node arbiters, steps    3,495   four banks
=====================  =======  ==============================================

The top's own logic has 27,343 cells, so the block holds about 316,000 cells
in all (eight tiles and the top). The plan's estimates were about 26,000 cells
a tile and 15,000 at the top. The counts come from the synthesis of the flow
at commit 18a9d62 (tile) and of run top-route-7 (top); the count at
``CONTEXTS`` = 4 is of a copy of the RTL with that default, synthesized the
same way.

Floorplan
---------

The tile is sized from its synthesized cell area at 54% utilization of the
area not covered by memories, at a width to height ratio of 1 to 1.4. The
memories stand in four columns of a node bank (16.72 x 84 um) over a leaf
bank (16.72 x 42 um), 126 um in all, flush with the north edge. Their pins are
all on the left edge in M4, so the west column is mirrored (MY), the two
middle columns stand back to back (R0 and MY) and the east column is R0. Each
of the two channels between them faces the pins of two node banks and two
leaf banks. The strip along the south edge holds every pin, the queues, the
contexts, the walk and the divider.

With the first synthesis (5,107 um2 of cells) the core is 113.1 x 158.5 um,
the channels are 23.1 um wide and the south strip is 32.5 um high. The plan's
estimate was 103 x 144 um at 3,500 um2 of cells.

The tile's grid is M1 and M2 rails, M5 straps over the memories' M4 rails and
M6 straps that are its supply pins. Tile signals use M1 to M6.

The top is about 3:2. The upper row of four tiles is R0 with pins facing
south, the lower row MX with pins facing north, and the spine between the
rows carries the point bus east and the voxel buses to the merge. Column k
from the west holds tile k above and tile k + 4 below. The quantizer and the
crossing stand at the west end, the APB logic in a fence at the north edge of
the west end, and the merge in a fence at the east end by the output ports.
Top signals use M1 to M7 and cross tiles only on M7, and M8 and M9 carry the
power mesh that feeds the tiles' M6 pins through M7.

=====================  =================  ====================================
part                   size (um)          holds
=====================  =================  ====================================
core                   530.6 x 353.7      width to height 1.50
west end               38.3 wide          quantizer, steer, crossing, APB fence
spine                  34.0 high          point and voxel stages, clock trunk
channels               3.8 wide           nothing (both halos)
east end               24.3 wide          merge fence, output port buffers
APB fence              36.3 x 23.2        APB registers, apb_clk side of the
                                          crossing, ``presetn`` synchronizer
merge fence            19.2 x 115.6       the merge, centred on the spine
=====================  =================  ====================================

The channels are narrower than the two 2 um halos, so they hold no rows and
no cells. Every top cell stands in the spine or in one of the ends, which
leaves the top at about 12% of the area the tiles leave free. That area is
set by the spine and the 3:2 outline, not by the cells.

The fences leave a strip of 3 um free along the die edge for the port
buffers, which belong to no fence. The stream ports are centred on the spine
within 50 um of it. Scan ports stand on the south edge below the end nearer
the cells that they serve, ``scan_en`` and ``test_mode`` below the west end.

Spine
~~~~~

The tiles block M1 to M6 and M7 runs north to south, so every east-west top
signal runs in the spine on M2, M4 or M6. The widest cut is the one between
column 3 and the merge, where all eight voxel buses arrive.

==============================================  =========  =====
wires across the merge cut                      direction  wires
==============================================  =========  =====
eight voxel buses (64 data, valid, last)        east       528
their ready signals                             west       8
batch counts (64 data, valid)                   east       65
batch snapshot to the crossing (176, done)      west       177
spine reset, ready, count credit                both       3
scan chains and their enable, about             both       20
total                                                      801
==============================================  =========  =====

The horizontal tracks per um of spine height are 25.9 on M2 (seven tracks a
0.27 um row), 20.8 on M4 (0.048 um pitch) and 15.6 on M6 (0.064 um pitch).
The global router keeps 75% of each layer, and the M6 straps take another
13% of M6, which leaves 19.4 + 15.6 + 10.2 = 45.2 tracks per um. The spine
is drawn at 128 rows (34.56 um), which the tile origins' 0.432 um grid trims
to 33.97 um, so it offers 1,535 tracks at the cut. The cut's 801 wires take
52% of them, and the rest serves the stages' own wiring and the tile pins.
The first spine, 23.6 um wide, offered 1,067 tracks at the cut.

Power grid
~~~~~~~~~~

M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch feed the top's cells.
M7 straps (0.544 um, 10.8 um pitch) cross the spine and the ends, and each
tile carries M7 straps of its own, set 2 um in from its west edge, so that no
strap lands half over the end of a tile's M6 supply pin. M8 (1.6 um wide, each
rail every 5.4 um) and M9 (2.0 um wide, each rail every 21.6 um) form the
mesh over the whole die, with 1 um between straps, as straps over 1 um wide
need. With the feed points below, the tiles' current spreading from the
points through M9 and M8 takes most of the drop. The
cut pitches are 0.08 um for V6 and V7 and 0.114 um for V8.

The M9 straps are the top's supply pins. The block is fed from above at its
M9 straps only, as the SoC's upper metal meets them. For the drop analysis
the feed points lie on every M9 strap of the rail, one every 86.4 um along
the strap, the first 43.2 um from its south end. The sign-off configuration
of the top takes them from ``signoff/vds_top.feed.toml``, which ``make
feed-points`` writes from the built grid.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time. Each
is synchronized in its own domain by ``vds_reset_sync`` and used synchronously
elsewhere. The core reset runs along the spine through registers to each
tile. Every clock gate is open while its domain is in reset.

=========  ======================  ==========================================
reset      minimum length          covers
=========  ======================  ==========================================
rst_n      16 ``core_clk`` cycles  synchronizer, spine stages, gate enable,
                                   two edges through the open gates
presetn    4 ``apb_clk`` cycles    synchronizer and the register file
=========  ======================  ==========================================

The edges at which the stream ports follow the core reset are given in the
interface description (section Top-level ports). A core reset alone loses the
tree, the queues and the batch in progress, and the APB registers keep their
values. An APB read of a core-side register while STATUS.CORE_RESET is 1
completes with ``apb_pslverr`` set. While ``presetn`` is asserted, and for up
to two ``apb_clk`` edges after it rises, ``apb_pready`` is low. An APB reset
alone returns the registers to their reset values and does not disturb the
core, which keeps its configuration. After both resets the registers read their reset values, and
the core uses the last committed set once its request is answered, so the set
in use differs from the registers until the next commit. The idle state of
each crossing handshake is its reset state on both sides, and a held word is
not cleared by its sender's reset, so neither reset alone leaves a stale
request, a false event or a torn word.

Clocks and test
---------------

``core_clk`` enters at ``clk`` on the west end of the spine. A buffer at the
port drives the core gate beside it and one leaf root each for the registers
and the gates that stay on the free clock. From the core gate a trunk runs
along the spine's centre line to a root at the middle of the tile rows. From
the root a driver in each half of the spine feeds three taps: the west end, columns 0 and 1 in the west half, columns 2
and 3 and the east end in the east half. Trunk wires are at most 135 um
between buffers. At each column tap a tile buffer drives the two tile clock
pins, which face each other across the spine. Each tap also drives one leaf
root for its ungated registers and one for its clock gates, and the tree
builder makes a tree below every leaf root and below every gate. The
registers of the west stream interface hang on a leaf root of their own at
the west tap, and those of the east stream interface at the east tap. The
free registers on the stream ports (the core reset synchronizer's second
stage, which masks ``s_axis_tready``, and the sleep control, which reads
``s_axis_tvalid``) hang on a leaf root of their own fed from the port
buffer.

The branches are balanced after the tree is built. A branch is a leaf root's
ungated registers, a gate's registers, or a column's tile pins. Each is
brought to the latest branch's mean arrival at the slow corner, with
placement parasitics, by delay buffers in front of it. The tile pins are balanced to
that arrival less the tile's insertion delay, so that the tile's registers
and the top's see the same edge. A branch is balanced on its mean, so a port
register can still stand out from the clock's mean arrival. One that is
later by more than 40 ps is moved onto a buffer of its own, hung from the
earliest net of its branch that brings it back inside, and one that is
earlier by as much gets a delay buffer. This trim runs after the balance and
again in the first of the two ECO rounds on the routed top, on the extracted parasitics. The placed tile's views time its registers
on an ideal clock, so its insertion delay is 0 for now. A routed tile's
views give it in their clock-tree paths.

The core gate at the port stops ``core_clk`` for the whole core, the tiles
included, while the block is idle. Its enable register and a quiet counter run
on the free clock beside it, as do the core reset synchronizer and the
crossing's synchronizers, so that a request from the APB side wakes the core.
The core is busy while a configuration request or a snapshot handshake is in
flight, while the set requested after a core reset has not arrived, while any
spine or tile reset is
asserted, while any tile holds ``st_ready`` low, while the quantizer holds fewer
than its four batch credits (a batch is open or its trailer has not left),
while a point, a count or a credit is in the quantizer or on the spine, while
a tile or a voxel stage offers a record or the merge returns a slot, while
``m_axis_tvalid`` is high and in the cycle of a trailer. These terms come
from the whole spine, so the control sees them through a register, one edge
late, and the crossing's own flag is registered as well. ``s_axis_tvalid``
reaches the control directly. After eight cycles in which the core is not
busy and ``s_axis_tvalid`` is low, the gate requests sleep. No busy term can
rise in a core that has been quiet that long unless ``s_axis_tvalid`` rises
or a held crossing request arrives, so the late terms cannot close the gate
on work, and a commit in sleep wakes the core two edges later. ``s_axis_tready`` falls on the next edge, and the gate closes only
after ``s_axis_tready`` has been seen low, so no beat is taken on an edge that
the gate holds back. The gate sees the clock a trunk ahead of the registers,
so its enable is retimed by a register on the port buffer's clock beside it,
which adds one edge both ways. ``s_axis_tvalid`` wakes the core, and the beat
is taken on the fourth edge after ``s_axis_tvalid`` rises. The gate opens on
the second edge of a core reset and stays open while it is asserted, and it
is open through its test enable.

The quantizer's input register, its spare and its set in use have clock
gates that open while ``s_axis_tready`` is high rather than on a taken beat,
because ``s_axis_tvalid`` has most of the period as input delay and the gates
see the clock ahead of their registers. A register loaded without a beat is
not valid and is not read.

In a tile the clock pin feeds the root gate, which stands beside the pin, and
the input queue and the output queue each have a gate of their own on the
ungated clock. The SRAM clock pins hang on the register tree. ``apb_clk``
comes in at ``pclk`` on the north edge above the APB fence, which holds every
``apb_clk`` register, so its tree stays in the north-west corner.

The root gate's enable is an OR of registered terms beside the gate: reset,
free-list initialization, batch open, input queue not empty, a wake term set
directly by ``pt_valid`` or ``pt_last``, work in flight (contexts and the wait
for the next root, write-back table, leaf unit, link reads) and the walk. Its
register resets to open. The output queue's gate is open while it holds a
record or an event.

Every flop is a scan flop except the first stages of the synchronizers and the
reset synchronizers. Each tile has four chains. At the top, chain ``k`` (0 to
15) runs through tile ``k mod 8`` chain ``k div 8``, then tile
``(k + 1) mod 8`` chain ``2 + k div 8``, and through part of the top's
``core_clk`` registers. Chain 16 holds the ``apb_clk`` registers. In the
``shift`` mode both clocks run at 10 ns, ``test_mode`` and ``scan_en`` are 1,
every clock gate is open through its test enable and every reset synchronizer
is bypassed.

Revision A1
-----------

Revision A1 is a metal-only stepping of the tile. Both of its changes sit in
``vds_tile`` and so reach all eight instances. Pins, placement and the base
layers stay as in A0, no cell is added, moved or resized, and each change is
made by rewiring at most 30 of the tile's spare gates. The A0 RTL stays
frozen, and ``make`` still builds A0. The A1 RTL is the A0 RTL with a patch
applied, which ``make a1-rtl`` writes to ``build/a1/rtl``.

Singleton filter
~~~~~~~~~~~~~~~~

A voxel that holds a single point, as rain and dust leave, emits no record.
The walk reads its leaf, hands it to the divider and frees the leaf exactly as
in A0. The divider's result leaves the divider as usual but does not enter the
output queue, so the tile sends no ``vx_*`` beat for that voxel and the merge
forms no record of it. The walk visits the voxels in the same order as in A0.

The ``vx_last`` beat is unchanged. It is a beat of its own, exactly one per
batch, also when the tile's last voxel in Morton order is a singleton. A tile
whose voxels are all singletons sends its ``vx_last`` beat alone. The
trailer's emitted count includes only the records actually sent.

A filtered singleton is not a drop. The pool and saturation drop counts,
``st_pool`` and ``st_sat`` are those of A0, and the accounting of a batch
becomes::

   accepted = dropped + sum of the emitted records' counts + filtered singletons

because each filtered singleton held one point.

Insertion gating
~~~~~~~~~~~~~~~~

In A0 the root gate stays open from a batch's first point until its walk
starts, since batch open is a term of the root enable (see Clocks and test).
A1 removes that term. The root gate therefore closes whenever the input queue
is empty and nothing is in flight, also inside an open batch. The terms that
remain are reset, free-list initialization, input queue not empty, the wake
term, work in flight (contexts and the wait for the next root, write-back
table, leaf unit, link reads), the walk with its wait for the output queue,
and the output queue. The input queue keeps its own gate on the ungated clock
and takes beats while the root gate is closed.

The wake flop of A0 reopens the gate. It samples ``pt_valid`` and ``pt_last``
on the ungated clock, and the enable register then opens the gate for the next
edge. The input queue needs the same number of edges to hand a beat to a
context, so a point that arrives at a closed gate reaches its context on the
same edge as it would with the gate open, and the gating costs no cycle of
insertion. The wake latency is given in the interface description, section
Revision A1.
