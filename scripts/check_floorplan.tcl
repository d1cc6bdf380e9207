source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VDS_CHECK_DB)
read_sdc $::env(VDS_SDC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

proc figure {name value} { puts [format "%-34s %s" $name $value] }

proc verdict {ok name detail} {
  if {$ok} {
    puts [format "%-34s ok   %s" $name $detail]
  } else {
    puts [format "%-34s FAIL %s" $name $detail]
    incr ::failures
  }
}

proc limit_value {key} {
  set text [read [set handle [open $::env(VDS_CHECK_LIMITS)]]]
  close $handle
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "$::env(VDS_CHECK_LIMITS) has no $key"
  }
  return $value
}

proc routing_level {name} { return [[$::tech findLayer $name] getRoutingLevel] }

proc side_of {box} {
  set sides {}
  if {[$box yMin] <= [$::die yMin]} { lappend sides south }
  if {[$box yMax] >= [$::die yMax]} { lappend sides north }
  if {[$box xMin] <= [$::die xMin]} { lappend sides west }
  if {[$box xMax] >= [$::die xMax]} { lappend sides east }
  return $sides
}

proc blocks {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# routing layers
set top_layer [limit_value top_layer]
set top_supply_layer [limit_value top_supply_layer]
figure "routing layers" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "top routing layer" "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
verdict [expr {[routing_level $::env(MIN_ROUTING_LAYER)] >= [routing_level M1]}] "bottom routing layer" \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"
verdict [expr {[routing_level $::env(MIN_CLK_ROUTING_LAYER)] <= [routing_level $top_layer]}] "clock routing layers" \
  "MIN_CLK_ROUTING_LAYER $::env(MIN_CLK_ROUTING_LAYER)"

# pins: side, layer
set misplaced {}
set high {}
set supply_layers {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      if {[routing_level $layer] > [routing_level $top_layer]} { lappend high "$name ($layer)" }
      set wanted ""
      foreach rule $::env(VDS_PIN_SIDES) {
        lassign [split $rule :] side pattern
        if {[string match $pattern $name]} { set wanted $side; break }
      }
      if {$wanted eq "" || $wanted ni [side_of $box]} { lappend misplaced "$name ([side_of $box], wanted $wanted)" }
    }
  }
}
figure "signal pins" $signal_pins
verdict [expr {[llength $misplaced] == 0}] "pin sides" [lrange $misplaced 0 4]
verdict [expr {[llength $high] == 0}] "pin layers" [lrange $high 0 4]
verdict [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] "supply pin layer" [dict keys $supply_layers]

# utilization of the area the macros leave free
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
figure "core" "[um [$core dx]] x [um [$core dy]] um"
figure "cells, macros" [format "%.1f um2, %.1f um2" $cell_area $macro_area]
verdict [expr {$utilization <= $::env(VDS_UTILIZATION_MAX)}] "utilization" \
  [format "%.1f%%, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(VDS_UTILIZATION_MAX)}]]

# outline, width to height
lassign [split $::env(VDS_OUTLINE_RATIO) :] ratio_width ratio_height
set wanted_ratio [expr {double($ratio_width) / $ratio_height}]
set ratio [expr {double([$die dx]) / [$die dy]}]
figure "outline" "[um [$die dx]] x [um [$die dy]] um"
verdict [expr {abs($ratio / $wanted_ratio - 1) <= $::env(VDS_OUTLINE_TOLERANCE)}] "outline ratio" \
  [format "width over height %.3f, wanted %.3f (%s) within %.0f%%" $ratio $wanted_ratio $::env(VDS_OUTLINE_RATIO) \
    [expr {100 * $::env(VDS_OUTLINE_TOLERANCE)}]]

# keep-outs: a hard blockage over every macro and its halo, and no cell in it
set halo [expr {round($::env(VDS_HALO) * $dbu)}]
set bare {}
set intruders {}
foreach macro [blocks] {
  set box [$macro getBBox]
  set x_min [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y_min [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x_max [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y_max [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x_min && [$area yMin] <= $y_min
        && [$area xMax] >= $x_max && [$area yMax] >= $y_max} { set covered 1 }
  }
  if {!$covered} { lappend bare [$macro getName] }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
      lappend intruders [$inst getName]
    }
  }
}
figure "halo" "$::env(VDS_HALO) um"
verdict [expr {[llength $bare] == 0}] "macro blockages" [lrange $bare 0 4]
verdict [expr {[llength $intruders] == 0}] "cells in keep-outs" "[llength $intruders] [lrange $intruders 0 2]"

# macro placement
set off_grid {}
set grid [$tech getManufacturingGrid]
foreach macro [blocks] {
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend off_grid [$macro getName] }
}
verdict [expr {[llength $off_grid] == 0}] "macros on the manufacturing grid" [lrange $off_grid 0 4]

proc describe {inst} {
  set box [$inst getBBox]
  return "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}

if {$::env(DESIGN_NAME) eq "vds_tile"} {
  # node bank over leaf bank in four columns, MY R0 MY R0 from west to east
  set node_banks {}
  set leaf_banks {}
  foreach macro [blocks] {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} { lappend node_banks $macro } else { lappend leaf_banks $macro }
  }
  verdict [expr {[llength $node_banks] == 4 && [llength $leaf_banks] == 4}] "memories" \
    "[llength $node_banks] node banks, [llength $leaf_banks] leaf banks"
  set pitch [[$tech findLayer M4] getPitchY]
  set previous ""
  foreach node $node_banks leaf $leaf_banks orient {MY R0 MY R0} column {0 1 2 3} {
    set node_box [$node getBBox]
    set leaf_box [$leaf getBBox]
    figure "column $column" "[describe $node] over [describe $leaf]"
    verdict [expr {[$node getOrient] eq $orient && [$leaf getOrient] eq $orient}] "column $column orientation" \
      "[$node getOrient] [$leaf getOrient], wanted $orient"
    # Abutting banks put the node bank's lowest M4 pin inside the wide-metal
    # spacing of the leaf bank's obstruction, so one M4 pitch is kept.
    set gap [expr {[$node_box yMin] - [$leaf_box yMax]}]
    verdict [expr {[$node_box xMin] == [$leaf_box xMin] && $gap >= $pitch && $gap < 2 * $pitch}] \
      "column $column stacking" "node bank over leaf bank, [um $gap] um apart (one to two M4 pitches)"
    verdict [expr {[$core yMax] - [$node_box yMax] < $pitch && [$node_box yMin] % $pitch == 0}] \
      "column $column north edge" "[um [expr {[$core yMax] - [$node_box yMax]}]] um below the core, on the M4 pitch"
    if {$previous ne ""} {
      verdict [expr {[$node_box xMin] >= [[$previous getBBox] xMax]}] "column $column order" "east of column [expr {$column - 1}]"
    }
    set previous $node
  }
  if {[llength $node_banks] == 4} {
    lassign $node_banks first second third fourth
    verdict [expr {[[$first getBBox] xMin] == [$core xMin] && [[$fourth getBBox] xMax] == [$core xMax]}] \
      "outer columns flush" "with the west and east core edges"
    verdict [expr {[[$second getBBox] xMax] == [[$third getBBox] xMin]}] "inner columns" "back to back"
  }
} else {
  # tiles 0 to 3 west to east in the upper row, 4 to 7 mirrored below them
  set tiles [blocks]
  verdict [expr {[llength $tiles] == 8}] "tiles" [llength $tiles]
  for {set column 0} {$column < 4 && [llength $tiles] == 8} {incr column} {
    set upper [lindex $tiles $column]
    set lower [lindex $tiles [expr {$column + 4}]]
    figure "column $column" "[describe $upper] over [describe $lower]"
    verdict [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] "column $column orientation" \
      "[$upper getOrient] [$lower getOrient], wanted R0 MX"
    verdict [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin] && [[$upper getBBox] yMin] > [[$lower getBBox] yMax]}] \
      "column $column rows" "upper tile over lower tile"
    if {$column > 0} {
      set west [lindex $tiles [expr {$column - 1}]]
      set channel [expr {[[$upper getBBox] xMin] - [[$west getBBox] xMax]}]
      verdict [expr {$channel > 0 && $channel <= round($::env(VDS_TILE_CHANNEL_MAX) * $dbu)}] "channel $column" \
        "[um $channel] um, at most $::env(VDS_TILE_CHANNEL_MAX)"
    }
  }
}

# scan chains
set expected {}
foreach group $::env(VDS_SCAN_GROUPS) {
  lassign [split $group :] clock range
  lassign [split $range -] first last
  if {$last eq ""} { set last $first }
  for {set chain $first} {$chain <= $last} {incr chain} { dict set expected $chain $clock }
}

# Follows a chain back from its scan output to a scan input port, through scan
# flops, buffers and inverters, and through the chains of hardened blocks.
proc trace_chain {chain} {
  set flops {}
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $flops] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "undriven [$net getName]" $flops] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> index]} {
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match SDFH* [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
      if {[llength $flops] > 100000} { return [list "loop" $flops] }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list "[$master getName] [$inst getName]" $flops]
    }
  }
  return [list "open" $flops]
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFF* $name] && ![string match *meta_q* [$inst getName]]} { lappend plain_flops [$inst getName] }
}
figure "scan flops" $scan_flops
verdict [expr {[llength $plain_flops] == 0}] "non-scan flops" "only synchronizer first stages; [lrange $plain_flops 0 2]"

set seen [dict create]
set broken {}
dict for {chain clock} $expected {
  lassign [trace_chain $chain] start flops
  set clocks {}
  foreach inst $flops {
    dict incr seen [$inst getName]
    foreach found [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] { dict set clocks $found 1 }
  }
  figure "scan chain $chain" "[llength $flops] flops from $start, [dict keys $clocks]"
  if {$start ne "scan_in\[$chain\]" || [llength $flops] == 0 || [dict keys $clocks] ne [list $clock]} { lappend broken $chain }
}
set repeated 0
dict for {name count} $seen { if {$count > 1} { incr repeated } }
verdict [expr {[llength $broken] == 0}] "scan chains" "[dict size $expected] expected; broken: $broken"
verdict [expr {[dict size $seen] == $scan_flops && $repeated == 0}] "scan flops in one chain each" \
  "[dict size $seen] of $scan_flops stitched, $repeated more than once"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
