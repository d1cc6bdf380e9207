Testbench mutants and coverage
==============================

The mutant and coverage checks of ``signoff`` judge the testbench, not the
design. Both were run on the RTL at three threads, with the top level's
eleven testbench runs, and the tile level's check uses the same runs with
``vds_tb.dut.u_tile0`` as its instance::

    signoff run signoff/vds_top.toml --only lock,design,bench,mutants -j 3 --out build/sm-top
    signoff run signoff/vds_top.toml --only lock,design,bench,coverage -j 3 --out build/sc-top
    signoff run signoff/vds_tile.toml --only lock,design,bench,mutants -j 3 --out build/sm-tile

Results
-------

=================  ==========  =================  =================  ============
run                commit      all modules        control logic      verdict
=================  ==========  =================  =================  ============
mutants-top-1      4464c73     25 of 30 caught    17 of 20 caught    fail
mutants-top-2      600acae     27 of 30 caught    17 of 20 caught    pass
mutants-tile-1     600acae     29 of 30 caught    17 of 20 caught    pass
=================  ==========  =================  =================  ============

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
first top run failed the first bar::

    FAIL  mutants      1 of 2 items passed, 2573 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Coverage of the top (run coverage-top-1, commit 600acae) is 100% of lines
(1,020 of 1,020) and 99.58% of branches (474 of 476), against 90% each. The
two branches that no run reached are listed below. No exclusion is used.

Mutants that the testbench now catches
---------------------------------------

Mutant 0 of the top draw made the APB side take its own request as
acknowledged (``cfg_req & !cfg_ack_sync``), so COMMIT_BUSY cleared one
``apb_clk`` cycle after a commit. Because the core samples the request within
a few cycles, every batch still used the right set, and the only visible
difference was COMMIT_BUSY while the core could not take the word. The
``resets_core`` run now commits a set during its long core reset and reads
STATUS up to eight times. COMMIT_BUSY must stay set in every read that shows
CORE_RESET, at least four reads must show it, and the next settled batch must
use that set. In mutants-top-2 the mutant fails the run at this check::

    BENCH FAIL STATUS.COMMIT_BUSY cleared in core reset (test resets_core, seed 3, cycle 7570, 9463000 ps)

Mutant 6 turned the Booth digit 011 of multiplier row 2 into 111. The only
earlier scale with either digit in that row was 0xFFFFFF, and for every
point of its batch the error stayed below the position bits. The ``config`` run now ends with
ten sets whose scales repeat each 3-bit pattern (so every radix-4 digit meets
every row) or are random, each with 60 points spread evenly over its grid.
The mutant moves a z mean by one step::

    BENCH FAIL batch 18 (60 points): record voxel(62,123,1918) mean(21,6,1) intensity 49 count 1 ...,
    expected voxel(62,123,1918) mean(21,6,2) intensity 49 count 1 ...

The ``resets_core`` run grows from 30 to 32 us of simulated time and
``config`` from 15 to 21 us. All runs together take 6.6 s of simulation
(mutants-top-2), against 40 s.

Survivors
---------

Each survivor was also run through every run of the testbench in a local copy
of it (not kept) that prints every port transfer, and the prints were compared
with those of the unmutated design. Where a run draws random values in step
with the design's timing (random ``m_axis_tready``, read data of STATUS polls),
a mutant that moves a cycle also changes the later stimulus, so only the runs
without such a draw are compared transfer by transfer.

=========  ==========================================  ==========================================
mutant     change                                      why no run fails
=========  ==========================================  ==========================================
top 9      bit 6 of the emitted count in tile 7's      The merge counts the records itself and
           walk-end beat                               reads only the drop fields of the walk-end
                                                       beat, so no top port shows the field. Only
                                                       a testbench of the tile alone can.
top 12     work term of tile 7's root gate enable      The gate stays open. Power only, every
           held at 1                                   port transfer is unchanged.
top 27     bit 15 of tile 1's pool-drop counter        Needs 32,768 pool drops in one tile in one
           held at 0                                   batch, about 41 us of simulation for one
                                                       tile and 330 us for all eight, which the
                                                       run budget cannot hold.
top 92     wake term of tile 6's root gate falls       The gate opens a cycle later after an idle
           while the queue term is still low           stretch. Records and trailers are the same
                                                       in every run, and only the cycle of some
                                                       transfers and the number of STATUS polls
                                                       change.
top 97     work term of tile 7's root gate without     The batch-open term covers every cycle in
           its context and write-back table inputs     which a context or the table is busy, so
                                                       the enable does not change. Every port
                                                       transfer is unchanged.
top 103    write enable of tile 5's node bank 0        Each walk read of bank 0 also writes zero
           held at 1 during the walk                   into the row that it reads. The walk later
                                                       frees every such row by writing its link,
                                                       and the RAM model returns the old word on a
                                                       write, so no output changes.
tile 0     wake term of the root gate lasts one        As top 92. Every run passes.
           cycle
tile 105   leaf bank 2 port taken as free during       The leaf unit holds no work during a walk,
           the walk                                    so no access changes. Every port transfer
                                                       is unchanged.
tile 107   ``pending_q`` of the walk start inverted    The register toggles while it holds. The
                                                       walk start can wait one cycle more and the
                                                       gate's walk term toggles, while
                                                       ``walking_q`` still keeps a second start
                                                       out. Every run passes, and only the cycle
                                                       and the order between tiles of some
                                                       records move.
tile 109   reset term of the root gate enable held     The gate stays open. Power only, every
           at 1                                        port transfer is unchanged.
=========  ==========================================  ==========================================

The specification bounds no wake latency in revision A0, so top 92 and tile 0
are latency changes that no check can hold against it. The other gate
survivors either keep the gate open or drop a term that the batch-open term
already covers. Revision A1 removes the batch-open term and bounds the wake
at two cycles, so its testbench needs a check of the wake latency, and top 97
would then stop the contexts of a tile whose input queue is empty.

Branches not reached
--------------------

``rtl/vds_cfg_cdc.v:211``, the ``batch_done`` arm of ``flags_staged``, needs a
trailer formed in the same core cycle in which the next snapshot crossing
starts. Inputs can reach it, but only through that coincidence, and no run
met it.

``rtl/vds_reset_sync.v:18``, the ``test_mode`` arm, bypasses the reset
synchronizer in scan mode. The testbench holds ``test_mode`` at 0, because the
clock gates open in test mode and the design does not work functionally then.
The scan shift simulation, which is not written yet, will reach it.

Times
-----

All times are wall-clock at three threads on the shared machine. Bench builds
took from 10 to 21 minutes as the load of the machine varied.

===============================  ===============  ==========
check                            run              time
===============================  ===============  ==========
lock, design, bench, mutants     mutants-top-1    42 min 56 s
lock, design, bench, mutants     mutants-top-2    36 min 8 s
lock, design, bench, mutants     mutants-tile-1   20 min 16 s
lock, design, bench, coverage    coverage-top-1   21 min 10 s
===============================  ===============  ==========

In mutants-top-2 the bench check took 9 min 40 s while the mutated netlist
was written alongside (8 min 40 s). The mutated testbench then built in
10 min 50 s, the fifty mutants ran in 14 min 30 s, and the equivalence
proofs ran alongside until the end. Mutants of the top alone therefore take
about 36 minutes, above the 20 minutes that a landing aims at, and neither
check is in ``make ci`` yet.

Batch-end and free-list cases
-----------------------------

Four cases were added to existing runs for the third and fourth review rounds,
with no new run. The ``batches`` run offers 40 one-point batches, all in tile
0, back to back at the full stream rate, so the other seven tiles take
marker-only beats and walk empty trees back to back. It then sends 20
back-to-back batches of 64 points with one voxel per point, eight in each
tile, and prints the input rate from the first to the last accepted point of
those batches, gaps included. The figure has no pass bar. The ``limits`` run
sends a batch that takes every node row of tile 4 and, at once behind it, a
batch that takes every node and leaf row of that tile, then the same with a
second batch that needs more node rows than the tile has. In the first pair
the model allows no pool drop, because the second batch alone fits in the
tile's pool, so every point that waits for a row freed by the walk must be
kept. ``m_axis_tready`` is low for 400 cycles from the third record of the
first walk, and the run fails if the second batch starts only after the first trailer. The
``resets_core`` run resets the core at 14 consecutive cycles from the point
where three points of a batch remain, for an in-grid last point, an
out-of-grid last point and a one-point batch behind a short one, and checks
a batch after each reset. Every record and trailer is checked against the
reference model. Where a tile needs more rows than it has, the model checks
the accepted count, a least drop count and that the emitted paths fit in the
tile's banks, since which points are dropped depends on timing.

==============  ==========  ==========================  ==========================
run             commit      result                      short batches
==============  ==========  ==========================  ==========================
bench-top-1     ba59d9d     11 of 11 runs pass          0.4307 points per cycle
bench-top-2     eb21ba4     11 of 11 runs pass          0.4307 points per cycle
bench-tile-1    eb21ba4     11 of 11 runs pass          0.4307 points per cycle
==============  ==========  ==========================  ==========================

Each run used ``signoff run CONFIG --only lock,design,bench`` with its own
output folder, at two or three threads. In bench-top-1 the ``limits`` case
also loaded tile 1 to its last row and overran tile 4 with a dense block of
1,152 voxels, and ``limits`` took 101 us of simulated time (7.3 s). Without
these it takes 72 us in bench-top-2. ``resets_core`` grows from 32 to 66 us
and ``batches`` takes 18 us. The eleven runs took 22.8 s together in
bench-top-2 and 20.8 s in bench-tile-1 on a loaded machine, against 40 s and
up from the 6.6 s of mutants-top-2. The mutant and gate-level checks repeat
these runs, so they can be expected to take about three times as long.
Neither was run on these cases.

The three new checks of the testbench's own cases were each seen to fail
once, in a local build of a copy of the testbench (not kept) that took a
plusarg to spoil its case. With the second batch sent only after the first
had finished, with the expected plan of the second batch inverted, and with
two points of one short batch in one voxel, the runs stopped at::

    BENCH FAIL the second batch started after the walk of the first had ended (test limits, seed 6, cycle 47860, 59825000 ps)
    BENCH FAIL the batch behind the walk has the wrong plan (test limits, seed 6, cycle 46696, 58370000 ps)
    BENCH FAIL a short batch has two points in one voxel (test batches, seed 9, cycle 14030, 17538000 ps)

The same local build, whose cases differ from the committed ones only by the
spoiling plusarg, also passed ``limits``, ``batches`` and ``resets_core`` at
seeds 21, 22 and 23, with the short-batch figure at 0.4352, 0.4307 and 0.4385.
These seeds are not in the run list.

The measured 0.4307 points per cycle (about 149 cycles a batch) is close to
the 0.40 that the Throughput section of the specification gives from a probe.

Mutants on the two-tree RTL
---------------------------

Runs mutants-top-3 and mutants-tile-2 repeated the mutant check at commit
0eb9f46, the RTL with the two trees per tile and the write-back table change,
before the batch-end and free-list cases above were added. Both pass:

=========  ==================  ==================  =========
level      all modules         control logic       wall time
=========  ==================  ==================  =========
vds_top    27 of 30 (bar 26)   17 of 20 (bar 14)   40:52
vds_tile   29 of 30 (bar 26)   19 of 20 (bar 14)   26:53
=========  ==================  ==================  =========

The top's survivors include the root gate terms (power only in A0), a
pool-drop counter's bit 15 and the tile's emitted count in its walk-end beat,
which the merge does not read, as in the earlier run, and a walk write enable
on node bank 0 (``vds_walk``, the hit-and-unclaimed condition stuck at 1) that
rewrites rows the walk frees next. With the new cases the runs take about
three times as long, so the mutant check was not repeated on them in this
record.

Node bank 0 load and the root gate wake
---------------------------------------

The ``surface`` run (``+test=surface +seed=12``) drives four back-to-back
batches of 1,600 points, 200 in each tile, on an 8 by 8 voxel patch of a wall
at local y 818 with x from 680 to 687. The bank rule ignores z, and these x
and y bits put every node of levels 1 to 7 and half of those at levels 8 and
9 into node bank 0, so a point reads that bank 9.01 times on average. The run
fails if the points read bank 0 fewer than 8.5 times a point, if a batch
starts only after the walk of the one before has ended, if the points sent
differ from the accepted counts of the trailers, if the record counts plus
the drops differ from the accepted points, or if any point is dropped. Every
record and trailer is also checked against the reference model, as in every
run. The run prints the input rate from the first to the last accepted point
of the four batches, gaps included, with no pass bar.

==============  ==========  ======================  =============================
run             commit      result                  surface batches
==============  ==========  ======================  =============================
bench-top-3     84ef615     12 of 12 runs pass      0.8598 points per cycle
bench-tile-2    84ef615     12 of 12 runs pass      0.8598 points per cycle
==============  ==========  ======================  =============================

Each batch took 1,709, 1,898, 1,911 and 1,926 cycles for its 1,600 points,
and 6,400 points were sent, accepted and counted in records with none
dropped. Each run used ``signoff run CONFIG --only lock,design,bench`` with
its own output folder. The twelve runs took 20.5 s together in bench-top-3
and 21.6 s in bench-tile-2, the ``surface`` run 1.3 and 1.4 s of them.

The five checks of the run were each seen to fail once, in run
surface-spoil, a local build of a copy of the testbench (not kept) that took
a plusarg to spoil one case: the wall moved to local y 0, a wait for each
trailer before the next batch, and one point added to the sent count, to the
record counts and to the drops (with one taken from the records)::

    BENCH FAIL the wall reads node bank 0 only 28837 times for 6400 points (test surface, seed 12, cycle 514, 642000 ps)
    BENCH FAIL surface batch 1 started after the walk of the one before had ended (test surface, seed 12, cycle 10209, 12761000 ps)
    BENCH FAIL 6401 points sent but 6400 accepted (test surface, seed 12, cycle 8658, 10823000 ps)
    BENCH FAIL 6401 points in records and 0 dropped, 6400 accepted (test surface, seed 12, cycle 8658, 10823000 ps)
    BENCH FAIL 1 points dropped from batches that fit every tile (test surface, seed 12, cycle 8658, 10823000 ps)

The sign-off bench may not reach inside the design, so the wake of the root
gate and the use of the node banks are observed in a second build.
``tb/vds_probe_top.sv`` holds the unchanged testbench and, by hierarchical
reference into each tile, a wake check and a counter for each node bank.
``make bench-probe`` (``scripts/bench_probe.sh``) builds it with Verilator
and runs every run that ``design.json`` names. The wake check fails a run
when a tile's root gate enable is low two cycles after a beat on the tile's
port, a point or a marker alone. The script fails on a failed or unfinished
run, on a missing summary of any probe, and when no marker-only beat of any
run met a closed gate, since the check would then have proved nothing.

Run bench-probe-1 (commit 84ef615) passes all twelve runs. 1,494 marker-only
beats met a closed gate, most of them in ``resets_core``, ``resets_apb`` and
``batches``. The counts of the node banks, summed over the eight tiles, over
the cycles in which a tile's root gate is open:

==========  ====  ===============  ===================  ==================
run         bank  busy             context waits        held by the walk
==========  ====  ===============  ===================  ==================
workload    0     25,174 (43.1%)   4,775                319
workload    1     19,814 (33.9%)   2,077                198
workload    2     18,886 (32.3%)   1,891                189
workload    3     19,239 (32.9%)   2,174                180
surface     0     62,964 (93.9%)   337,769              816
surface     1     6,295 (9.4%)     247                  21
surface     2     2,476 (3.7%)     0                    0
surface     3     7,939 (11.8%)    445                  21
==========  ====  ===============  ===================  ==================

A context wait is a cycle in which a context asks for the bank and is not
granted. The last column counts cycles in which a context asked and the walk
had the bank. In the ``surface`` run bank 0 is busy in almost every open
cycle, and the contexts queue on it.

``make bench-probe-test`` copies the RTL to ``build/tests/bench_probe``,
drops ``pt_last`` from the wake flop's input in the copy of
``rtl/vds_tile.v`` and runs the probe build on the copy. It passes only when
the probe build fails, at least one run fails at the wake check of a
marker-only beat, and no run fails otherwise. In run bench-probe-test-1
(commit 84ef615) eight of the twelve runs fail, for example::

    test=batches,seed=9: FAIL BENCH FAIL wake: tile 2 root gate enable low two cycles after a marker-only beat (3198000 ps)
    test=tree_model,seed=11: FAIL BENCH FAIL wake: tile 0 root gate enable low two cycles after a marker-only beat (1010000 ps)

The ``workload``, ``idle``, ``backpressure`` and ``surface`` runs pass on
the copy, because none of them gives a marker-only beat to a tile whose gate
is closed.

In run surface-octant0, a local copy of the testbench (not kept) moved the
patch to local x 0 to 7 and y 0, where x and y are 0 at every bit above bit
2, as on a plane through octant 0 of every level. Its points read node bank
0 2.51 times on average, and at seeds 12 and 13 every batch took 1,600
cycles, 1.0000 points per cycle.

Not run with these changes: the mutant, coverage and gate-level checks of
either level. The probe build is not part of ``make ci`` or of sign-off. It
took 10 to 20 minutes to build at two to four threads on the shared machine,
and its runs take seconds.
