# Buffers that the tree builder and timing repair add belong to no group, and
# the legalizer must then push those that land inside a fence out of it,
# which failed on clock buffers of the merge (DPL-0036). Each legalization
# first gives such cells to the group of the fence that they stand in.
proc ::vds_adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE" || [llength [$region getGroups]] == 0} continue
    foreach box [$region getBoundaries] { lappend fences [list $box [lindex [$region getGroups] 0]] }
  }
  set adopted 0
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        # A cell that stands over the fence's edge is moved inside it
        # first: the legalizer places a group that has a cell outside its
        # region by its fallback, which stopped after the tree of run
        # top-route-11 on 13 tree buffers over the merge fence's east edge
        # (DPL-0017 on a merge flop).
        set inst_box [$inst getBBox]
        set dx [expr {min(0, [$box xMax] - [$inst_box xMax])}]
        set dy [expr {min(0, [$box yMax] - [$inst_box yMax])}]
        if {$dx != 0 || $dy != 0} {
          $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
          incr inside
        }
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  # Members of a group that stand outside its fence go to the nearest spot
  # inside it, for the same reason: after the tree of run top-route-11 two
  # trunk buffers and two clock gates of the merge's group stood outside.
  set brought 0
  foreach fence $fences {
    lassign $fence box group
    foreach inst [$group getInsts] {
      if {[$inst isFixed]} continue
      set inst_box [$inst getBBox]
      lassign [$inst getLocation] x y
      set dx [expr {max(0, [$box xMin] - [$inst_box xMin]) + min(0, [$box xMax] - [$inst_box xMax])}]
      set dy [expr {max(0, [$box yMin] - [$inst_box yMin]) + min(0, [$box yMax] - [$inst_box yMax])}]
      if {$dx != 0 || $dy != 0} {
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        incr brought
      }
    }
  }
  utl::report "fences: $adopted new cells joined the group they stand in, $inside of them moved inside its edge; $brought members brought inside"
}

if {[info commands ::vds_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::vds_stock_detailed_placement
  proc ::detailed_placement {args} {
    ::vds_adopt_fenced_cells
    ::vds_stock_detailed_placement {*}$args
  }
}
