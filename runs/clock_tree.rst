Clock tree arrivals
===================

The clock tree report (``scripts/clock_tree.tcl``, make targets
``clock-tree-tile`` and ``clock-tree-top``) times the late arrival of the
active edge at every clock sink, with propagated clocks, the constraints'
derates and one corner a session. A sink is a register clock pin, a memory
clock pin or, at the top, a tile clock pin. Clock gates lie on the paths and
their clock pins are timed as well. The report gives the spread of the
arrivals per group and the earliest and latest sinks by name. The
specification sets no limit on skew or insertion delay, so the verdict is
about completeness. It fails on a missing input or clock, an unclocked sink,
a clocked sink without an arrival, a driver on a clock path without its full
parasitics, or an unread line of the annotation report. Port skew and clock
slew are judged by sign-off and are not repeated here.

Run clock-tree-1 read the tile after its clock tree in run tile-route-1
(``4_cts.odb``, placement parasitics, clock wires estimated on M5 as the tree
was built) and the routed top of run top-route-6 (``6_final.odb`` with its
SPEF and the placed tile's views) with the script of commit bb32d32. Run
clock-tree-2 read the same top with ``VDS_CLOCK_RENAME=1`` (see below). The
tile's figures rest on the typical-only SRAM view, whose clock pin load sits
on the register tree, so they are estimates.

Tile
----

=====================  =====  ================================  ================================
group                  sinks  slow: min / mean / max (ps)        fast: min / mean / max (ps)
=====================  =====  ================================  ================================
registers              5,331  479.9 / 507.5 / 542.7              252.2 / 275.1 / 307.4
memory clock pins      8      519.5 / 531.5 / 546.7              276.0 / 284.8 / 295.2
clock gates (CLK)      3      91.7 / 279.1 / 383.2               49.1 / 159.8 / 221.5
=====================  =====  ================================  ================================

=======================================  ========  ========
spread (ps)                              slow      fast
=======================================  ========  ========
registers                                62.8      55.2
memory clock pins                        27.3      19.2
registers and memory clock pins          66.8      55.2
=======================================  ========  ========

The memory clock pins arrive 24 ps after the registers' mean at the slow
corner and 10 ps after it at the fast corner. At the slow corner the latest
sinks are two leaf banks and the write-back table registers::

     546.7  memories  g_leaf_bank[1].u_ram/u_ram/clk
     545.5  memories  g_leaf_bank[0].u_ram/u_ram/clk
     542.7  registers u_table/word_q[631]$_DFFE_PP_/CLK

At the fast corner the latest are the gate enable registers and the queues
(``u_out_queue/credit_in_q`` at 307.4 ps, ``u_gate/root_enable`` at 306.9 ps),
and the earliest are walk stage registers at 252.2 ps. Both corners pass::

    clock-tree PASS: vds_tile slow: sinks timed core_clk 5339, 3 clock gates; ...
    clock-tree PASS: vds_tile fast: sinks timed core_clk 5339, 3 clock gates; ...

Top
---

The top fails in clock-tree-1::

    clock-tree FAIL: vds_top slow: sinks timed core_clk 5102, apb_clk 572, 61 clock gates;
    519 drivers on clock paths without full parasitics (clock_pad_1/Y, clock_pad_10/Y, ...)

Cause
~~~~~

The trunk buffers and the delay buffers of the balance carry the names of
the nets that they drive (``clock_trunk_port`` is both a cell and its output
net, as is every ``clock_pad_N``). The extracted SPEF names an internal node
of such a net ``clock_trunk_port:20``, and the SPEF reader looks that up as
pin ``20`` of the cell ``clock_trunk_port`` first. It finds no such pin,
warns (STA-1652, more often than the 1,000 times that it prints) and drops the node, so the trunk's wires
and the delay buffers' nets are left unannotated. In all, 537 cells share
their names with nets. The figures of clock-tree-1 equal the final report's
in top-route-6 (registers 453.8 / 510.3 / 583.8 ps), which read the SPEF the
same way. The early west branches and the 37 ps offset of the west stream
registers in that report are gone once the trunk's wires are read (below).

Read with the cells renamed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``VDS_CLOCK_RENAME=1`` the report renames those cells in its own session
(``NAME_cell``) and reads a copy of the SPEF whose name map follows. The
database is not written. Every driver on a clock path is then annotated, and
both corners pass (run clock-tree-2):

==============================  =====  =====================  =====================
group                           sinks  slow (ps)              fast (ps)
==============================  =====  =====================  =====================
core_clk registers              5,094  693.8 / 717.4 / 756.2  447.3 / 471.7 / 518.3
core_clk tile clock pins        8      708.4 / 720.9 / 734.3  457.5 / 468.2 / 482.8
core_clk clock gates (CLK)      61     535.5 / 597.8 / 624.1  365.1 / 399.5 / 417.7
stream_in port registers        218    709.8 / 714.4 / 719.4  470.8 / 475.3 / 478.8
stream_out port registers       116    704.1 / 708.8 / 717.8  450.8 / 455.9 / 460.8
apb_clk registers               572    133.7 / 138.8 / 143.4  77.4 / 82.9 / 88.1
==============================  =====  =====================  =====================

Figures are min / mean / max. The spreads are as follows.

==============================  ========  ========  =====================
spread (ps)                     slow      fast      clock-tree-1, slow
==============================  ========  ========  =====================
core_clk registers              62.4      71.0      130.0
tile clock pins                 26.0      25.3      18.6
stream_in port registers        9.6       8.0       7.8
stream_out port registers       13.6      9.9       9.7
apb_clk registers               9.7       10.7      9.7
==============================  ========  ========  =====================

The registers' mean of 717.4 ps at the slow corner lies near the 729.7 ps
that run top-route-4 reported after the tree on placement parasitics. The
latest sinks are the steering registers (``u_steer/bus_last`` at 756.2 ps)
and the voxel stage of tile 4
(``gen_tile[4].gen_stage[3].u_spine_voxel/vx_data_out[56]`` at 752.8 ps).
The earliest are voxel stages of tiles 0 and 2 at 693.8 to 695.1 ps. The
``apb_clk`` tree has no shared names and reads the same in both runs.

A tile is a macro at the top. Its own insertion delay is read from the
clock-tree paths of its view at the session's corner. The placed views give
a minimum of 0 and a maximum of 12,584.8 ps (slow) and 5,918.6 ps (fast).
The placed tile has no tree, and the maximum is taken to be the delay of its
single unbuffered clock net, which was not traced. The report prints the
tile registers' arrival with the view minimum, which the specification
(Clocks and test) takes as the placed views' insertion delay, and with the
view maximum beside it. Neither is a routed tile's figure.

Failing-input test
------------------

``make clock-tree-test`` (in ``checks-test``) runs the report on the tile's
``4_cts.odb`` at the slow corner and on broken inputs. At commit c1d0159 all
seven cases gave the expected verdict::

    ok   built passes
    ok   cut fails: 3 unclocked sinks (g_node_bank[0].u_arb/above_q[0]$_SDFFE_PN1P_/CLK, ...)
    ok   no_clock fails: defines no clock core_clk
    ok   missing fails: no file .../absent.odb
    ok   spef passes
    ok   dropped fails: 1 drivers on clock paths without full parasitics (clkbuf_0_root_clk/Y)
    ok   shadow fails: drivers on clock paths without full parasitics (clknet_0_clk/Y)

The SPEF cases use the tile's estimated wires written as a SPEF. In
``dropped`` the net after the root gate's first buffer is removed from it, and
in ``shadow`` the buffer after the clock port takes the name of its output
net before the SPEF is written, as the top's trunk buffers do.

Not checked
-----------

The renaming path was run only on the top's extracted SPEF, which has a name
map. The estimated SPEF of the test has none, so the test does not cover the
renaming. No input was built for a sink clocked by two clocks, for a clocked
sink without an arrival or for an unread annotation line, so those failures
have not been seen. Early arrivals and the falling edge were not reported.
The tile was read only after its clock tree with placement parasitics,
since it has no routed database. Slack of the top with the trunk's wires read
is not part of this report and the top's run record was not rerun.
