Closure round 11: hold at the top after the first ECO round
===========================================================

Round 10 left one miss at the top: hold at FF, -10.9 ps at four endpoints
of ``u_steer``'s bus registers (run top-eco-11). This round adds a second
ECO round on the routed database of the first, signs off the top and the
A1 top on it, and runs the own checks of both. The tile and the A1 tile are
those of round 10 (tile-eco-9 and the A1 tile of commit c8c196b). Slack,
power and IR drop rest on the typical-only SRAM view and are estimates.

The cause
---------

The first ECO round (``flow/scripts/top_eco.tcl``) splits a clock leaf whose
far sinks see more than 58 ps of slew at the slow corner, by a buffer at
the centre of the sinks more than 40 um from the leaf's driver. On
top-route-14 it split ``clkbuf_2_1__f_u_steer_bus_clk``'s net, and one of
its far sinks was the input of the clock tree stage's own split buffer
``clock_split_46``. The new ``clock_split_53`` (BUFx12) thus stood ahead of
another BUFx12, and the registers behind both got their clock about 37 ps
later at FF. The round repairs hold after its clock edits, but it timed the
new leaf net on a placement estimate, and the extracted wire was slower.
Sign-off's path on top-eco-11, capture clock::

    clkbuf_2_1__f_u_steer_bus_clk/Y (BUFx8_ASAP7_75t_L)    0.4718
    clock_split_53/Y (BUFx12_ASAP7_75t_L)                  0.5086
    clock_split_46/Y (BUFx12_ASAP7_75t_L)                  0.5501
    u_steer/bus_data[0]$_DFF_P_/CLK                         0.5502
    slack (VIOLATED)                                       -0.0109

The second ECO round
--------------------

A second round (``flow/scripts/top_eco_hold.tcl``, ``make top-eco2``,
variant ``eco2``) reads the first round's routed database with that round's
extracted parasitics, so that every net, the split leaves among them, is
timed on its wires. It splits no clock leaf, so that no new clock net is
timed on an estimate again. It makes two kinds of edit:

* a clock leaf whose registers see more than 60 ps at the slow corner gets
  a BUFx16f driver where its driver is a smaller buffer;
* hold repair at a margin of 5 ps (5 ps on shift paths within a leaf, as in
  the first round).

New and resized cells are legalized with the rest held, the wires of the
changed nets are taken up, and the router routes them again; every other
net keeps its wires. A pin without an access point (DRT-1231) takes up the
named nets' wires and routes again, and after four such attempts the whole
top is routed again. The margin is 5 ps, against the first round's 10,
since the other nets keep their extracted wires; the flow's extraction read
the worst endpoint at -10.93 ps, as sign-off did.

Run top-eco2-1 at commit ef6c67d, 8 threads, 40 minutes (the detailed route
32 of them)::

    == routed database, first round's extraction
    worst slack max 27.71
    worst slack min -10.93
    hold violations 4
    clock: leaf clknet_3_1__leaf_u_quant_point_clk reaches u_quant/point_data\[0\]$_DFF_P_ at 66.7 ps at the slow corner
    clock: leaf clknet_4_15__leaf_u_quant_offset_clk reaches u_quant/gen_axis\[1\].offset\[19\]$_DFF_P_ at 62.1 ps at the slow corner
    [WARNING FLW-0990] clock: clknet_4_15__leaf_u_quant_offset_clk reaches u_quant/gen_axis\[1\].offset\[19\]$_DFF_P_ at 62.1 ps, driven by clkbuf_4_15__f_u_quant_offset_clk BUFx16f_ASAP7_75t_L, left
    clock: clknet_3_1__leaf_u_quant_point_clk reaches u_quant/point_data\[0\]$_DFF_P_ at 66.7 ps, clkbuf_3_1__f_u_quant_point_clk upsized from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 5 hold buffers.
    == after the edits, before routing (new nets on placement estimates)
    worst slack min 7.31
    5 cells added, 3 resized or moved, 21 nets changed
    wires taken up on 9 nets
    detailed route: changed nets, 1 attempts

The held legalization left the upsized clock buffer over a neighbour
(DPL-0033), and the round legalized again with no cell held, as the first
round does; two cells moved, by at most 0.6 um. The router's first pass
over the routed top found 601 markers and its passes took them to 512, 510,
5, 2 and 0. Where the 601 came from was not traced; the first round's own
route had ended with none. The flow's report on the round's extraction:
setup +19.2 ps, hold +3.5 ps; sign-off's electrical check passes.

The layout is that of top-eco-11 with five hold buffers and one larger
clock buffer (``runs/vds_top_eco2_1.png``).

Results
-------

Run signoff-run-3 is the sign-off and the own checks of this round, each
run by hand as a step of ``scripts/signoff_step.sh`` (as ``make signoff``
runs them) on top-eco2-1, at commit ef6c67d, after the tile steps of
signoff-run-2.

======================================  ==============================================
check                                   result
======================================  ==============================================
signoff-vds_top (top-eco2-1)            **SIGNOFF PASS**, 29 checks, 29 min at -j 11;
                                        hold +5.4 ps at FF, +12.9 at TT, +9.6 at SS;
                                        setup +30.4 ps at SS; clocks: port skew
                                        34.3 ps at SS (37.6 at FF), clock slew
                                        59.2 ps at TT; drc 0; IR drop 1.72% on
                                        309.0 mW; bench 16 of 16, mutants 29 of 30
                                        and 16 of 20
signoff-vds_top_a1                      **SIGNOFF PASS**, 30 checks, 30 min at -j 11;
                                        frozen 8 of 8 against the A0 top's routed
                                        DEF; the same slack and clocks; IR drop
                                        1.71% on 308.7 mW; bench 16 of 16
vds_top ``--release`` (top-release-6)   **SIGNOFF PASS**, 30 checks; the record's 19
                                        figures within their tolerance; 41 min at
                                        -j 8
A1 ``--release`` (top-a1-release-5)     **SIGNOFF PASS**, 31 checks; the record's 19
                                        figures within their tolerance; 52 min at
                                        -j 6
floorplan check                         pass
scan shift, A0                          17 of 17 chains, 5,944 of 5,944 top flops
scan shift, A1                          17 of 17 chains, 5,944 of 5,944 top flops
SLVT, spares, clock tree                0.8% (322 of 42,800), 1.16%, pass
flat timing, A0                         4 of 4 pass: slow func setup +4.2 ps, hold
                                        +9.6 ps; slow shift hold +32.1 ps; fast
                                        func hold +5.1 ps; fast shift hold +13.2 ps
flat timing, A1                         4 of 4 pass, the same figures as A0
idle power, A0 top                      pass, TT: the top's own cells 4.55% (0.416
                                        of 9.158 mW), tiles 2.97%, whole block 3.12%
                                        (2.975 of 95.236 mW)
idle power, A1 top                      pass, TT: the top's own cells 4.60% (0.416
                                        of 9.048 mW), tiles 2.98%, whole block 3.13%
                                        (2.975 of 94.979 mW)
A1 top build and XOR                    pass, 9 layers differ, all metal or via
make handoff                            pass: 64 views (A0) and 66 (A1); 24
                                        stand-alone SDC files, each checked against
                                        the flow's SDC on its database (largest
                                        change 0.006 ps)
CI (ci-clone-9)                         ``.ci/run`` from a fresh clone of commit
                                        d137079: pass in 15 minutes
======================================  ==============================================

Sign-off's hold and setup on top-eco2-1::

    hold_slack_func_FF_ns 0.005396
    hold_slack_func_TT_ns 0.012927
    hold_slack_func_SS_ns 0.009588
    setup_slack_func_SS_ns 0.030395

The integration notes' table of the clock's insertion delay at the stream
port registers now comes from this top (``make clock-tree-top`` in this
run, late arrivals with the constraints' derates, extracted parasitics):

=======  ===================================  ===================================
corner   west stream registers (224), ps      east stream registers (117), ps
=======  ===================================  ===================================
SS       832.3 mean, 820.2 to 866.6           860.2 mean, 844.0 to 862.7
TT       636.1 mean, 619.5 to 661.2           655.8 mean, 641.0 to 658.0
FF       521.6 mean, 478.8 to 546.0           535.7 mean, 521.0 to 537.8
=======  ===================================  ===================================

Noticed
-------

* Each top stage that repairs hold gives scan inputs fed from the same
  clock leaf a smaller margin (``::vds_leaf_shift_pins``). The list misses
  the registers whose instance names hold escaped brackets in the hierarchy,
  such as ``gen_column\[0\].u_spine_point``: OpenSTA finds no such pin
  (STA-0363, 1,001 warnings printed in each of the clock-tree, global-route
  and first ECO stages). Those inputs are repaired at the larger margin,
  which costs hold buffers but no timing. In the second round both margins
  are 5 ps.
* The flow's report of the first round (``top_report.tcl`` on its
  extraction) read hold at -13.4 ps, while the second round's reading of the
  same database and parasitics and sign-off read -10.9 ps. The difference
  was not traced.
