Closure round 4: the top's ECO rounds top-eco-5 to top-eco-7
=============================================================

This round closed the top's last hold endpoints and slew pins with the
scripted ECO round (``make top-eco``, ``flow/scripts/top_eco.tcl``) on the
routed top of run top-route-12, and ran the top's sign-off on the result.
The tile is unchanged (tile-eco-6 and its views). Slack, power and IR drop
rest on the typical-only SRAM view with a 10% derate and are estimates.

Starting point: top-route-12, sign-off by parts (runs/closure_3.rst): hold
at FF -12.2 ps on 3 endpoints in func and shift, 40 slew pins over 0.32 ns
at SS (38 at TT, 43 at FF), 36 of them loads of one ``u_cfg_cdc`` buffer.

top-eco-5: padded legalization, incremental route (stopped)
------------------------------------------------------------

The last round's reading of DRT-1231 was that new hold buffers abutting
registers took their pins' access points. So the new and resized cells were
given 3 sites of padding on each side for their legalization
(``dpl::set_padding_inst``, ``VDS_ECO_PAD``), with a hold margin of 5 ps::

    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    slew: 9 drivers upsized, 1 over 272 ps with no larger size
    24 new or resized cells padded by 3 sites on each side
    max displacement            1.1 u
    15 cells added, 9 resized or moved, 48 nets changed

The router stopped at 90% of its first pass::

    [ERROR DRT-1231] Pin u_cfg_cdc/snap_staged\[95\]$_DFF_P_/SE does not have access point

That register and its scan-enable leaf net were untouched, and the nearest
changed cell (``u_cfg_cdc/place7530``, resized) stands 17 um away, so the
padding does not explain the stop, and neither did the neighbour reading of
the last round. The round was stopped during its second attempt. The
sizing step also showed why slew could not close by sizing alone: the
pins over the limit are loads of registers (which keep their size) or of a
driver whose slew is the wire's (``u_cfg_cdc/place7530``, 401 ps at FF
behind a BUFx16f).

top-eco-6: repeaters and a full route
-------------------------------------

Two changes went into the round:

- ``repair_design`` on the extracted parasitics after the sizing, as the
  tile's round does, for what sizing cannot mend, followed by the hold
  repair again. Its first attempt (in a trial variant) stopped before
  routing on RSZ-0074, "Failed to build tree from global routes for pin
  'u_quant/_26308_/Y'": the resizer estimated the nets that the edits had
  changed from global routes that an ECO has not yet made. Every net is now
  estimated from placement and the extraction read again over it, as the
  clock-split step already did.
- A full detailed route (``VDS_ECO_FULL_ROUTE``): the wires of every signal
  net are taken up and the router routes the top again on the global
  routes (the kept guides, and new ones for the changed nets). Routed
  incrementally, top-eco-4 and top-eco-5 had stopped on DRT-1231 on
  untouched registers, a new pin each attempt; the base flow's router,
  which starts without wires, has met none. The hold margin went back to 10 ps, since every net's
  parasitics move a little.

::

    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    slew: 9 drivers upsized, 1 over 272 ps with no larger size
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
    == after the edits, before routing (new nets carry no parasitics)
    worst slack max 12.41
    worst slack min 10.05
    max slew violations 0
    62 cells added, 9 resized or moved, 137 nets changed
    full route: wires taken up on 39996 nets

The 62 new cells are 53 hold buffers (BUFx2) and 9 repeaters, by a
comparison of the two databases' cells (the resizer's own line says 16 hold
buffers, its last pass). The full route took 6 passes and ended with 0
violations, about the same course as the base flow's (13,793, 2,301, 1,761
... 0, against 13,727, 2,452, 1,708 ... 0). The flow's report on the
extracted result: setup +21.8 ps at SS, hold +6.1 ps, no TNS.

Sign-off by parts (``signoff run --only``, 20 checks): slack passes in every
mode and corner, so hold is closed, and placement, size, structure, grid,
equiv, macros, crossings, parasitics, corners, clocks, constrained, sdc,
exceptions, lvs and routing pass. Electrical got worse::

    fail slew/func/SS: 68 pins over; worst u_cfg_cdc/_2969_/A2 0.4541 ns (at most 0.32)
    fail slew/func/FF: 85 pins over; worst u_cfg_cdc/_2969_/A2 0.4998 ns (at most 0.32)

65 of the 68 are loads of one net, ``u_cfg_cdc/net16882``: ``repair_design``
had put a BUFx24 (``wire16901``) between the resized BUFx24 and all 90 loads
of a snapshot enable. The loads lie within 13 x 18 um, 11 to 29 um from the
buffer; the net's wire is 17.9 fF, its pins 46 to 84 fF, and the path read
at SS::

    90   88.93   21.26   46.36 1556.32 v u_cfg_cdc/wire16901/Y (BUFx24_ASAP7_75t_R)
                447.75  149.07 1705.39 v u_cfg_cdc/_2969_/A2 (OA21x2_ASAP7_75t_L)

21 ps at the driver and 448 ps at the load, after 149 ps of wire: the slew
is the resistance of the lower-layer tree across 90 loads, which no size of
driver mends, and which the placement estimate the repair judged it by did
not show. The other three pins are quantizer loads of a BUFx16f on a
67-load net at 0.322 ns.

top-eco-7: loads split into groups
----------------------------------

The round now splits such nets before the repeaters: a net with more than
16 loads and a load over 272 ps (85% of the limit) after the sizing has its
loads halved along the longer side of their box until each group holds at
most 16, and each group gets a BUFx6f at its centre
(``::vds_eco_split_loads`` in ``flow/scripts/slew_upsize.tcl``)::

    split: u_quant/net7546, 42 loads (278 ps at the worst) in 4 groups
    split: u_quant/net8537, 63 loads (306 ps at the worst) in 4 groups
    split: u_quant/net8427, 67 loads (312 ps at the worst) in 7 groups
    split: u_cfg_cdc/net7511, 94 loads (397 ps at the worst) in 8 groups
    split: 4 nets, 23 buffers

The repeater step then found 5 nets left, and the hold repair one endpoint::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    == after the edits, before routing (new nets carry no parasitics)
    worst slack max 35.25
    worst slack min 10.05
    max slew violations 0
    93 new or resized cells padded by 3 sites on each side
    max displacement            4.0 u
    84 cells added, 9 resized or moved, 159 nets changed

By a comparison of the two databases the 84 new cells are 53 hold buffers
(BUFx2), 23 group buffers (BUFx6f) and 8 repeaters; 9 drivers were
upsized. The full route ended with 0 violations after 7 passes (13,873
after the first), and the round took 57 minutes from ``make top-eco`` to
its GDS, report and picture (``runs/vds_top_eco.png``). The flow's report on
the extracted result: setup +21.5 ps, hold +6.1 ps, no TNS.

Sign-off on top-eco-7, ``signoff run --record --only`` with size,
structure, placement, routing, slack, electrical, clocks, exceptions and
constrained (the checks whose figures the record keeps, except power, whose
half-hour run was left to the release run; the recorded ``power_mw`` of
307.1 is top-eco-6's, from the same run's power check there)::

    pass setup/func/SS 0.021461 ns (at least 0), u_quant/offset_scale[4]$_DFF_P_/QN to u_quant/gen_axis[1].carry_word[27]$_DFF_P_/D
    pass hold/func/FF 0.006696 ns (at least 0), gen_column[2].u_spine_point/point_data_out[14]$_DFF_P_/QN to gen_column[3].u_spine_point/point_data_out[14]$_DFF_P_/D
    pass hold/shift/FF 0.006696 ns (at least 0), ...
    pass slew/func/SS 0 pins over; worst gen_tile[1].gen_stage[2].u_spine_voxel/_134_/A 0.3028 ns (at most 0.32)
    pass slew/func/FF 0 pins over; worst u_quant/_18863_/A1 0.2887 ns (at most 0.32)
    pass port_skew/func/SS/core_clk 0.035058 ns (at most 0.0625)
    pass slew/func/TT 44.52 ps (at most 60), u_steer/bus_data[19]$_DFF_P_/CLK; 0 of 5716 pins over

Slack and electrical pass in every mode and corner, so the pending rows
``vds_top:slack`` and ``vds_top:electrical`` were removed (the check fails a
row under which nothing fails). Before and after, from top-route-12 to
top-eco-7:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-eco-7
   * - setup WNS, SS (sign-off)
     - +13.7 ps
     - +21.5 ps
   * - hold WNS, FF (sign-off)
     - -12.2 ps, 3 endpoints
     - +6.7 ps
   * - slew pins over 0.32 ns, SS / TT / FF
     - 40 / 38 / 43
     - 0 / 0 / 0, worst 0.303 ns
   * - port skew, SS core_clk
     - 32.8 ps
     - 35.1 ps
   * - router violations
     - 0
     - 0
   * - cell area (um2, sign-off)
     - 5,610.6
     - 5,619.3
   * - wire length (um, sign-off)
     - 469,669
     - 469,940

Own checks on top-eco-7
-----------------------

The project's own scripts on tile-eco-6 and top-eco-7 (``make`` of each
target with the final databases)::

    flat-timing PASS: func fast, setup WNS 325.1 ps, hold WNS 5.6 ps
    flat-timing PASS: func slow, setup WNS 2.0 ps, hold WNS 12.9 ps
    flat-timing PASS: shift fast, setup WNS 5215.1 ps, hold WNS 10.8 ps
    flat-timing PASS: shift slow, setup WNS 4755.6 ps, hold WNS 34.4 ps
    scan-sim vds_top PASS: 17 chains of 566 to 2991 flops, 80 bits judged at each output; vds_tile has 5330 of 5330 scan-capable flops on chains, 0 synchronizer first stages left out; vds_top has 5706 of 5706 scan-capable flops on chains, 10 synchronizer first stages left out
    spare area                     ok   65.2 um2 of 5554.1 um2, 1.17%, at least 1.0%
    spread                         ok   farthest free spot (511.5, 355.5) is 38.2 um from a spare gate, at most 40 um
    slvt-share PASS: vds_top: 224 of 40503 cells SLVT (0.6%), limit 32%; LVT 14233, RVT 26046
    clock-tree PASS: vds_top slow: sinks timed core_clk 5152, apb_clk 572, 61 clock gates; every sink clocked and timed, no skew or insertion limit given
    floorplan check: passed
    feed-points-check: passed

Flat timing now passes in all four runs, so its pending row was removed.
Across the tile boundary, fast func::

    across  hold        19.9      13.8         0.0         0.0  top alone
    top     hold         6.2       6.7         0.0         0.0  top alone

(flat, then the level alone): the top alone reads the boundary 6.1 ps worse
than flat timing, on the safe side, and its own paths within 0.5 ps.

Idle power (``make idle-power-top``) fails as before on the top's own cells::

    idle-power tile level PASS: vds_tile over 8 scopes: idle 2.6348 mW, full load 84.1181 mW, ratio 3.13%, limit 15%
    idle-power top level FAIL: vds_top over 1 scopes: idle 2.8034 mW, full load 8.6242 mW, ratio 32.51%, limit 15%
    idle-power PASS: vds_top (top cells and eight tiles) standard cells, corner TT (0.70 V, 25 C): idle 5.4382 mW, full load 92.7423 mW, ratio 5.86%, limit 15%
    idle-power FAIL: level over the limit: top

2.10 mW of the top's 2.80 mW of idle power is clock: the ungated trunk, its
delay buffers and the clock gates' inputs. The ECO round does not touch it;
the row stays in ``signoff/pending``.

The failing-input tests of the idle-power check (``make idle-power-test``,
on tile-eco-6) were run again after the last round's change to its exit
status, and all six cases hold::

    ok   measured passes: ratio 3.15%
    ok   load_as_idle fails: idle-power FAIL: vds_tile standard cells, corner TT (0.70 V, 25 C): idle 10.4284 mW, full load 10.4284 mW, ratio 100.00%
    ok   missing fails: idle-power FAIL: missing /work/main/build/tests/idle_power/absent.vcd
    ok   renamed_scope fails: no pin of vds_tile annotated from /work/main/build/tests/idle_power/renamed.vcd
    ok   partial fails: 153763 of 167535 pins annotated from /work/main/build/tests/idle_power/partial.vcd in scope vds_power_top/vds_tb/dut/u_tile0, below 99%
    ok   open_gate fails: idle-power FAIL: vds_tile standard cells, corner TT (0.70 V, 25 C): idle 8.5816 mW, full load 10.4558 mW, ratio 82.08%, limit 15%

Revision A1 on top-eco-7
------------------------

``make top-a1 a1-xor-top`` merged the A1 tile's GDS into top-eco-7's::

    a1-xor PASS 11 layers differ, all metal or via

``signoff run --record --only`` on the A1 top (size, structure, placement,
routing, slack, electrical, exceptions, constrained, frozen): all pass but
``frozen``, which stops again with "frozen.start is the final layout itself"
(signoff 1.6d): the A1 top's database is the A0 top's, unchanged, and the
check will not compare a database with itself. The ``tool:`` row stays and
the XOR stands in.

Release run of the top
----------------------

A ``--record`` run refuses ``--release`` in the same run ("CI and releases
compare figures with the record; write it in a run of your own"), so the
figures were recorded first by the run above, and ``signoff run
signoff/vds_top.toml --release -j 10`` then ran every check on top-eco-7
(91 minutes, beside the own checks and the A1 top's runs)::

    PASS  bench        16 of 16 items passed, 3201 s
    PASS  coverage     3 of 3 items passed, 2822 s
    PASS  mutants      2 of 2 items passed, 5226 s
    PASS  gatesim      24 of 24 items passed, 3687 s
    PASS  rtl          6 of 6 items passed, 3528 s
    PASS  power        4 of 4 items passed, 3410 s
    PASS  ir           2 of 2 items passed, 3722 s
    PASS  drc          3 of 3 items passed, 5162 s
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_surface_points_per_cycle
    SIGNOFF FAIL vds_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passes; the one failure is the record's. The
bench's surface-workload figure had never been recorded, since the record
run before this one took the layout and timing checks only and the last
whole recorded run of the top predates that figure. ``signoff run --record
--only bench`` on the same database writes it (run after this one; see the
table of runs). The record run of the bench afterwards (27 minutes at -j 8)::

    PASS  bench        16 of 16 items passed, 1650 s
    N/A   record       6 figures were written to runs/signoff.csv, not compared
    figures: bench_input_points_per_cycle=1 bench_output_records_per_cycle=0.788 bench_idle_start_ns=2987.7 bench_idle_end_ns=5487.5 bench_short_batch_points_per_cycle=0.4307 bench_surface_points_per_cycle=0.8598

The release run has to be run again before the top is signed off. A second
one was started as soon as the record held the figure, at -j 7 beside the
record runs; it had passed 18 checks (lock, placement, size, structure,
design, grid, equiv, crossings, lvs, parasitics, electrical, slack,
corners, macros, constrained, clocks, exceptions, sdc) and was in its drc,
mutants and simulations when this round ended, so it gave no verdict.

Figures of the release run: static IR drop VDD 1.33% (9.29 mV) and VSS
1.54% (10.8 mV) at the specification's feed points, limit 2%; power 307.1 mW
on the workload at TT, of which 299.4 mW is the eight tiles' (each counted
with the 37.43 mW of its own run); wire length 469,942 um, 406,200 vias,
no router violation; drc 0 violations over 389 windows; mutants 27 of 30
caught (90%), control mutants 17 of 20 (85%); line coverage 100% (1,054 of
1,054), branches 99.8% (485 of 486, not ``rtl/vds_reset_sync.v:18``).

The A1 top's ``--release`` run (at -j 4, niced, beside the top's) had passed
lock, placement, size, structure, design, grid, crossings, lvs, macros and
equiv when it was stopped to give its cores to the record runs. It could
not have passed: ``frozen`` is the ``tool:`` row above, and the A1 top's
record held no bench or power figures yet. ``signoff run --record --only
bench,power`` on the A1 top then wrote them (bench and power pass; A1's
filter gives 0.6222 records per cycle on the workload against A0's 0.788,
and 306.8 mW)::

    N/A   record       7 figures were written to runs/signoff.csv, not compared
    figures: bench_input_points_per_cycle=1 bench_output_records_per_cycle=0.6222 bench_idle_start_ns=3097.7 bench_idle_end_ns=5597.5 bench_short_batch_points_per_cycle=0.4406 bench_surface_points_per_cycle=0.8598 power_mw=306.8


``make signoff`` wall time
--------------------------

Not measured from an empty ``build/``. From this round's and the last
rounds' pieces, on its longest path: the tile to GDS about 2.5 hours, its
ECO round 30 minutes and its views, the top from synthesis to GDS about
1 hour 20 minutes, the top's ECO round 57 minutes (its full detailed route
about 40 of them), and the top's whole ``signoff run`` 91 minutes (its
mutants 87 minutes and drc 86 minutes of it, side by side), then the A1
top's run; the tile's runs and the own checks go beside. That is about
7.5 to 8 hours, over the aim of about six hours. The time goes to the
tile's flow (placement and routing of its 36,000 cells and 8 SRAMs), the
top's two detailed routes (base and ECO) and the top's whole run.
