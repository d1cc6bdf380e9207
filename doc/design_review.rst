Design review
=============

The plan was reviewed before design work against the requirements alone, in
three parts: ordinary operation, limits and mode changes, and budgets. A second
round worked concrete cases through the tree-update rules, the batch
accounting and the metal-only revision. Each finding below came with a failing
case. The plan was changed as the fix column says, and the last column names
the test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The tile's root gate enable reset to closed, so the gated flops never
       saw their synchronous reset, free-list initialization never ran and
       ``s_axis_tready`` stayed low.
     - high
     - The enable includes reset and initialization and its register resets
       to open. Every gate is open in reset, and the reset length counts two
       edges through it.
     - bench ``resets_core`` at the minimum length (passes); the four-state reset run of the top's RTL (``make reset-4state``) passes: 557 core and 68 APB cycles after release with no unknown control value, 8 of 8 points taken
   * - DR2
     - The root gate closed while a record waited for ``m_axis_tready``, so the
       merge took the frozen record again and ``vx_last`` never came. A
       one-cycle status event was held and counted every cycle.
     - high
     - The output queue and the ``vx_*`` and ``st_*`` registers have their own
       gate, open while they hold a record or an event. The root enable
       includes every in-flight valid.
     - bench ``backpressure``, with record-count and duplicate checks (passes)
   * - DR3
     - A free row was handed out before its link was read, so the later link
       read hit the write-back bypass and lost the rest of the list or handed
       out a live node.
     - high
     - Heads and ready rows are kept in registers, a row is handed out only
       after its link was read, and link reads never use the bypass.
     - tree-update models (link-bypass fault); bench ``limits`` (exhaust and refill every list, passes)
   * - DR4
     - Toggle handshakes lost their phase when one side reset, so a register
       written an even number of times kept its reset value in the core, and
       a core reset raised a false interrupt.
     - high
     - Four-phase request and acknowledge whose idle state is the reset state
       on both sides. Held words survive the sender's reset and the core asks
       for the set again after its reset.
     - bench ``resets_core``, ``resets_apb`` and ``resets_both`` (pass)
   * - DR5
     - A batch that started during four APB writes used a new origin x with the
       old y, z and scale.
     - medium
     - Commit bit. The whole set crosses as one word and applies from the next
       batch that starts after it arrives.
     - bench ``config`` (passes)
   * - DR6
     - A short batch overtook a long one at the merge, so its records preceded
       the previous trailer and its drops landed in the previous trailer.
     - medium
     - The merge takes nothing from a tile after its ``vx_last`` until the
       trailer has gone. Counts are kept per batch.
     - bench ``batches`` (passes)
   * - DR7
     - The throughput estimate left out allocation and contention and gave
       0.105 points per cycle per tile, below the 0.125 needed.
     - medium
     - A new node costs one drain write and one link read. ``CONTEXTS`` is set
       from the measured rate and the first synthesis.
     - bench ``workload`` figure ``input_points_per_cycle`` (0.77 against 1.0, open), the same at four contexts in a copy of the RTL
   * - DR8
     - The walk missed one record per eight cycles on sparse trees because
       each level is a dependent read.
     - low
     - The walk keeps whole node words on its stack and reads pending children
       ahead across the banks. The sparse rate is stated and measured.
     - bench figure ``output_records_per_cycle`` (0.79 on the workload)
   * - DR9
     - The SRAM margins were taken from the typical view. Scaled to the slow
       corner the read takes about 315 ps, and 848 inputs per tile need hold
       buffers at the fast corner.
     - low
     - The tile's constraints derate the memories' late read and their
       checks by 1.445 at every corner, which gives 315 ps of read and 72 ps
       of setup, and the node step meets them. The hold buffers are in the
       cell estimate. Figures that rest on the typical view are estimates.
     - ``make memory-paths-tile`` on the routed tile of run tile-eco-9 at the
       slow corner (run signoff-run-2): read 315.0 ps, worst setup slack
       +16.6 ps from a memory read (into the write-back table); setup check
       72.3 ps, worst +0.6 ps into a memory input (node bank 0's address);
       sign-off slack of that tile passes (signoff-run-2)
   * - DR10
     - The top registers' clock latency was charged against the stream port
       budgets.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers. Each
       interface's registers sit on one branch near their edge.
     - sign-off at the top on run top-eco2-1 (run signoff-run-3, SIGNOFF PASS), with no register waived: the clocks check passes (port registers within 34.3 ps of the clock's mean arrival at SS, 37.6 ps at FF, limit 62.5 ps) and the sdc check passes on the budgets counted from that mean

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR11
     - Two contexts waited for free rows to allocate different slots of one
       node. Each then rewrote the node from its own older read, so the second
       write lost the first child and its subtree.
     - high
     - An allocation commits only in the read cycle that selected the word,
       with the row and the write-back entry granted in that cycle. Otherwise
       the word is discarded and the whole level step repeats.
     - tree-update models (stale-word fault); bench ``review`` and ``tree_model`` (pass)
   * - DR12
     - A tile that ran ahead dropped points of the next batch while its
       ``vx_last`` waited, and counters that only kept a current and a previous
       batch mixed trailers when more than two batches were open.
     - high
     - Each tile's drop counts travel in its ``vx_last`` beat. The quantizer's
       counts wait in a queue per batch, and a new batch is held while that
       queue is full.
     - bench ``batches`` with output stalls (passes, 43 trailers)
   * - DR13
     - A second point of a new voxel reached the leaf unit before the point
       that allocated the leaf, and added to the free-list link.
     - high
     - The allocating point enters the leaf unit's in-order queue in the cycle
       in which the leaf pointer enters the write-back table.
     - tree-update models (leaf-order fault); bench ``review`` (passes)
   * - DR14
     - With the batch-open term removed in revision A1, the root gate reopens
       three or four cycles after ``pt_valid``, not two.
     - medium
     - A wake flop on the ungated clock, set directly by ``pt_valid`` or
       ``pt_last``, is a
       term of the root enable in A0.
     - wake term built in A0 and held to two cycles after every beat by the
       probe build of the testbench (``make bench-probe``, see DR25); on the
       A1 RTL, the tile wake bench (``make a1-wake``, 2 cycles) and the probe
       build with the A1 runs (``make a1-bench-probe``: 12 runs pass, and
       point beats inside an open batch meet a closed gate and wake it)
   * - DR15
     - If ``vx_last`` rode on the last voxel record, the A1 singleton filter
       would remove it and hang the merge.
     - medium
     - ``vx_last`` is always a beat of its own, sent after the walk, also for
       an empty tile.
     - bench ``review`` and ``batches`` with empty tiles (trailers arrive);
       A1 bench run ``review,singletons`` with singletons last and a tile of
       singletons only, on the A1 RTL (passes)

Third round
-----------

The change to two trees per tile, in which a tile inserts the next batch
while it walks the last one, was reviewed against the requirements, the plan
and the changed specification. The reviewer also worked through pushes
meeting link reads in every relative cycle, rows freed by the walk and
reused by the next batch, the order of ``vx_last`` and records, per-batch
counters with two live batches, a core reset during the overlap and the
revision A1 gating, and found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR16
     - Neither model let a free push meet a link read or an allocation of the
       next batch, so the new rules rested on hand derivation.
     - high
     - The message model runs the walk of one tree beside the insertion of
       the next batch, with pushes, link reads and allocations colliding.
       The cycle model keeps a fixed root and a walk in one step, and does
       not cover the overlap.
     - tree-update models with the push-in-flight and early-drop faults
       (both give counterexamples)
   * - DR17
     - A tile that receives no point in two batches could start the walk of
       the second on a root whose clear the walk of the first had kept off
       bank 0, and walk a free row's link.
     - high
     - The marker of a batch is popped only once the root of the next batch
       has been written. Every walk frees its own root, and each batch takes
       a new one from node bank 0.
     - bench ``batches`` and ``review`` (batches with empty tiles), and
       ``batches`` with 40 one-point batches into tile 0 offered back to back
       at the full stream rate (passes)
   * - DR18
     - Waiting points of one batch can reach the last free rows in either
       order, depending on east back-pressure, so which point is dropped is
       not fixed by the points alone.
     - medium
     - The specification no longer claims that drops depend only on a batch's
       points. It states that accepted points equal the record counts plus
       the drops.
     - bench trailer checks in every run, and ``limits`` with a batch that
       takes every row of tile 4 and one that needs more node rows than
       tile 4 has, each right behind a walk that ``m_axis_tready`` holds up
       for 400 cycles (passes)
   * - DR19
     - A surface-like batch puts the root and the level-4 and level-8 nodes
       of octant-0 chains in node bank 0, and with the walk first at every
       bank that bank can need more than one access a cycle.
     - medium
     - Stated as a limit of the input rate in the specification
       (Throughput). The bank rule is unchanged.
     - bench ``surface`` (passes, run bench-top-3): four back-to-back
       batches of 1,600 points on a wall patch in every tile that reads node
       bank 0 nine times a point, every record checked and no point lost,
       reach 0.8598 points per cycle. The probe build finds bank 0 busy in
       94% of the tiles' open cycles (run bench-probe-1). A plane through
       octant 0 of every level keeps 1.0 (run surface-octant0)
   * - DR20
     - The input queue absorbs a tile's excess walk time once, not in every
       batch, so short batches back to back fall below one point per cycle.
     - low
     - The specification states the sustained condition and counts markers
       as queue entries.
     - bench ``batches`` prints ``short_batch_points_per_cycle`` for 20
       back-to-back batches of 64 points (no pass bar)
   * - DR21
     - If the batch-open term stayed set after the last batch, the root gate
       would stay open between sweeps and break the idle-power limit.
     - medium
     - Batch open is set when a point loads and cleared when the marker is
       popped.
     - not covered yet; the bench cannot see the gate enable and the
       idle-power script is not written
   * - DR22
     - The push rules read as if the link data always returned one cycle
       after the grant.
     - low
     - The specification gives that latency with the rule.
     - tree-update message model (push-in-flight fault)
   * - DR23
     - Nothing said that the walk's reads take no data from the write-back
       table, which now holds entries while the walk runs.
     - low
     - Stated in the specification (Batches and the walk).
     - bench ``workload`` and ``batches`` (records checked against the model)
   * - DR24
     - The plan still named row 0 of node bank 0 as the permanent root and an
       empty list as an immediate drop.
     - low
     - The specification and the model description give the new rules. The
       plan keeps its original text.
     - document review

Fourth round
------------

The batch-end marker moved from a beat of its own into the beat of the last
point. The reviewer traced out-of-grid last points, one-point batches back to
back, a last point whose tile has no credit, the credit count of a combined
beat, the count queue, a commit followed by the next batch and the order of
point and marker in the tile, ran them in a probe copy of the testbench, and
found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR25
     - Seven tiles get a marker-only beat at every batch end, and only the
       ``pt_last`` term of the wake flop reopens their root gate within two
       cycles. A design whose wake took ``pt_valid`` alone passes every run.
     - medium
     - DR14 and the specification name both terms. A testbench check of the
       wake time needs the gate, which the testbench cannot see.
     - probe build of the testbench (``make bench-probe``): each tile's
       root gate enable must be high two cycles after every beat on its
       port. All 12 runs pass, with 1,494 marker-only beats on a closed gate
       (run bench-probe-1). With the wake on ``pt_valid`` alone
       (``make bench-probe-test``), 8 of the 12 runs fail at a marker-only
       beat (run bench-probe-test-1)
   * - DR26
     - The input-rate figure adds each batch's span from its first to its last
       accepted point, so a stall before a batch's first point is not counted.
     - medium
     - None in the testbench, which is kept as written. For the ``workload``
       run the span of the whole run is also 6,400 cycles for 6,400 points,
       so its figure stands.
     - ``workload`` (both measures agree); weakness listed
   * - DR27
     - The Throughput section derived 0.86 points per cycle for back-to-back
       64-point batches. A probe measured 0.40, because a walk of scattered
       voxels reads every path anew.
     - medium
     - The specification gives the measured probe figure and limits the
       one-point-per-cycle claim to batches that meet its condition.
     - bench ``batches`` measures 0.4307 points per cycle on 20 such
       batches (run bench-top-2)
   * - DR28
     - The interface left out the marker-only beat of an out-of-grid last
       point and the credit of a combined beat.
     - low
     - Both are stated in the interface (tile ports).
     - ``limits`` (24 out-of-grid points) and ``batches``
   * - DR29
     - No run resets the core within a few cycles of a batch end, where the
       change added marker registers on the spine and in the input queue.
     - low
     - None in the design. The probe reset the core at 14 offsets around
       in-grid, out-of-grid and one-point batch ends and found no fault.
     - bench ``resets_core``, with core resets at 14 consecutive cycles
       from the point where three points of the batch remain, for each of
       the three kinds of batch end, and a checked batch after each (passes)
