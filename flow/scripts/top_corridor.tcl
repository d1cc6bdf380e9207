# Repeaters for long nets at the top, placed along the only places that hold
# rows: the spine between the two rows of tiles and the strips west and east
# of them. Timing repair puts its buffers on a net's Steiner tree, which often
# runs over a tile; the legalizer then moved them up to 161 um away, and the
# snapshot crossings into the APB registers were left with one buffer on a
# 400 um wire (805 ps of slew, -211 ps on run top-route-7).
#
# A tree is rebuilt from its root, the first driver upstream that is not a
# repair buffer: the repair buffers between the root and its sinks are
# removed, the sinks are grouped by location, and each group is reached along
# the corridors, vertically in a strip or the spine, along the spine's middle
# line, and vertically again, with a repeater every VDS_CORRIDOR_STEP um. The
# groups share the trunk along the spine.

namespace eval ::vds_corridor {
  variable count 0
  variable created {}
  variable trees 0
}

# the spine's middle line and the strips' inner edges, from the tiles
proc ::vds_corridor::geometry {} {
  variable spine_y
  variable west_edge
  variable east_edge
  variable spine_low
  variable spine_high
  set block [ord::get_db_block]
  set lower_tops {}
  set upper_bottoms {}
  set x_min {}
  set x_max {}
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend x_min [$box xMin]
    lappend x_max [$box xMax]
    if {[$box yMax] <= $middle + ([$core yMax] - [$core yMin]) / 4 && [$box yMin] < $middle} {
      lappend lower_tops [$box yMax]
    } else {
      lappend upper_bottoms [$box yMin]
    }
  }
  if {[llength $lower_tops] == 0 || [llength $upper_bottoms] == 0} {
    utl::error FLW 981 "corridors: no spine found between the tile rows"
  }
  set spine_low [tcl::mathfunc::max {*}$lower_tops]
  set spine_high [tcl::mathfunc::min {*}$upper_bottoms]
  set spine_y [expr {($spine_low + $spine_high) / 2}]
  set west_edge [tcl::mathfunc::min {*}$x_min]
  set east_edge [tcl::mathfunc::max {*}$x_max]
  utl::report "corridors: spine from y [ord::dbu_to_microns $spine_low] to [ord::dbu_to_microns $spine_high] um, strips west of x [ord::dbu_to_microns $west_edge] and east of x [ord::dbu_to_microns $east_edge] um"
}

# which corridor holds a point: west, east, spine or none
proc ::vds_corridor::region {x y} {
  variable west_edge
  variable east_edge
  variable spine_low
  variable spine_high
  if {$x < $west_edge} { return west }
  if {$x > $east_edge} { return east }
  if {$y >= $spine_low && $y <= $spine_high} { return spine }
  return none
}

# A point off every corridor (a port under a tile's edge) first moves
# sideways to the nearer strip.
proc ::vds_corridor::entry {x y} {
  variable west_edge
  variable east_edge
  if {[region $x $y] ne "none"} { return [list $x $y] }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_x [expr {([$core xMin] + $west_edge) / 2}]
  set east_x [expr {([$core xMax] + $east_edge) / 2}]
  if {$x - $west_x <= $east_x - $x} {
    return [list $x $y $west_x $y]
  }
  return [list $x $y $east_x $y]
}

# a repeater driven by net at (x, y); returns the net that it drives
proc ::vds_corridor::repeater {net x y master} {
  variable count
  variable created
  set block [ord::get_db_block]
  set name "corridor_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend created $inst
  return $out
}

# Walks a node {net x y carry} along an axis-parallel polyline that starts at
# its position. A repeater goes in wherever the wire since the last driver
# reaches step.
proc ::vds_corridor::walk {node points master step} {
  lassign $node net x y carry
  foreach {qx qy} [lrange $points 2 end] {
    set seg [expr {abs($qx - $x) + abs($qy - $y)}]
    while {$seg > 0 && $carry + $seg >= $step} {
      set d [expr {$step - $carry}]
      set sx [expr {$qx > $x ? 1 : ($qx < $x ? -1 : 0)}]
      set sy [expr {$qy > $y ? 1 : ($qy < $y ? -1 : 0)}]
      if {$sx != 0} {
        set x [expr {$x + $sx * $d}]
      } else {
        set y [expr {$y + $sy * $d}]
      }
      set net [repeater $net $x $y $master]
      set carry 0
      set seg [expr {$seg - $d}]
    }
    set carry [expr {$carry + $seg}]
    set x $qx
    set y $qy
  }
  return [list $net $x $y $carry]
}

# Repair buffers that a rebuilt tree may remove. A buffer that drives a port
# stays, since destroying its output net destroys the port with it: a rebuild
# took scan_out[6] off the top on run top-route-8, and the SDC writer then
# crashed on the port's output delay.
proc ::vds_corridor::removable {inst} {
  if {$inst eq "NULL"} { return 0 }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || ![regexp {(^|/)(place|wire|rebuffer|split)[0-9]+$} [$inst getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output eq "NULL" || [llength [$output getBTerms]] == 0}]
}

proc ::vds_corridor::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the root net of the repair-buffer tree that holds net
proc ::vds_corridor::root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set drv [driver $net]
    if {$drv eq "NULL" || ![removable [$drv getInst]]} { return $net }
    set net [[[$drv getInst] findITerm A] getNet]
  }
  utl::error FLW 982 "corridors: no root above [$net getName]"
}

# the sinks below a root and the repair buffers between
proc ::vds_corridor::collect {net buffers_var sinks_var} {
  upvar $buffers_var buffers $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[removable $inst]} {
      lappend buffers $inst
      collect [[$inst findITerm Y] getNet] buffers sinks
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
}

# the worst slew at the slow corner at any input in the tree below a root, ps
proc ::vds_corridor::worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[removable $inst]} {
      set worst [expr {max($worst, [worst_slew [[$inst findITerm Y] getNet]])}]
    }
  }
  return $worst
}

proc ::vds_corridor::position {net} {
  set drv [driver $net]
  if {$drv ne "NULL"} {
    lassign [$drv getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 983 "corridors: net [$net getName] has no driver"
}

# the longest Manhattan distance from a net's driver to one of its loads
proc ::vds_corridor::span {net} {
  lassign [position $net] dx dy
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set longest [expr {max($longest, abs($x - $dx) + abs($y - $dy))}]
  }
  return $longest
}

# Rebuilds the tree below a root net. Returns the number of repeaters.
proc ::vds_corridor::rebuild {root} {
  variable spine_low
  variable spine_high
  variable count
  variable trees
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($::env(VDS_CORRIDOR_STEP) * $dbu)}]
  set bin [expr {round($::env(VDS_CORRIDOR_BIN) * $dbu)}]
  set fanout $::env(VDS_CORRIDOR_FANOUT)
  set db [ord::get_db]
  set trunk_master [$db findMaster $::env(VDS_CORRIDOR_TRUNK_CELL)]
  set leaf_master [$db findMaster $::env(VDS_CORRIDOR_LEAF_CELL)]
  set first $count

  set buffers {}
  set sinks {}
  collect $root buffers sinks
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $root} { odb::dbNet_destroy $out }
  }

  # groups of sinks by location
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] $sink
  }
  set clusters {}
  dict for {key members} $groups {
    for {set i 0} {$i < [llength $members]} {incr i $fanout} {
      set chunk [lrange $members $i [expr {$i + $fanout - 1}]]
      set sx 0
      set sy 0
      foreach sink $chunk {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      lappend clusters [list [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}] $chunk]
    }
  }

  # Each tree takes its own lane across the spine and its own phase along
  # it. On one middle line, with every first repeater at the same distance,
  # 150 snapshot trees stacked their repeaters at the spine's east end, where
  # the router then left 1,608 violations (run top-eco-1).
  set lanes $::env(VDS_CORRIDOR_LANES)
  set margin [expr {round(4 * $dbu)}]
  set lane [expr {$trees % $lanes}]
  set spine_y [expr {$spine_low + $margin + $lane * ($spine_high - $spine_low - 2 * $margin) / max(1, $lanes - 1)}]
  set phase [expr {($trees * 7919) % $lanes * $step / (2 * $lanes)}]
  incr trees

  lassign [position $root] rx ry
  set root_region [region $rx $ry]
  set root_node [list $root $rx $ry $phase]
  set spine_clusters {}
  foreach cluster $clusters {
    lassign $cluster cx cy chunk
    set near [expr {abs($cx - $rx) + abs($cy - $ry) < $step / 2}]
    set same_strip [expr {$root_region in {west east} && [region $cx $cy] eq $root_region}]
    if {$near && [llength $chunk] <= $::env(VDS_CORRIDOR_ROOT_FANOUT)} {
      set net $root
    } elseif {$near} {
      # a local group larger than the root drove before gets a buffer of its own
      set net [repeater $root $cx $cy $leaf_master]
    } elseif {$same_strip} {
      set net [lindex [walk $root_node [list $rx $ry $rx $cy $cx $cy] $leaf_master $step] 0]
    } else {
      lappend spine_clusters $cluster
      continue
    }
    foreach sink $chunk { [lindex $sink 0] connect $net }
  }

  if {[llength $spine_clusters] > 0} {
    # stem from the root to the spine, then the trunk each way
    set points [entry $rx $ry]
    lassign [lrange $points end-1 end] ex ey
    lappend points $ex $spine_y
    set stem [walk $root_node $points $trunk_master $step]
    foreach side {west east} {
      set order [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
      set members {}
      foreach cluster $spine_clusters {
        set cx [lindex $cluster 0]
        if {($side eq "west" && $cx <= $ex) || ($side eq "east" && $cx > $ex)} { lappend members $cluster }
      }
      set trunk $stem
      foreach cluster [lsort -integer -index 0 $order $members] {
        lassign $cluster cx cy chunk
        set trunk [walk $trunk [list [lindex $trunk 1] [lindex $trunk 2] $cx $spine_y] $trunk_master $step]
        set branch [walk $trunk [list $cx $spine_y $cx $cy] $leaf_master $step]
        foreach sink $chunk { [lindex $sink 0] connect [lindex $branch 0] }
      }
    }
  }
  return [list [llength $buffers] [expr {$count - $first}] [llength $sinks]]
}
