Top ECO on the routed database
==============================

The routed top of run top-route-7 missed setup by 211.1 ps on two snapshot
crossings into the APB registers, hold by 19.4 ps at FF on the spine voxel
stages, had 352 pins over the slew limit (the unbuffered ``test_mode`` net
and the crossing nets) and six register clock pins over the clock slew
limit at TT. ``make top-eco`` repairs it on the routed database
(``flow/scripts/top_eco.tcl``, ``flow/scripts/top_corridor.tcl``) and writes
the flow variant ``eco``. Every slack below rests on the typical-only SRAM
view with a 10% derate and is an estimate. The runs here were made with the
stage's commands on the main build's top-route-7 database; the main build's
tile views are those of tile-route-2, so the stage was not reached through
make, which would first rebuild the tile through its own ECO.

Why the crossing nets were slow
-------------------------------

A probe of the routed database showed the path into ``drop_sat[16]``: the
snapshot inverter drove a BUFx24 in the east strip at y 345 um, which drove
one BUFx24 at the top of the spine (278, 193), which drove 400 um of wire to
the APB fence with 805 ps and then 1.66 ns of slew. Timing repair had put the
buffers on the Steiner tree, which for a net from the east strip to the
north-west corner runs over the tiles, where there are no rows, and the
legalizer moved each to the nearest row. 176 trees of this kind had a net
whose driver reached a load more than 120 um away and an input over 250 ps
of slew; 150 of them are snapshot and counter crossings.

The round
---------

1. Register clock pins over 58 ps at the slow corner: the sinks of their
   leaf net that stand more than 40 um from its driver get a BUFx12 at their
   centre. Two leaf nets qualify, each with three registers 110 um from a
   BUFx24.
2. Hold repair on the extracted parasitics at a 10 ps margin, then the shift
   paths within a leaf at 5 ps.
3. Corridor rebuild: the repair buffers of each qualifying tree are removed,
   its sinks grouped in 30 um bins (at most 24 each), and each group reached
   from the root along the corridors that hold rows: vertically in a strip or
   the spine, along the spine, and vertically again, with a BUFx8 every 80 um
   on the trunk and a BUFx4 on the branches.
4. New and resized cells are legalized with every other cell locked; the
   wires of every changed net are taken up and the router runs again, as in
   the tile's round.

Run top-eco-1
-------------

The first round split the two clock leaves, added 438 hold buffers on 312
endpoints and rebuilt 176 trees with 1,283 repeaters (321 roots of long nets
found). Legalization moved the repeaters by 0.5 um at the median and 8.5 um
at most. 2,323 nets changed.

The router stopped twice with DRT-1231 on a scan input of
``gen_tile[1].gen_stage[1].u_spine_voxel`` in its third pass, each time
after about 35 minutes; the script took up that net's wires and started
again, and the third attempt ran all 64 passes, ending with 1,608
violations, nearly all at the spine's east end (x 480 to 530 um, y 140 to
220 um), where the 150 snapshot trees turned from the merge fence into the
spine on one line and every first repeater stood at the same distance::

    violation type      count
    Metal Spacing       1,040
    Short                 300
    Lef58CutSpacingTable  148
    Lef58EolKeepOut        98
    Lef58SpacingEndOfLine  22

The extracted report (``eco_report.txt``)::

    worst slack max -262.5     tns max -5736.8
    worst slack min -24.1      tns min -68.8

- The crossings were mended: the worst snapshot path into the APB registers
  now has +286.7 ps (``u_regs/emitted[8]``), against -211.1 ps.
- The new setup miss is the rebuild's own: three quantizer trees had
  qualified, and grouping their 54 local sinks straight on the root left
  ``u_quant/gen_axis[0].offset[23]`` (an SDFHx1) driving 64.5 fF at 811 ps of
  slew, -262.5 ps into ``sum_word[39]``.
- The hold miss is at the three ``u_steer/bus_tile`` registers whose clock
  leaf was split: the new leaf net had no parasitics when hold was repaired.

The run was not taken: the sign-off configuration stays on the routed
database of top-route-7 (variant base). The layout of the eco variant is in
``runs/vds_top_eco1.png``: the long nets no longer run up the east strip and
over the tiles' north edge.

Changes after top-eco-1
-----------------------

- Trees with more than eight sinks are left alone unless a port drives them.
- A local group of more than four sinks gets a buffer of its own instead of
  the root.
- Each tree takes one of eight lanes across the spine (4 um inside its
  edges) and its own phase along it, so that first repeaters no longer stack.
- After the clock split, every net is estimated from placement and the
  extraction read again over it, so that the new leaf nets carry parasitics
  when hold is repaired.
- ``VDS_ECO_STOP_AFTER_GRT`` ends a trial at the incremental global route
  with a timing report on global-route parasitics.

Trial top-eco-2-grt, judged at global route with all but the last two
changes: 174 trees rebuilt with 1,352 repeaters, legalization moved them
0.1 um at the median and 19.2 um at most, and the incremental global route
wrote no congestion report (top-eco-1's had written none either, so the
spine end's trouble does not show at this stage). On global-route parasitics
(every net, the extraction dropped) setup was +113.9 ps with no slew or
capacitance miss. Hold read -117.4 ps (TNS -6,905 ps) on quantizer and
configuration endpoints that the extraction had timed clean; the estimate
is not trusted for hold, which is judged on the extracted result.

Run top-eco-2
-------------

The revised round, routed: 2 clock leaves split, 31 hold buffers, 174 trees
rebuilt with 1,352 repeaters. The router again stopped twice with DRT-1231
on the same two hold-buffered scan inputs of
``gen_tile[1].gen_stage[1].u_spine_voxel`` (nets ``net17976`` and
``net17997``) and ran all 64 passes on the third attempt, ending with 1,507
violations::

    violation type      count      layer   count
    Metal Spacing         999      M2        969
    Short                 297      M1        286
    Lef58CutSpacingTable  136      V3         82
    Lef58EolKeepOut        66      M4         54
    Lef58SpacingEndOfLine   9      M3         42

The extracted report::

    worst slack max -11.4      tns max -17.6
    worst slack min -28.1      tns min -57.6

- Setup is 200 ps better than top-route-7: the crossings have +353.2 ps, and
  the worst path is ``u_merge/pick_data[44]`` at -11.4 ps (4 endpoints).
- Hold misses at the three ``u_steer/bus_tile`` registers of the split
  clock leaf (-28.1 ps at FF): reading the extraction again over placement
  estimates did not give the split leaf its routed delay.
- The violations are nearly all on M1 and M2 at the spine's east end and
  near x 260 um, where new cells were legalized among nets whose wires the
  round kept. Lanes and phases moved no violation away from the spine's
  east end, so the congestion of the corridors was not the cause.

Not taken either. What the next round needs, from these two runs:

- take up the wires of every net that crosses a new or moved cell, not only
  those of the changed nets;
- route the two scan-input nets that stop the router (or move their hold
  buffers) before the first attempt;
- time the clock split on routed parasitics, or give its registers a hold
  margin of their own.
