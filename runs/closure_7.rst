Closure round 7: the core clock gate at layout, and a faster bench build
=======================================================================

This round took the core clock gate of attempt core-gate-1 to a closed global
route (attempt core-gate-2, three runs), then through detailed routing and
two ECO rounds to SIGNOFF PASS at the top, signed off both tiles again on
the new bench, and cut the bench build from 25 minutes to about one. The
top's own cells now idle at 3.71% of their full load, against 32.51% on
Release 1.0. The change is merged, and runs/core_gate.patch, attempt
core-gate-1's diff, is removed. Slack, power and IR drop rest on the typical-only SRAM
view with a 10% derate and are estimates.

Top idle power, attempt core-gate-2
-----------------------------------

Run core-gate-1 ended at global routing with setup -293.4 ps on six
endpoints, all clock gate enables of the quantizer fed from
``s_axis_tvalid``. Each run below changed what the one before showed, and
each was judged at global routing (``grt_report.txt``).

core-gate-2a: the gate's control held at the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quantizer's point gate drove 19.4 fF through 70 um of wire to the root
buffer of its own subtree, with 302.7 ps of slew at its output::

     1   19.4  302.7  141.0  757.9 ^ u_quant/u_point_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2    9.8   36.6   93.9  851.9 ^ clkbuf_0_u_quant_point_clk/Y (BUFx8_ASAP7_75t_L)

The gate stood at (13.9, 227.3) um, among most of its registers at the west
end, but the tree builder centred its subtree on all of them, and nine of
them stood up to 260 um east (``point_last`` at (260.1, 186.7) um). The
placer had put the gate's control (quiet counter, sleep, enable and its
retiming register), which collects busy terms from the whole spine, in the
middle of the die at (286, 189) um. Its sleep output drew the quantizer's
input control east, and the scan stitch by location, which runs between the
two global placements, then hung ``point_last`` on a chain of the spine's
point stage (``st_ready_out``'s scan input at (253.4, 186.6) um). In the
release's placement every register of the gate stood within 33 um of the
port.

``top_unblock.tcl`` now places the seven control registers at the clk port
and holds them there (FIRM) through both global placements, and
``top_global_place.tcl`` frees them for legalization. The point gate's
registers then stood within 94 um of the port, and setup at global routing
went from -293.4 ps to -119.3 ps. The new worst path ran from the crossing's
core synchronizer at the west end through seven corridor buffers to the
snapshot logic in the merge fence at the east end and back along the busy
terms to ``core_enable`` at the port, 1,306 ps from the clock pin.

core-gate-2b: registered crossing flag, input gates on s_axis_tready, faster gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes followed from run 2a's paths:

* The crossing's busy flag is a register on the free clock. Its terms stand
  at both ends of the die.
* The quantizer's input, spare and set-in-use gates open while
  ``s_axis_tready`` is high instead of on a taken beat. ``s_axis_tvalid``
  arrives 600 ps after the registers' mean clock, and the gates see the
  clock 200 to 300 ps before their registers, so a gate enable behind it
  kept under 300 ps. A register loaded without a beat is not valid and
  nothing reads it.
* Every gate of the core is an ICGx2_ASAP7_75t_SL (``VDS_GATE_CELL``) in
  place of the wrapper's ICGx1_ASAP7_75t_R, which took 60 to 70 ps into a
  7 fF root and asked 70 to 80 ps of setup at its enable (the Liberty's SS
  tables give 45 ps and 37 ps for the SLVT cell).

The quantizer's gates then met timing (+8.8 ps at the point gate, +30.8 ps at
the set-in-use gate), and the worst path became ``s_axis_tvalid`` into
``core_enable`` at -141.4 ps. Synthesis had merged ``s_axis_tvalid`` into the
first level of the busy terms' OR tree, which the placer spread between 145
and 247 um from the port::

     1   17.7  105.2   56.0 1537.8 v s_axis_tvalid (in)
     1   15.3   79.1   71.5 1641.6 v _091_/Y (OR4x2_ASAP7_75t_SL)
     2    2.0   25.1   62.7 1751.9 v _095_/Y (OR3x1_ASAP7_75t_SL)
     1   17.5   54.7   58.7 1831.5 v _138_/Y (OR3x4_ASAP7_75t_SL)
     1    2.1   36.0   90.8 2005.6 v _139_/Y (OR5x1_ASAP7_75t_SL)
                69.7   21.6 2053.7 v core_enable$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)

core-gate-2c: registered busy terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The busy terms are now registered (``core_busy``) before they reach the
control, and ``s_axis_tvalid`` joins after the register. A core that has been
quiet for eight cycles has no term that can rise unless ``s_axis_tvalid``
rises or a held crossing request arrives, so the late terms cannot close the
gate on work. A commit made while the core sleeps wakes it two edges later.

At global routing the run met setup and hold with no overflow::

    worst slack max 40.0
    tns max 0.0
    worst slack min 13.6
    tns min 0.0

===================================  ===========  ===========  ===========  ===========  ===========
global routing, top                  release      core-gate-1  core-gate-2a core-gate-2b core-gate-2c
===================================  ===========  ===========  ===========  ===========  ===========
setup WNS, ps                        +35.8        -293.4       -119.3       -141.4       +40.0
setup TNS, ps                        0            -931         -931.3       -718.8       0
hold WNS at FF, ps                   +12.8        +4.2         +12.9        +13.3        +13.6
hold buffers after the tree          6,238        7,534        6,939        5,913        5,965
hold buffers at global routing       243          294          428          245          319
delay buffers in the balance         506          843          not kept     not kept     552
overflow                             0            0            0            0            0
===================================  ===========  ===========  ===========  ===========  ===========

The release column is the release top's own build (top-route-12). The delay
buffers of runs 2a and 2b were not read before the next run overwrote their
logs.

The hold buffers after the tree fell below the release's. Run 2a's worst
hold path before repair, -793.4 ps, and core-gate-1's, -950.6 ps, were scan
links from a register on the free clock (``core_gate_open``, about 40 ps
after the port) into a gated register about 900 ps later. Such links remain
(50 buffers on ``u_quant/gen_axis[0].carry_word[45]``'s scan input on run
2a), since the chain order by leaf keeps each free register in its chain. A
lockup latch on the capture clock would take them out. This was not done.

The sleep test under the bench rules
------------------------------------

The first function check of the gated top (``make bench-vds_top``) failed
its design check on the bench, not on the design::

    FAIL  design       12 of 14 items passed, 8 s
            fail bench/runs: 13 runs (at most 12)
            fail bench/inside: 1 places where the bench reaches inside the design: tb/vds_tb.sv:445 dut.core_clk

The ``sleep`` test counted the edges of the gated clock inside the design and
had a run of its own. It now follows ``idle`` in that run (``+test=idle,sleep
+seed=2``; ``+test=idle,wake,sleep +seed=2 +a1`` for the A1 top) and watches
the ports alone: ``s_axis_tready`` must fall within 96 cycles of a trailer
and stay low for the stretch, a beat offered to a core that has been asleep
for at least four cycles must be taken on exactly the fourth edge, and no
beat may take more than four. What it no longer sees is a core edge inside a
stretch of sleep, or one held back while ``m_axis_tvalid`` is high. A beat
or a record lost or repeated on such an edge still fails the run's
scoreboard, but a clock that runs on through sleep with the ports quiet
passes it. The idle power check below measures that case.

The test was seen to fail on a bad input: with ``core_sleep`` held at 0 in a
scratch copy of the RTL, the run ends with::

    BENCH FAIL s_axis_tready still high 96 cycles after a trailer (test idle,sleep, seed 2, cycle 5989, 7486000 ps)

Function checks of the four configurations
------------------------------------------

The function groups (lock, design, bench, coverage, mutants) pass on the
final RTL of this attempt for all four configurations, each ``SIGNOFF
PARTIAL`` with 5 passed:

===============  ================  =====================  =================  ================
configuration    input per cycle   records per cycle      short batches      surface batches
===============  ================  =====================  =================  ================
``vds_tile``     1.0000            0.7880                 0.4307             0.8598
``vds_top``      1.0000            0.7880                 0.4307             0.8598
``vds_tile_a1``  1.0000            0.6222                 0.4406             0.8598
``vds_top_a1``   1.0000            0.6222                 0.4406             0.8598
===============  ================  =====================  =================  ================

The A0 short batches lose 2% of their rate to the wake (0.4406 on Release
1.0). The A1 configurations keep 0.4406. This was not traced.

A faster bench build
--------------------

Verilator wrote the whole bench as one coroutine of about 949,000 lines
(``Vbench_vds_tb__0.cpp``, 74.5 MB): the main ``initial`` block with every
task inlined at each call (about 2,100 copies of ``fail``, 2,400 of
``random_word``) and the point generators' constant loops unrolled around
them. One compiler process took it. Each test is now forked, so that it
becomes a coroutine of its own, and 33 helpers that touch only bench state
carry ``/* verilator no_inline_task */``. The tasks that drive the ports, the
waits and ``fail`` stay inline, as do the point generators that take several
random draws as arguments, whose order a C++ call would leave open.

================================  ======================  ====================
sign-off's bench build            before                  after
================================  ======================  ====================
Verilator step                    35.7 s, 0.94 GB         21.6 s, 0.63 GB
C++ step, make -j 4               25 min 15 s, 5.7 GB     58 s, 0.96 GB
largest generated file            74.5 MB                 1.34 MB
the twelve runs                   15.7 s                  15.9 s
================================  ======================  ====================

Every run prints the same as before apart from Verilator's own lines (the
``$finish`` line number, wall time, memory). The generated scheduling code
and every design module's C++ are byte-identical. With a wrong expected value
in ``snapshot_matches``, ``take_record`` or the ``SCALE`` reset value, the
runs that check it print BENCH FAIL.

CI
--

``.ci/run`` from a fresh clone of commit 400b1a6, with an empty ``HOME``, the
lock beside it and ``VDS_BENCH_JOBS=4``, beside the top's detailed route at 8
threads::

    CI wall time: 17 min

It took 39 to 47 minutes before (34 to 66 in the last rounds). The longest
part is now the top's mutants (1,062 s at -j 4). The memory gate of
``.ci/run``, which lowered the function checks' jobs when less than 36 GB was
free, is gone.

make signoff wall time
----------------------

``make signoff`` was not run from an empty ``build/`` this round, so its wall
time is still measured only in part (run clean-1: 4 hours 52 minutes to the
start of the top's sign-off, on a shared machine). This round's sign-off
runs show where the faster bench build moves it. The tile's ``signoff run``
took 20 minutes at -j 4 beside other work (tile-signoff-7), against 65
minutes alone on tile-release-1 and 2 hours 58 minutes on clean-1, and the
A1 tile's 21 minutes. The longest path is the tile to its views (1 h 54 min
on clean-1), the top through its ECO round (2 h 22 min on clean-1) and the
top's sign-off, which puts the whole run near 5 hours if the top's sign-off
gains as the tile's did. This is an estimate from parts, not a measurement.

Route, ECO and sign-off of the gated top
----------------------------------------

Run core-gate-2c routed with no violation in 53 minutes at 8 threads. Its
final report read setup +43.4 ps and hold -2.1 ps at FF, with 109 pins over
the slew limit. The ECO round first stopped at once::

    Error: top_eco.tcl, 130 invalid command name "NULL"

The clock tree stage now places split buffers of its own (41 here), named
``clock_split_0`` onwards, and the ECO round created its own splits under the
same names, so ``dbInst_create`` returned NULL. The round now takes the next
free number. Run again (core-gate-2c-eco), it split three clock leaves,
inserted 57 hold buffers, sized drivers and routed the whole top again, with
0 violations after its last pass. Its report: setup +35.0 ps, hold -0.6 ps at
FF on one endpoint (``gen_column[3].u_spine_point/ready_out``).

The top's sign-off on it (``signoff run --record -j 8``) passed slack,
electrical, lvs, ir, gatesim, bench, coverage and mutants, and failed one
group::

    FAIL  clocks       14 of 16 items passed, 348 s
            fail slew/func/TT: 61.903 ps (at most 60), gen_column[0].u_spine_point/point_data_out[6]$_DFF_P_/CLK; 2 of 5725 pins over

The ECO round had seen that leaf and left it::

    [WARNING FLW-0986] clock: clknet_2_3__leaf_gen_column_0_u_spine_point_point_clk reaches gen_column\[0\].u_spine_point/point_data_out\[20\]$_DFF_P_ at 60.2 ps with every sink within 40 um

All its sinks stand within 40 um of the driver, so the round's only remedy,
a split buffer for far sinks, did not apply. A slow leaf with no far sink now
gets its driver upsized to BUFx16f (``VDS_ECO_CLOCK_UPSIZE_CELL``), and the
ECO round ran again from the routed top (core-gate-2c-eco2).

The second ECO run upsized that leaf's driver::

    clock: clknet_2_3__leaf_gen_column_0_u_spine_point_point_clk reaches gen_column\[0\].u_spine_point/point_data_out\[20\]$_DFF_P_ at 60.2 ps with every sink within 40 um, clkbuf_2_3__f_gen_column_0_u_spine_point_point_clk upsized from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L

It split the same three leaves, inserted 57 hold buffers and routed with no
violation. Its report read setup +36.1 ps and hold +0.1 ps at FF. The round
ran as a flow variant of its own beside the first one's sign-off, and its
results then took the place of the first one's under the variant ``eco``
that the sign-off and the checks read; ``make top-eco`` builds it directly
from the committed scripts.

===================================  ==================  ==================
gated top, sign-off                  core-gate-2c-eco    core-gate-2c-eco2
===================================  ==================  ==================
verdict                              FAIL (clocks)              PASS, 29 checks
setup WNS, SS                        +35.0 ps            +36.1 ps
hold WNS                             +1.5 ps             +2.2 ps
clock slew at TT                     61.9 ps (2 pins)    none over
power, TT                            307.02 mW           307.03 mW
run time at -j 8                     49 minutes          44 minutes
===================================  ==================  ==================

The top's sign-off on core-gate-2c-eco2 (top-signoff-7b, ``signoff run
--record -j 8``, 44 minutes beside the A1 top's run and the own checks)::

    SIGNOFF PASS vds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The A1 top is the final A0 top with the A1 tile's GDS (``make top-a1
a1-xor-top``, 9 minutes). Its sign-off (top-a1-signoff-7) had passed every
check it had finished (27, among them slack, clocks, lvs, ir, gatesim,
frozen and mutants) when it was stopped to end the round, in its drc check
after 324 of 389 windows. It has no verdict.

Own checks on core-gate-2c-eco2, all passing: SLVT share 0.7% (293 of 40,575
cells), spare cells 1.17% with the farthest free spot 38.4 um from a spare
gate, clock tree (every sink clocked and timed at both corners), scan shift
through all 17 chains (5,715 top flops and every tile's), flat timing of the
slow functional mode (setup +2.0 ps inside the tile, hold +10.6 ps), fast
functional (hold +2.2 ps), fast shift (hold +14.8 ps) and slow shift (hold
+41.2 ps).

Idle power of the gated top
---------------------------

``make idle-power-top`` on core-gate-2c-eco2 first failed after its gate-level
runs (24 minutes)::

    idle-power FAIL: tile level: .../idle.vcd: [WARNING STA-1453] clock core_clk pin clk has no vcd transitions.

The check failed any run whose clock had no transitions, to catch a VCD read
under the wrong scope. In the idle run that is now the design's intent: the
core gate stops the clock. The guard now holds for the load run only; a
wrong scope still fails both runs on the annotation counts (every pin and
every register output must be annotated). The analysis step
(``scripts/idle_power.sh``) was then run again by hand on the same VCDs
(idle-power-top-8)::

    idle-power top level PASS: vds_top over 1 scopes: idle 0.3273 mW, full load 8.8297 mW, ratio 3.71%, limit 15%
    idle-power tile level PASS: vds_tile over 8 scopes: idle 2.6264 mW, full load 83.2056 mW, ratio 3.16%, limit 15%
    idle-power PASS: vds_top (top cells and eight tiles) standard cells, corner TT (0.70 V, 25 C): idle 2.9537 mW, full load 92.0353 mW, ratio 3.21%, limit 15%

==========================  ==================  ==================
idle, TT, gate level        Release 1.0         core-gate-2c-eco2
==========================  ==================  ==================
top's own cells             32.51% (2.80 mW)    3.71% (0.33 mW)
eight tiles                 3.13%               3.16%
whole block                 5.86% (5.44 mW)     3.21% (2.95 mW)
==========================  ==================  ==================

The changed guard was not run against a bad input this round (its test in
``tests/idle_power`` was not rerun).

Not done or not checked this round
----------------------------------

* None of the new sign-off runs used ``--release``.
* ``.ci/run`` from a fresh clone passed in 17 minutes on commit 5ffdefb as
  well (ci-clone-3), beside the A1 top's sign-off; the record commit after it
  changes only documents.
* ``make signoff`` was not run from an empty ``build/``.
* The A1 mutant survivor and the rebuilt tile's route (runs/closure_6.rst)
  were not worked on.
