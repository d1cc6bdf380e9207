Closure round 8: Release 1.1 with the core clock gate
=====================================================

This round signed off the gated top of run core-gate-2c-eco2 with
``signoff run --release`` at all four levels, as Release 1.1. On the way it
gave the A1 top its first verdict on that top, made the A1 bench catch the
quantizer mutant that only the A0 bench caught, and hardened CI after a
failed run. Slack, power and IR drop rest on the typical-only SRAM view with
a 10% derate and are estimates.

CI at the last landing
----------------------

The CI run of the last landing (commit de72fbf) failed after 943 s::

    SIGNOFF FAIL vds_tile (not signed off): 4 passed; failed: mutants; not run: gatesim, ...
    make[1]: *** [Makefile:29: bench-vds_tile] Error 1

The printed part of its output does not show the mutants check's own lines.
The lines shown run straight from the tile's bench result (129 s) to its
verdict, so the mutants line was printed before the bench line, which
suggests that the check failed early, in its build or in its runs without a
mutant, before any survivor was judged. This is a reading of the order of
the lines, not a finding. CI ran both levels' function checks at 12 threads each
beside the tile flow at 4, 28 threads on 15 cores.

The same commit did not fail here:

==============================  =======================================  =======================
run                             setting                                  tile mutants
==============================  =======================================  =======================
ci-clone-4, commit de72fbf      ``.ci/run`` from a fresh clone, empty    pass, 198 s (29 of 30,
                                HOME, 12 threads per level                19 of 20)
stress-1, stress-2              two more copies of the tile's function   pass, 228 s and 226 s
                                checks at 12 threads, beside ci-clone-4
==============================  =======================================  =======================

Both draws, their survivors (numbers 0 and 110) and the proved mutants
(9, 27 and 105) were the same in every run. The top's mutants passed in
ci-clone-4 as well (522 s). ci-clone-4 has no verdict of its own, because its
clone was removed while its floorplan tests ran. The cause of the failure
in CI is therefore not known. Three changes follow from it:

* ``make ci`` runs each level's function checks at 6 threads
  (``VDS_CI_BENCH_JOBS``), 16 threads in all with the tile flow.
* The tile's configurations take ``patience = 4``, as the top's do, because
  the tile's bench is the top's bench with eight tiles and its builds and
  runs are as long.
* ``.ci/run`` ends a failed run with each failed check's items and notes,
  read from the runs' ``report.json`` (``scripts/ci_failures.py``), so that
  the end of the CI output names the cause.

``.ci/run`` from a fresh clone of commit 2977c7e with an empty HOME and the
lock beside it, beside the A1 top's sign-off at 8 threads and a bench run at
6, passed (ci-clone-5)::

    PASS  mutants      2 of 2 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 1022 s
    CI wall time: 23 min

It passed again on commit 74a5f16, this round's last change to anything CI
runs, with the machine otherwise free (ci-clone-6)::

    PASS  mutants      2 of 2 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 804 s
    CI wall time: 23 min

The A1 quantizer mutant
-----------------------

Mutant 7 of the top's draw (``vds_quant.v:232``, bit 2 of a radix-4 digit
inverted in the compare ``digit == 3'b011`` of the z multiplier's row 2) is
caught by the A0 run ``test=config,seed=8`` and survived the A1 bench. The
multiplier-pattern and random-scale batches of that run spread 60 points
evenly over the grid, so nearly every voxel holds one point. The fault moves
a mean by one step of 1/32 (``mean(21,6,1)`` where ``mean(21,6,2)`` was
expected, in a record of count 1), and A1's singleton filter drops such
records. Under ``+a1`` those ten batches now send each point twice, so every
voxel of them holds two points and keeps its record. A0's stimulus is
unchanged, and its bench figures are equal.

The A1 top's function checks (mutants-a1top-8, ``--only
lock,design,bench,coverage,mutants -j 6``)::

    7,all,caught,"test=config,seed=8,a1",".../vds_quant.v:232: u_quant.gen_axis[0].gen_row[2].digit[2] inverted in 'digit == 3'b011', ..."

===============================  ==================  ==================
A1 top, mutants                  before              after
===============================  ==================  ==================
all modules (bar 26 of 30)       26 of 30            27 of 30
control logic (bar 14 of 20)     17 of 20            17 of 20
config run with ``+a1``          1.3 s               1.6 s
===============================  ==================  ==================

The remaining survivors at the four levels are those of
runs/bench_checks.rst, under the numbers of the current draws:

==============================  ==========================================  ======================
current number                  change                                      in runs/bench_checks.rst
==============================  ==========================================  ======================
top 11 (A0 and A1)              bit 6 of tile 7's emitted count             top 9
top 15 (A0 and A1)              work term of tile 7's root gate held at 1   top 12
top 27 (A0 and A1)              bit 15 of tile 1's pool-drop counter        top 27
top 92 (A0 and A1)              wake term of tile 6's root gate             top 92
top 97 (A0 and A1)              work term without its context and table     top 97
                                inputs
top 102 (A0), 103 (A1)          write enable of tile 5's node bank 0 held   top 103
                                at 1 during the walk
tile 0 (A0 and A1)              wake term of the root gate lasts one cycle  tile 0
tile 110 (A0 and A1)            reset term of the root gate held at 1       tile 109
==============================  ==========================================  ======================

In A1 the wake is bounded at two cycles, and top 92 and tile 0 survive its
bench too. Their runs were not traced again this round.

The idle-power check's test
---------------------------

The last round let the idle run of ``scripts/idle_power.tcl`` go without
clock transitions, because the core gate stops the clock, and kept the guard
for the load run, without a test. ``tests/idle_power`` now also gives a load
run whose clock never toggles (the tile's load VCD with every change of its
``clk`` removed).

Run on the routed tile (idle-power-test-8), the test first failed on one of
its older cases, the tile's root gate tied open::

    FAIL open_gate: expected FAIL, see .../open_gate.log
    idle-power PASS: vds_tile standard cells, corner TT (0.70 V, 25 C): idle 0.3297 mW, full load 10.5732 mW, ratio 3.12%, limit 15%

The tile's power runs simulate the top's RTL around the tile's netlist, and
the core gate now stops the tile's clock upstream, so a tile with its own
gate held open idles as low as one without the fault. The case now holds
the core gate open as well, through a define of the power bench
(``VDS_CORE_GATE_OPEN``, which forces the gate's enable register), and runs
the idle test without the sleep test that follows it, since a sleeping core
with its gate held open fails that test by design (``VDS_POWER_IDLE_ARGS``).
Run again (idle-power-test-9), all seven cases came out as expected::

    ok   measured passes: ratio 3.12%
    ok   stopped_clock fails: idle-power FAIL: tile level: .../stopped.vcd: [WARNING STA-1453] clock core_clk pin clk has no vcd transitions
    ok   open_gate fails: idle-power FAIL: vds_tile standard cells, corner TT (0.70 V, 25 C): idle 8.6352 mW, full load 10.5732 mW, ratio 81.67%, limit 15%

Neither setting is used by ``make idle-power-tile`` or ``make
idle-power-top``, whose figures stand.

The A1 top's verdict
--------------------

The A1 top of core-gate-2c-eco2 (the gated A0 top with the A1 tile's GDS,
``make top-a1 a1-xor-top``) was signed off with ``--record`` at commit
2977c7e (top-a1-signoff-8), 62 minutes at -j 8 beside CI and a bench run::

    PASS  frozen       3 of 3 items passed, 171 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 2387 s
    PASS  drc          3 of 3 items passed, 3725 s
    SIGNOFF PASS vds_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal the A0 top's: setup +36.1 ps, hold +2.2 ps, IR drop VDD
1.33% and VSS 1.54%, power 306.9 mW on the A1 workload. It ran on the bench
before the A1 config change, with mutants 26 of 30 and 17 of 20.

Release 1.1
-----------

The four levels were signed off with ``signoff run --release``. The tiles'
runs started at commit 3930e2f, the tops' at a311bf2, which adds only the A1
top's rows of ``runs/signoff.csv``. Every run's record check compared its
figures with ``runs/signoff.csv`` and found them within 2%.

================  ==================  ========  ============  ==============================
level             run                 checks    wall time     figures
================  ==================  ========  ============  ==============================
``vds_tile``      tile-release-3      29 pass   28 min, -j 4  setup +2.0 ps, hold +5.6 ps,
                                                              mutants 29 of 30 and 19 of 20
``vds_tile_a1``   tile-a1-release-3   30 pass   29 min, -j 4  as A0, frozen against the
                                                              A0 tile
``vds_top``       top-release-5       30 pass   52 min, -j 8  setup +36.1 ps, hold +2.2 ps,
                                                              power 307 mW, IR drop VDD
                                                              1.33% and VSS 1.54%, mutants
                                                              27 of 30 and 17 of 20
``vds_top_a1``    top-a1-release-4    31 pass   59 min, -j 8  as A0, power 306.7 mW,
                                                              mutants 27 of 30 and 17 of 20
================  ==================  ========  ============  ==============================

::

    SIGNOFF PASS vds_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vds_tile_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vds_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vds_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

The first release run of the top (top-release-4) failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vds_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 7.7587, recorded as 307.03 (within 6.14)

It had started four minutes before tile-release-3 wrote its report into
``build/signoff/vds_tile``, which every run empties first, so the top's power
check found no tile run and counted the tiles at what their Liberty states
(nothing), and the levels check found no tile run either. Run again after the
tile's run had ended (top-release-5), both passed, with each tile counted at
the 37.41 mW of its own run. A top's run must start after its tiles' runs
have ended, as ``make signoff`` orders them.

Worst setup and hold path of each mode and corner, from the slack check of
top-release-5 (``vds_top``)::

    ========  =======  ======  =========  ==========================================================================================
    mode      corner   check   ps         worst path                                                                                
    ========  =======  ======  =========  ==========================================================================================
    func      SS       setup   +36.1      u_cfg_cdc/u_core_sync/sync_out[2]$_DFF_P_/QN to u_cfg_cdc/busy$_SDFF_PN1_/D           
    func      SS       hold    +10.6      u_steer/bus_data[17]$_DFF_P_/QN to u_core_reset_sync/sync_q$_DFF_P_/SI                
    func      TT       setup   +229.6     s_axis_tlast to u_quant/input_ready$_SDFF_PN0_/D                                      
    func      TT       hold    +12.7      gen_tile[4].gen_stage[3].u_spine_voxel/vx_data_out[58]$_DFF_P_/QN to gen_column[3].u_spine_point/ready_out$_SDFF_PN0_/SI
    func      FF       setup   +310.9     s_axis_tvalid to core_enable$_SDFF_PN1_/D                                             
    func      FF       hold    +2.2       gen_tile[4].gen_stage[3].u_spine_voxel/vx_data_out[58]$_DFF_P_/QN to gen_column[3].u_spine_point/ready_out$_SDFF_PN0_/SI
    shift     SS       setup   +4893.1    apb_paddr[11] to u_cfg_cdc/cfg_staged[75]$_DFFE_PP_/D                                 
    shift     SS       hold    +10.6      u_steer/bus_data[17]$_DFF_P_/QN to u_core_reset_sync/sync_q$_DFF_P_/SI                
    shift     TT       setup   +5156.3    apb_paddr[2] to u_cfg_cdc/cfg_staged[101]$_DFFE_PP_/D                                 
    shift     TT       hold    +12.7      gen_tile[4].gen_stage[3].u_spine_voxel/vx_data_out[58]$_DFF_P_/QN to gen_column[3].u_spine_point/ready_out$_SDFF_PN0_/SI
    shift     FF       setup   +5294.1    apb_paddr[2] to u_cfg_cdc/cfg_staged[78]$_DFFE_PP_/D                                  
    shift     FF       hold    +2.2       gen_tile[4].gen_stage[3].u_spine_voxel/vx_data_out[58]$_DFF_P_/QN to gen_column[3].u_spine_point/ready_out$_SDFF_PN0_/SI
    ========  =======  ======  =========  ==========================================================================================

and of tile-release-3 (``vds_tile``)::

    ========  =======  ======  =========  ==========================================================================================
    mode      corner   check   ps         worst path                                                                                
    ========  =======  ======  =========  ==========================================================================================
    func      SS       setup   +2.0       u_table/created_q[0]$_SDFF_PN0_/QN to u_ctx/g_context[6].row_q[0]$_DFFE_PP_/D         
    func      SS       hold    +12.9      u_ctx/g_context[4].z_q[3]$_DFFE_PP_/QN to u_in_queue/entry_q[7][10]$_DFFE_PP_/SI      
    func      TT       setup   +270.0     g_node_bank[0].u_ram/u_ram/rd_out[90] to u_table/word_q[414]$_DFFE_PP_/D              
    func      TT       hold    +8.5       u_ctx/g_context[4].z_q[3]$_DFFE_PP_/QN to u_in_queue/entry_q[7][10]$_DFFE_PP_/SI      
    func      FF       setup   +377.9     g_node_bank[0].u_ram/u_ram/rd_out[122] to u_table/word_q[414]$_DFFE_PP_/D             
    func      FF       hold    +5.6       u_walk/tail_record_q[12]$_DFFE_PP_/QN to u_walk/tail_record_q[30]$_DFFE_PP_/SI        
    shift     SS       setup   +5696.3    pt_valid to u_gate/wake_term_q$_SDFF_PN0_/D                                           
    shift     SS       hold    +12.9      u_ctx/g_context[4].z_q[3]$_DFFE_PP_/QN to u_in_queue/entry_q[7][10]$_DFFE_PP_/SI      
    shift     TT       setup   +5783.4    pt_valid to u_gate/wake_term_q$_SDFF_PN0_/D                                           
    shift     TT       hold    +8.5       u_ctx/g_context[4].z_q[3]$_DFFE_PP_/QN to u_in_queue/entry_q[7][10]$_DFFE_PP_/SI      
    shift     FF       setup   +5828.9    pt_last to u_gate/wake_term_q$_SDFF_PN0_/D                                            
    shift     FF       hold    +5.6       u_walk/tail_record_q[12]$_DFFE_PP_/QN to u_walk/tail_record_q[30]$_DFFE_PP_/SI        
    ========  =======  ======  =========  ==========================================================================================

The A1 levels give the same paths and figures as A0.

``make handoff`` then gathered the views of both revisions from these runs::

    handoff: 56 views in .../build/handoff/a0, 10 of them the files that sign-off judged; vds_tile SIGNOFF PASS, vds_top SIGNOFF PASS
    handoff: 54 views in .../build/handoff/a1, 11 of them the files that sign-off judged; vds_tile_a1 SIGNOFF PASS, vds_top_a1 SIGNOFF PASS


Idle power of the A1 top
------------------------

Idle power of the gated top had been measured on A0 only. The same
simulation and analysis were run on the A1 top of core-gate-2c-eco2 with the
A1 tile's database and the A1 bench (``design_a1.json``,
``designs/vds_tile_a1.json``), at commit 74a5f16 (idle-power-top-a1-1)::

    idle-power top level PASS: vds_top over 1 scopes: idle 0.3273 mW, full load 8.7268 mW, ratio 3.75%, limit 15%
    idle-power tile level PASS: vds_tile over 8 scopes: idle 2.6348 mW, full load 83.9717 mW, ratio 3.14%, limit 15%
    idle-power PASS: vds_top (top cells and eight tiles) standard cells, corner TT (0.70 V, 25 C): idle 2.9621 mW, full load 92.6985 mW, ratio 3.20%, limit 15%

==========================  ========================  ========================
idle, TT, gate level        A0, idle-power-top-8      A1, idle-power-top-a1-1
==========================  ========================  ========================
top's own cells             3.71% (0.33 mW)           3.75% (0.33 mW)
eight tiles                 3.16%                     3.14%
whole block                 3.21% (2.95 mW)           3.20% (2.96 mW)
==========================  ========================  ========================

make signoff wall time
----------------------

``make signoff`` was again not run from an empty ``build/``. Its longest path
is the tile to its views, then the top through its ECO round, then the group
of the top's sign-off, the A1 top and the top's own checks, which run side
by side. From the stage times of run clean-1 (commit fd6795c) and this
round's runs:

===================================  ============  ===============================
step                                 wall time     run
===================================  ============  ===============================
tile, synthesis to views             1 h 54 min    clean-1
  of which detailed route            57 min        clean-1
  of which ECO round                 25 min        clean-1
top, synthesis through ECO round     2 h 22 min    clean-1
  of which detailed route            52 min        clean-1
  of which ECO round                 59 min        clean-1
top's sign-off                       52 min        top-release-5, at -j 8
A1 top merge and XOR, sign-off       about 70 min  top-a1-signoff-8 (62 min at -j 8)
top's own checks, in order           about 75 min  clean-1 and runs/closure_7.rst
===================================  ============  ===============================

The whole run comes to about 1 h 54 min + 2 h 22 min + 75 min, near 5 h 30
min on an otherwise idle machine, and more where ``make signoff`` gives the
sign-off runs 4 threads instead of 8. That fits within six hours,
with little to spare. Most of the time is in the two detailed
routes and the two ECO rounds, which run at 8 threads each in a fixed order
so that their results repeat. This is an estimate from parts, not a
measurement.

Not done or not checked this round
----------------------------------

* ``make signoff`` was not run from an empty ``build/``.
* The cause of the CI failure at the last landing is not known; it did not
  repeat here in four runs.
* The rebuilt tile of run clean-1, whose detailed route differed from the
  release's, was not traced, and that build no longer exists.
* Scan links from the free clock into gated registers still take hold
  buffers (up to 50 on one link).
* The A1 short-batch rate (0.4406 against 0.4307 for A0) was not traced.
