# Global placement counts every hard blockage as lying inside each fence and
# then diverges (GPL-0304), so the keep-outs are lifted for global placement
# and set again after it by macro_keepouts.tcl. The rows already stop at the
# halos, so no cell lands in one meanwhile.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr count
}
utl::report "keep-outs lifted for global placement: $count"

# The core gate's control (quiet counter, sleep, enable and its retiming
# register) gathers busy terms from the whole spine, and the placer put it in
# the middle of the die. Its sleep output then drew the quantizer's input
# control there, the scan stitch by location hung the quantizer's last-flag
# and intensity registers on spine chains, and the quantizer's point gate
# stood 70 um from the root of its own subtree (19.4 fF, 302 ps of slew at
# the gate's output, setup -293.4 ps at its enable on the first gated top).
# The control stands at the clk port, where the clock tree stage puts the
# gate, and is held there through both global placements;
# top_global_place.tcl frees it for legalization.
set core [$block getCoreArea]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {($spine_bottom + $spine_top) / 2 / $row_height * $row_height}]
set x [expr {[$core xMin] + 2 * [$block getDbUnitsPerMicron]}]
set held {}
foreach inst [$block getInsts] {
  if {![regexp {^(quiet_count|core_sleep|core_enable|core_gate_open)} [$inst getName]]} continue
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  lappend held [$inst getName]
}
if {[llength $held] < 4} { utl::error FLW 967 "the core gate's control registers not found: $held" }
utl::report "core gate control held at the clk port for global placement: [llength $held] registers"
