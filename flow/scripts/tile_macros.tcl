set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# memory columns
proc masters_of {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set node_banks [masters_of $block fakeram_256x128]
set leaf_banks [masters_of $block fakeram_256x64]
if {[llength $node_banks] != 4 || [llength $leaf_banks] != 4} {
  utl::error FLW 901 "expected four node banks and four leaf banks, found [llength $node_banks] and [llength $leaf_banks]"
}

# The memory pins sit on the left edge in M4. Columns 0 and 2 are mirrored so
# that each channel faces the pins of two columns, and columns 1 and 2 stand
# back to back.
set column_width [[[lindex $node_banks 0] getMaster] getWidth]
set node_height [[[lindex $node_banks 0] getMaster] getHeight]
set leaf_height [[[lindex $leaf_banks 0] getMaster] getHeight]
set channel [expr {([$core dx] - 4 * $column_width) / 2}]
set x_left [$core xMin]
set x_inner [expr {$x_left + $column_width + $channel}]
set columns [list \
  [list $x_left MY] \
  [list $x_inner R0] \
  [list [expr {$x_inner + $column_width}] MY] \
  [list [expr {[$core xMax] - $column_width}] R0]]

# Node banks stand flush with the north edge. Their origins stay on the M4
# pitch so that every memory pin lies on a track. Each leaf bank stands one
# M4 pitch clear of the node bank above: abutting, the node bank's lowest
# pin (rd_out[0], M4) lay 48 nm from the leaf bank's M4 obstruction, where
# the wide-metal spacing asks 72 nm, and no router could clear it.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]
set y_node [expr {([$core yMax] - $node_height) / $m4_pitch * $m4_pitch}]
set y_leaf [expr {($y_node - $leaf_height - $m4_pitch) / $m4_pitch * $m4_pitch}]

foreach node $node_banks leaf $leaf_banks column $columns {
  lassign $column x orient
  foreach inst [list $node $leaf] y [list $y_node $y_leaf] {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient
    $inst setPlacementStatus FIRM
  }
  utl::report [format "memory column %s %s over %s at x %.3f um" $orient [$node getName] [$leaf getName] [expr {double($x) / $dbu}]]
}

utl::report [format "channels %.3f um wide, south strip %.3f um high" \
  [expr {double($channel) / $dbu}] [expr {double($y_leaf - [$core yMin]) / $dbu}]]
