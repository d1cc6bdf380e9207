Closure round 6: make signoff from an empty build, and a core clock gate
=========================================================================

This round ran ``make signoff`` from an empty ``build/`` to measure its wall
time (run clean-1), and made the first attempt at the top's idle power, a
clock gate at the root of ``core_clk`` that stops the whole core while the
block is idle (attempt core-gate-1). No database of the release changed:
the signed-off hand-off is still Release 1.0 at commit fd6795c. Slack, power
and IR drop rest on the typical-only SRAM view with a 10% derate and are
estimates.

make signoff from an empty build (clean-1)
------------------------------------------

Commit fd6795c was cloned into a folder of its own with an empty ``build/``
and the lock beside it, and ``make signoff`` started at 15:27:41. The step
times below are the ones that ``scripts/signoff_step.sh`` wrote into
``build/signoff-times.txt``::

    step                     start                end                   seconds  result
    reset-4state             2026-12-26 15:27:41  2026-12-26 15:27:44         3  pass
    tile-flow                2026-12-26 15:27:41  2026-12-26 17:21:58      6857  pass
      synth                  2026-12-26 15:27:41  2026-12-26 15:29:35       114
      floorplan              2026-12-26 15:29:35  2026-12-26 15:31:15       100
      place                  2026-12-26 15:31:15  2026-12-26 15:38:14       419
      cts                    2026-12-26 15:38:14  2026-12-26 15:41:53       219
      grt                    2026-12-26 15:41:53  2026-12-26 15:51:23       570
      route                  2026-12-26 15:51:23  2026-12-26 16:48:46      3443
      final                  2026-12-26 16:48:46  2026-12-26 16:55:09       383
      eco                    2026-12-26 16:55:09  2026-12-26 17:20:09      1500
      views                  2026-12-26 17:20:09  2026-12-26 17:21:58       109
    scan-sim-tile            2026-12-26 17:21:59  2026-12-26 17:22:29        30  pass
    slvt-share-tile          2026-12-26 17:22:29  2026-12-26 17:22:31         2  pass
    clock-tree-tile          2026-12-26 17:22:31  2026-12-26 17:23:38        67  pass
    tile-a1-synth            2026-12-26 17:21:59  2026-12-26 17:23:56       117  pass
    spare-check-tile         2026-12-26 17:23:38  2026-12-26 17:24:05        27  pass
    idle-power-tile          2026-12-26 17:24:05  2026-12-26 17:32:46       521  FAIL
    tile-a1                  2026-12-26 17:23:56  2026-12-26 17:42:12      1096  pass
    tile-a1-views            2026-12-26 17:42:12  2026-12-26 17:44:28       136  pass
    a1-spare-check           2026-12-26 17:44:28  2026-12-26 17:44:32         4  pass
    a1-spare-check-test      2026-12-26 17:44:32  2026-12-26 17:45:13        41  pass
    a1-xor                   2026-12-26 17:45:13  2026-12-26 17:48:13       180  pass
    a1-xor-test              2026-12-26 17:48:13  2026-12-26 17:56:06       473  pass
    top-flow                 2026-12-26 17:21:59  2026-12-26 19:44:02      8523  pass
      synth                  2026-12-26 17:21:59  2026-12-26 17:23:57       118
      place                  2026-12-26 17:23:57  2026-12-26 17:34:55       658
      cts                    2026-12-26 17:34:55  2026-12-26 17:39:59       304
      grt                    2026-12-26 17:39:59  2026-12-26 17:48:30       511
      route                  2026-12-26 17:48:30  2026-12-26 18:40:02      3092
      final                  2026-12-26 18:40:02  2026-12-26 18:44:54       292
      eco                    2026-12-26 18:44:54  2026-12-26 19:44:02      3548

The tile, from synthesis through its ECO round and its views, took 1 hour 54
minutes, against the 2.5 hours that the estimate of runs/closure_4.rst took
from earlier runs. Its detailed route took 57 minutes at 8 threads, where the
route of run tile-route-5 took 90 minutes beside other runs.

``idle-power-tile`` failed because the kernel stopped its Verilator build for
memory (``Verilator threw signal 9``, an out-of-memory kill of an 8.5 GB
process), while the experiments below ran their own builds on the same
machine. It is not a failure of the design or of the check, and it means
that this run's whole verdict cannot be SIGNOFF PASS with every own check
passed. It was not run again this round.

The rebuilt tile is not a byte copy of the release's tile. Its placed and
clock-tree databases carry the same sha1 as those of run tile-route-5
(``558e9874`` after detailed placement, ``850c6f22`` after the tree), but the
routed database differs (``036804fd`` against ``b29637f5``), with the same
route settings and thread count in its stamp. The cause was not traced. The
rebuilt tile passed its own checks above, and its sign-off run (below) did
not reach a verdict.

The top, from synthesis on the rebuilt tile's views through its ECO round,
took 2 hours 22 minutes, beside the tile's sign-off run and the experiments
below (its detailed route 52 minutes, its ECO round 59 minutes). The tile's
``signoff run`` ran beside it and gave SIGNOFF PASS on the rebuilt tile::

    signoff-vds_tile         2026-12-26 17:21:59  2026-12-26 20:19:34     10655  pass
    SIGNOFF PASS vds_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 2 hours 58 minutes beside the other work, against 65 minutes alone
at -j 4 on run tile-release-1, most of it in bench builds. The next phase
then started, and its first steps passed::

    top-eco                  2026-12-26 20:19:34  2026-12-26 20:19:35         1  pass
    floorplan-check          2026-12-26 20:19:34  2026-12-26 20:23:02       208  pass
    feed-points-check        2026-12-26 20:23:02  2026-12-26 20:23:03         1  pass
    scan-sim-top             2026-12-26 20:23:03  2026-12-26 20:30:24       441  pass
    slvt-share-top           2026-12-26 20:30:24  2026-12-26 20:30:27         3  pass
    clock-tree-top           2026-12-26 20:30:27  2026-12-26 20:31:18        51  pass
    spare-check-top          2026-12-26 20:31:18  2026-12-26 20:31:50        32  pass

The run was stopped at 20:35, during the sign-off of the top and of the A1
tile and before the A1 top, to end the round. The wall time from an empty
``build/`` to every verdict is therefore still not measured end to end. Up
to the start of the top's sign-off it took 4 hours 52 minutes, on a machine
shared with the experiments below.

Where the time goes, and the order of the steps
-----------------------------------------------

On the longest path the run holds the tile to its views (1 h 54 min), then
the top from synthesis through its ECO round (2 h 22 min on this run, beside
other work), then the top's sign-off (75 minutes at -j 14 alone, run top-release-3)
and the A1 top's. Until this round ``make signoff`` ran the A1 top and its
sign-off only after the A0 top's sign-off had ended. The A1 top is the final
A0 top with the A1 tile's GDS and needs nothing from the A0 top's sign-off, so
``make signoff`` now starts it beside the A0 top's sign-off, in one phase with
the A1 tile's sign-off and the top's own checks. That takes the A1 top's run
(115 minutes on run top-a1-release-3) off the longest path, which is then
about 1 h 54 min + 2 h 22 min + the longer of the two top sign-offs run side
by side, about 6 to 6.5 hours.

Top idle power, attempt core-gate-1: a clock gate at the root of the core
-------------------------------------------------------------------------

The breakdown of run idle-power-breakdown-1 put 2.07 of the top's 2.80 mW of
idle power in trunk, delay and tree buffers that no clock gate stops, and
0.68 mW in the clock pins of the 1,154 ungated registers. The trunk feeds the
tile clock pins, and the tiles' root gates stand behind those pins, so no
gate inside a tile or a unit stops it. The attempt puts one gate at the
root of ``core_clk``, ahead of the trunk, that stops the whole core, the
tiles included, while the block is idle.

Design
~~~~~~

The gate (``u_core_gate``, an ICG at the clk port) takes its enable from a
quiet counter and an enable register on the free clock, retimed beside the
gate (item 2 below). The core reset synchronizer and the crossing's
synchronizers stay on the free clock, so that an APB request wakes the core.
The core is busy while a configuration request or a snapshot handshake is in
flight, while the set requested after a core reset has not arrived, while a
spine or tile reset is asserted, while a tile holds ``st_ready`` low, while
the quantizer holds fewer than its four batch credits, while a point, count
or credit is in the quantizer or on the spine, while a tile or voxel stage
offers a record or the merge returns a slot, while ``m_axis_tvalid`` is high
and in the cycle of a trailer. After eight quiet cycles the gate requests
sleep, ``s_axis_tready`` falls, and the gate closes only after
``s_axis_tready`` has been seen low, so that no beat is taken on an edge that
the gate holds back. ``s_axis_tvalid`` wakes the core. The crossing's 153-bit
held snapshot also gets a gate of its own.

The change is kept as ``runs/core_gate.patch``, the ``git diff`` of the RTL,
flow scripts, specification, interface description and bench against commit
fd6795c (``git apply runs/core_gate.patch``; the RTL freeze manifest then
needs ``scripts/rtl_freeze.sh --write``). It is not merged, because its
layout does not close (below).

Bench
~~~~~

On a quick build of the bench (Verilator, -O1, not the sign-off's build)
every test passes on the last version of the change, the new ``sleep`` test
among them, with these figures against the release's:

===============================  ========  =============
figure                           release   core-gate-1
===============================  ========  =============
input points per cycle           1.0000    1.0000
output records per cycle         0.7880    0.7880
short-batch points per cycle     0.4406    0.4307
surface points per cycle         0.8598    0.8598
===============================  ========  =============

The short batches lose 2% of their rate to the wake, since each starts on a
sleeping core.

The ``sleep`` test was written from the specification's text. It counts the
edges of the gated clock and fails a run in which a beat is taken, or
``m_axis_tvalid`` is high, on an edge that the gate holds back. It checks
that the core sleeps after a trailer and gives no edge for 500 cycles, that a
beat offered to the sleeping core is taken on exactly the fourth edge and its
batch matches the model, the next batch at every second offset from 0 to 72
cycles after a trailer (meeting the gate both open and shut), a trailer and a
last record held by ``m_axis_tready`` for 300 cycles, a commit and register
reads in sleep followed by a batch on the new set, and a core reset in sleep.
On the last version: ``s_axis_tready`` fell 56 cycles after the trailer (the
snapshot handshake with the APB side keeps the core busy), the gate gave its
last edge 2 cycles after that, the wake took 4 edges, 44 batches (1,962
points) matched the model, and ``s_axis_tready`` rose 268 cycles after a core
reset in sleep.

The test was seen to fail on bad inputs. With the enable held at 1, on the
first version of the RTL, it fails (500 core edges in 500 cycles of sleep).
It also failed on the version of the RTL between its writing and the last
one, which closed the gate one edge later and woke on the fourth edge while
the test still expected the third.
With the ``m_axis_tvalid`` term dropped from the busy terms it still passes,
since no record waits at the output before its trailer has left and the
quantizer's credit term covers that time. Dropped together with the credit
term, the first batch fails on the bench's stall check. The new monitor of
``m_axis_tvalid`` on a held-back edge has not been seen to fire.

Idle power
~~~~~~~~~~

Judged on the top after its clock tree and at global routing, with placement
parasitics, by the project's gate-level runs (``scripts/idle_power_sim.sh``)
and its power script, against the release top after its clock tree:

=======================================  ===============  =============
top                                      idle / full mW   ratio
=======================================  ===============  =============
release flow (top-route-12), tree        2.83 / 8.61      32.84%
core-gate-1, earlier version, tree       0.61 / 9.02      6.81%
core-gate-1, last version, global route  0.40 / 9.69      4.11%
=======================================  ===============  =============

The release top's figure at this stage lies within 0.33 points of its routed
figure (32.51%, run top-eco-7), so the stage is a fair judge of the idea.
With the core asleep, only the free branch (the port buffer, the gate's clock
pin, the crossing's core side and its delay buffers) and the APB domain
toggle. The limit of 15% is met with room. The earlier version still ran the
crossing's core side on the free clock. The last version puts it behind the
gate, and its figure was taken on its global-routing database with the same
placement parasitics. Full load rises with the delay buffers that the later
arrival of the latest branch asks for (843 against 506).

Layout
~~~~~~

The layout does not close yet. The change was judged at the clock tree and
then at global routing, and the patch's RTL and flow scripts mend all but the
last of what was found:

1. Driven by the clk port alone, the gate saw the clock at 276 ps and took
   170 ps of its own. A buffer at the port now drives it (gate input at
   42 ps, output at 77 ps).
2. The gate sees the clock a trunk earlier than the registers, so an enable
   register balanced with them missed the gate's setup by 138 ps. A second
   register on the port buffer's own clock retimes the enable beside the
   gate (the gate's enable then has +822 ps), at one more edge each way: a
   beat offered to a sleeping core is taken on the fourth edge after
   ``s_axis_tvalid`` rises. The retiming register has no reset, since the
   reset tree reached it 735 ps late. It opens the gate on the second edge
   of a core reset through the enable register's reset.
3. Behind the gate the tree builder cloned clock gates and trunk leaf
   buffers whose sinks lie far apart (11 clones), which it never did on the
   release top. The clones' branches escaped the balance, and hold repair
   added 9,683 buffers until legalization failed (``DPL-0017``). The tree
   builder leaves a fixed driver alone, so the trunk and the gates are now
   held (``FIRM``) once the trunk is built, and no clone is made.
4. The crossing's core side first stayed on the free clock, and its snapshot
   registers stand by the merge at the east end, so the free branch spanned
   the die and its tree buffers could not be legalized. Only the crossing's
   synchronizers stay on the free clock now, and a request or a handshake in
   flight keeps the core busy.
5. Open: with the flow's repair, the latest branch arrives at 1,039 ps
   against 824 ps on the release top, and 843 delay buffers and 7,534 hold
   buffers go in after the tree (506 and 6,238 on top-route-12). At global
   routing (no overflow, 558,625 um of wire) setup misses by 293 ps on 6
   endpoints (TNS -0.93 ns), all enables of the quantizer's input gates
   (``u_point_gate``, ``u_spare_gate``, ``u_cfg_gate``) fed from
   ``s_axis_tvalid``: their gates see the clock ahead of the stream
   registers' mean arrival, from which the port budget counts, by more than
   on the release top. Hold is met (+4.2 ps, 294 buffers at global routing).

The next step is to put the delay buffers of each gated branch below its gate
rather than in front of it, which gives those enables the time back and also
stops the delay buffers at idle, and then to take the top through detailed
routing and its ECO round before the change is merged.
