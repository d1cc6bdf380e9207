Closure round 9: repairs for a new layout
=========================================

This round mends two design faults of Release 1.1, restores four checks and
views that were weaker than the documents claimed, and lays the mended
design out again. Slack, power and IR drop rest on the typical-only SRAM
view and are estimates. From this round on the view is derated late to the
slow-corner figures of the design review (read 315 ps, setup 72 ps) rather
than by 10%.

APB response after an APB reset
-------------------------------

``apb_pready`` follows the synchronized APB reset, so an access whose setup
phase falls in the first ``pclk`` cycle after ``presetn`` rises takes one
wait state. ``vds_apb_regs`` loaded ``prdata`` and ``pslverr`` at every edge
from the setup term, so the wait-state edge replaced the response prepared
in the setup cycle with zeros. Both are now held while an access waits
(``psel`` and ``penable`` high, ``pready`` low), and a write acts only at the
edge that completes it.

The bench's own access task raises ``presetn`` at a falling edge and sets up
its access at the next falling edge, so its first access after an APB reset
was always sampled at the second rising edge. The new test ``apb_release``
(in the run ``+test=resets_apb,apb_release +seed=4``, since the sign-off
tool takes at most twelve bench runs) sets up a read of ID, a read of SCALE,
a read and a write of an unlisted address and a write of ORIGIN_X in the
first cycle after the release, waits for ``apb_pready`` and judges the
response at the edge where it is high. On the RTL of Release 1.1::

    BENCH FAIL read of ID, set up 0 cycles after the APB reset: 0x00000000 with apb_pslverr 0, expected 0x56445301 (test resets_apb,apb_release, seed 4, cycle 22644, 28305000 ps)

On the mended RTL every access set up in the first cycle takes one wait
state and is right, and every access set up a cycle later takes none.

Drop counts above 65,535
------------------------

Each tile counted a batch's pool and saturation drops in 16 bits that stopped
at 65,535, and its walk-end beat carried 16 bits of each. The counters are
now 32 bits and count modulo 2**32, as the trailer's accepted count does.
The walk-end beat carries them as pool drops (31:0) and saturation drops
(63:32), so ``vx_data`` is 64 bits wide, and the emitted count that the beat
also carried, which the merge never read, is gone with its counter. The
merge sums, the snapshot and DROP_POOL and DROP_SAT are 32 bits. The spine's
voxel buses and the crossing's snapshot grow by 24 and 26 wires at the
merge cut, which now carries 801 wires, 52% of the spine's tracks at 128
rows (the specification, Spine).

The new test ``drop_counts`` (in ``+test=limits,drop_counts +seed=6``) sends
70,000 points into one voxel of tile 0 and expects one record of 255 and a
trailer with 69,745 drops, then a batch with 66,600 pool drops in tile 0
after its node and leaf rows are taken. On the RTL of Release 1.1::

    BENCH FAIL batch 10 (70000 points): trailer dropped 65535 plus the records' counts 255 is not accepted 70000 (test limits,drop_counts, seed 6, cycle 433786, ...)

With the saturation batch shortened in a scratch copy, the pool batch alone
fails there with ``trailer dropped 65535 plus the records' counts 1322 is
not accepted 67922``. The two runs take 9.9 s and 0.85 s under the sign-off
tool. The A1 wake bench read the emitted count from the walk-end beat, so it
now checks one record and no drop for its batch with a singleton
(``make a1-wake`` passes, ``make a1-test`` keeps its four failing cases).

Memory timing at the slow corner
--------------------------------

The tile's constraints derated the memories' typical view by 1.10 on cell
delay only, which gave a 240 ps read and left the setup check at the typical
50 ps. They now derate the late read and the checks by 1.445, which gives
the design review's 315 ps and 72 ps, at every corner (only setup paths take
a late check, and they bind at the slow corner alone). ``make
memory-paths-tile`` reads the routed tile's views at the slow corner, fails
unless the read and setup carry those figures, and reports the worst setup
slack of the memory reads and of the memory inputs. Its failing-input test
gives it the constraints without the check derate (``make
memory-paths-test``: the report fails at 50 ps).

On the routed tile of run tile-eco-8 (its hand-off views, SS, run
signoff-run-1)::

    memory-paths read: 315.0 ps from clock to data, worst setup slack 16.6 ps, ending at u_table/word_q[92]$_DFFE_PP_/D
    memory-paths write: setup check 72.3 ps, worst setup slack 0.6 ps, at g_node_bank[0].u_ram/u_ram/addr_in[4]
    memory-paths PASS

The same constraints on the RTL of Release 1.1 (run tile-derate-1, in a
build of its own) met setup at placement (+2.5 ps, with a bank 1 read on the
worst path) and after the clock tree (+11.4 ps). The mended tile missed by
28.1 ps after detailed routing (TNS -250.2 ps, flow estimate), and its ECO
round brought it to +0.6 ps, the figure that sign-off confirmed (setup
+0.558 ps, hold +5.1 ps at FF). The node step and the write-back table
therefore meet the review's read, with no margin left on the memory inputs.
The outline grew from 18,395 to 18,469 um2 (limit 18,600).

A1 own checks
-------------

``make signoff`` now runs on revision A1 every own check that it runs on A0:
the four-state reset of the A1 RTL, scan shift through the A1 tile and top,
idle power of both (the A1 design lists), and flat timing of the A1
hierarchy at both corners and modes. Each A1 check is a target of its own
(``scan-sim-tile-a1``, ``flat-timing-a1`` and so on) with its own output
folder.

The core reset and ``s_axis_tready``
------------------------------------

The quantizer drove ``s_axis_tready = rst_n & input_ready``, with ``rst_n``
from the second stage of the core reset synchronizer, which is clocked about
320 ps early on purpose and was waived from the port-skew limit. The
synchronous reset already clears ``input_ready`` at the edge after the
synchronizer's output falls, so ``s_axis_tready`` now comes from that flop
alone, on the west port leaf, and the waiver is gone from both top
configurations. ``s_axis_tready`` is then low from the fourth rising edge of
``clk`` after ``rst_n`` falls, one edge later than before, and
``m_axis_tvalid`` from the eighth (a scratch simulation of the top showed
both edges; the interface description states them).

Hand-off constraints
--------------------

``make handoff`` copied the flow's SDC files, which source the sign-off
tool's helper and take each port delay against a reference register that
the helper picks on the database. It now writes one SDC a level, mode and
corner from the signed-off database and the sign-off run's parasitics of
that corner, with each of those port delays as a figure against the clock
(the budget plus the reference register's late arrival for ``-max`` and its
early arrival for ``-min``, less it for outputs), and a comment with the mean
arrival, the register and its arrivals. A check times the database once with
the flow SDC and once with each written file and compares the worst setup
and hold of every port, port group and path group within 0.5 ps. Its
failing-input test (``make handoff-sdc-test``) gives it a port delay 10 ps
later, figures against the mean arrival (25.7 ps off on the tile at SS), an
unreadable line, the flow SDC and a missing file.

The tile's six files were written and checked on tile-eco-8 with the
sign-off parasitics of signoff-run-1 (the first command of ``make
handoff-a0``)::

    vds_tile.func.slow: core_clk: mean arrival 357.76 ps, reference g_node_bank[2].u_arb/tag_hit[1]$_DFF_P_/CLK early 333.51 late 382.02
    handoff-sdc-check PASS: vds_tile.func.slow.sdc at SS: 276 figures, largest change 0.002 ps
    handoff-sdc-check PASS: vds_tile.func.typ.sdc at TT: 276 figures, largest change 0.002 ps
    handoff-sdc-check PASS: vds_tile.func.fast.sdc at FF: 276 figures, largest change 0.003 ps

and the same for the three shift files (at most 0.004 ps). The top's six
files on top-eco-9 (the second command, whose run of ``vds_top`` failed its
clocks check) passed as well, with 691 and 690 figures and at most 0.005 ps
of change::

    vds_top.shift.slow: core_clk: mean arrival 808.69 ps, reference u_quant/head_data[2]$_DFF_P_/CLK early 753.72 late 863.66
    handoff-sdc-check PASS: vds_top.func.slow.sdc at SS: 691 figures, largest change 0.003 ps

The hand-off's copy step was not run, since no top passed sign-off.

Documents
---------

The interface description now gives the edges at which the stream ports
follow the core reset, the APB wait state after ``presetn`` and the held
response, CTRL reading 0, the STATUS bits that ``presetn`` does not reset,
``apb_pslverr`` by STATUS.CORE_RESET, the sequence numbering of trailers,
what each reset does to a snapshot in its crossing, the tile's reset length
and output latency, when the tile counts its first credit, and the limit of
63 outstanding credits. A scratch simulation of the tile alone showed
``st_ready`` low from the fourth rising edge after ``rst_n`` falls on an idle
tile and from the third on a busy one. The specification gives the surface
run's wall patch (x 680 to 687, y 818, z from the eight per-tile draws of
seed 12, printed by a scratch copy of the bench), whose y has bit 2 clear and
bit 1 set, and the merge cut of 801 wires. The integration notes give the
insertion delay at the stream port registers at SS, TT and FF, from the
routed top of this round.

Flow changes
------------

* The flow passes ``DETAIL_PLACEMENT_ARGS`` to the placement stage alone, so
  the top's legalizations after placement ran at the default reach of 27 um.
  On the placed-tile top of run top-placed-1 two crossing buffers of the
  snapshot that timing repair had put over tile 3 (at 487, 233 um, 37 um
  from a row) stopped the clock tree stage with DPL-0036. The top's later
  stages now read the 60 um reach from ``VDS_TOP_LEGAL_REACH``, and
  top-placed-2 passed the tree (setup +6.7 ps, hold +13.6 ps) and global
  routing with no overflow.
* Synthesis sums its sources in the design list's order instead of the
  whole design list, so that a change to the bench's runs does not rebuild a
  level.
* The top's ECO round legalizes again with no cell held when its placement
  check fails (below).
* ``make signoff`` runs the top's flat timing and its idle power in chains of
  their own beside its other checks.
* ``make clock-tree-top`` also runs at the typical corner, so that the port
  registers' insertion delay is reported at each corner.

Runs
----

The mended tile was built by ``make tile-views`` at commit a45bdf8 from an
empty ``build/`` (run tile-route-7 and its ECO round tile-eco-8), in 1 h 36
min on a machine shared with other runs. ``make signoff`` then ran on the
same build at commit b69ba68 (run signoff-run-1), whose tile sources,
constraints and flow scripts equal those of a45bdf8. The stamps of the tile's
stages were rewritten by hand for the new summing of the design lists, so the
run took the tile as built (``tile-flow`` passed in 1 s).

======================  ==========================  ===========================================
step                    wall time                   result
======================  ==========================  ===========================================
tile's own checks       from 16:28                  scan shift, SLVT share, clock tree, memory
                                                    paths, spares and idle power pass
signoff-vds_tile        24 min at -j 4              SIGNOFF PASS, 28 checks
A1 tile                 ECO 15 min, views 2 min     8 spare gates, XOR metal and via only;
                                                    scan shift and idle power pass
top-flow                1 h 21 min to the ECO       routed with 0 violations, setup +32.6 ps,
                                                    hold -10.5 ps (flow report); the ECO round
                                                    stopped on DPL-0033
signoff-vds_tile_a1     22 min at -j 4              SIGNOFF FAIL: routing, one marker
top-flow, again         53 min (ECO round)          routed again with 0 violations
signoff-vds_top         44 min at -j 8              SIGNOFF FAIL: clocks, port skew
top and A1 checks       from 18:53                  as in the table below
======================  ==========================  ===========================================

The top's ECO round stopped at its placement check after legalizing its new
cells with every other cell held::

    [WARNING DPL-0005] Overlap check failed (2).
    [WARNING DPL-0011] Padding check failed (2).
    [ERROR DPL-0033] detailed placement checks failed.

The round now legalizes again with no cell held when that check fails, and
the moved cells' nets are rerouted with the rest (commit 338f7ef). The step
``top-flow`` was then run again by hand (``make signoff-top-flow``), and the
rest of the run's last group after it, since ``make signoff`` had already
judged every step that needs the top as not run.

The A1 tile failed one item of the routing check::

    FAIL  routing      5 of 6 items passed, 777 s
            fail rules/Corner_Spacing/M4: 1 in .../vds_tile_a1/routing/violations.txt: record_data[56] and scan_enable_middle_18_net at 105.451 5.076 um

``record_data[56]`` is one of the nets that the singleton filter's patch
connects to a spare NOR2 (``spare_even_11_3``, 7.9 um from its pins). The
metal ECO's router reported no violation, since it does not check that
corner rule. The A1 tile of Release 1.1 passed the same check. This is open.

The top
~~~~~~~

The top of run top-route-13 (built from synthesis in signoff-run-1 on the
views of tile-eco-8) reached global routing at +39.4 ps of setup and +12.3 ps
of hold with no overflow, although its merge cut now carries 801 wires. It
routed with no violation (+32.6 ps setup, -10.5 ps hold in the flow's
report), and its ECO round (top-eco-9, the round's second attempt) routed
again with no violation.

======================================  ==============================================
check on top-eco-9                      result
======================================  ==============================================
sign-off slack, electrical, ir,         pass (setup +41.0 ps, hold +4.2 ps at FF,
                                        IR drop 1.35% and 1.58%, 308.9 mW,
                                        mutants 29 of 30 and 16 of 20)
routing, lvs, gatesim, bench
sign-off clocks                         **fail**: port skew 66.9 ps at SS, limit 62.5
floorplan check (own)                   **fail**: supply pins on M7 and M8 besides M9
scan shift, A0 and A1                   17 of 17 chains
SLVT share                              0.9% (371 of 42,359 cells)
spares                                  1.16% of cell area, 37.3 um to the farthest
                                        free spot
flat timing, slow func, A0 and A1       setup +4.2 ps, hold +6.1 ps
idle power, A0                          the top's own cells 3.92%, tiles
                                        2.97%, block 3.06% (TT)
idle power, A1                          the top's own cells 3.97%, tiles
                                        2.98%, block 3.07% (TT)
======================================  ==============================================

The clocks check fails on two west stream registers::

    FAIL  clocks       15 of 16 items passed, 259 s
            fail port_skew/func/SS/core_clk: 0.066867 ns (at most 0.0625), u_quant/spare_data[100]$_DFF_P_/CLK at 0.8756, mean 0.8087; 2 of 356 port registers over

They are the quantizer's spare input registers, at the far end of the west
stream branch, whose 223 registers spread over 93.4 ps at SS (840.7 to
934.1 ps in ``make clock-tree-top``). Release 1.1 read 53.9 ps here, on its
own tree. No register is waived any more, and the two are not the ones that
the waiver named. The fix is a round that moves the latest port registers'
clock pins to an earlier point of their branch, as the tile's ECO round does
for far clock pins, with the top routed again. It was not made this round.

The floorplan check fails on the top's supply pins::

    supply pin layer                   FAIL M7 M9 M8

``VDD`` has 50 pin shapes on M7 and one on M8, each 32 nm tall at the north
edge of the die, besides its 25 on M9 (``VSS`` has only its M9 pins). The
tile grew by 0.25 um in height, so the top is 0.54 um taller than Release
1.1's, and VDD's M7 straps now end on the die's edge. This was found on the
placed database and is not mended.

The runs wrote their figures to ``runs/signoff.csv`` (``--record``): the
rows of ``vds_tile``, and those of ``vds_tile_a1`` and ``vds_top`` from runs
that failed one check each. The rows of ``vds_top_a1`` are still Release
1.1's.

The A1 top's sign-off (signoff-vds_top_a1, at -j 3 beside the others)
fails the same clocks item. Its other 25 checks that ended pass. It was
stopped at the landing with its mutants and drc checks still running.

Both idle-power builds of the top were stopped by the kernel for lack of
memory (Verilator killed by signal 9) while two sign-off runs and two flat
timing sessions ran beside them. The A0 build was run again once those had
ended (``make signoff-top-idle-power``, 25 minutes) and passed, and so did the A1 build
after it (``idle-power-top-a1``, 25 minutes).
