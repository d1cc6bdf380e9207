set block [ord::get_db_block]

# root gate of the tile
set root ""
foreach inst [$block getInsts] {
  if {[string match $::env(VDS_ROOT_GATE) [$inst getName]]} { lappend root $inst }
}
if {[llength $root] != 1} { utl::error FLW 951 "expected one root gate '$::env(VDS_ROOT_GATE)', found [llength $root]" }
set root [lindex $root 0]

# The wrapper's ICGx1 drove the root net of 4,000 registers at 193 ps of
# slew, and with the slow edge into the first tree buffer it took 160 ps of
# the tile's 431 ps of insertion. The gate is sized up before it is placed.
set gate_master [[ord::get_db] findMaster $::env(VDS_ROOT_GATE_CELL)]
if {$gate_master eq "NULL"} { utl::error FLW 953 "no cell $::env(VDS_ROOT_GATE_CELL) for the root gate" }
$root swapMaster $gate_master

# The gate stands in the lowest row, at the clock pin's x, on the first free
# sites. It is fixed before global placement so that the placer pulls its
# enable register to it rather than pulling the gate into the middle of its
# thousands of sinks.
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set x_pin [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
set row_low ""
foreach row [$block getRows] {
  if {$row_low eq "" || [[$row getBBox] yMin] < [[$row_low getBBox] yMin]} { set row_low $row }
}
set site_width [[$row_low getSite] getWidth]
set row_box [$row_low getBBox]
set width [[$root getMaster] getWidth]

proc occupied {block x_min x_max y_min y_max} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} { return 1 }
  }
  return 0
}

set origin [expr {[$row_box xMin] + ($x_pin - $width / 2 - [$row_box xMin]) / $site_width * $site_width}]
set found 0
for {set step 0} {$step < 40 && !$found} {incr step} {
  foreach x [list [expr {$origin + $step * $site_width}] [expr {$origin - $step * $site_width}]] {
    if {![occupied $block $x [expr {$x + $width}] [$row_box yMin] [$row_box yMax]]} {
      set origin $x
      set found 1
      break
    }
  }
}
if {!$found} { utl::error FLW 952 "no free sites for the root gate near the clock pin" }

$root setOrient [$row_low getOrient]
$root setLocation $origin [$row_box yMin]
$root setPlacementStatus FIRM
utl::report [format "root gate %s at (%.3f, %.3f) um, %.3f um from the clock pin" [$root getName] \
  [ord::dbu_to_microns $origin] [ord::dbu_to_microns [$row_box yMin]] \
  [ord::dbu_to_microns [expr {abs($origin + $width / 2 - $x_pin)}]]]
