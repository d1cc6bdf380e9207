source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VDS_CHECK_DB)
read_sdc $::env(VDS_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc um {value} { return [format %.1f [expr {double($value) / $::dbu}]] }

proc verdict {ok name detail} {
  if {$ok} {
    puts [format "%-30s ok   %s" $name $detail]
  } else {
    puts [format "%-30s FAIL %s" $name $detail]
    incr ::failures
  }
}

proc area_of {master} { return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}] }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a chain back from its scan output to a scan input port, through scan
# flops, buffers and inverters, so that the hold and repair buffers on its
# links don't count as breaks.
proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list ok $flops] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "undriven [$net getName]" $flops] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[llength $flops] > 100000} { return [list loop $flops] }
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> index]} {
      # a chain of the top runs through a tile's chain of the same index
      set scan_in [$inst findITerm "scan_in\[$index\]"]
      if {$scan_in eq "NULL"} { return [list "no scan_in\[$index\] on [$inst getName]" $flops] }
      set net [$scan_in getNet]
    } else {
      return [list "stops at [$inst getName]" $flops]
    }
  }
  return [list open $flops]
}

set chained [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  lassign [trace_chain $bterm] status flops
  if {$status ne "ok"} {
    lappend lengths "$chain $status"
    continue
  }
  foreach name $flops { dict set chained $name $chain }
  lappend lengths "$chain [llength $flops]"
}
set lengths [lsort -integer -index 0 $lengths]

# spares and the rest
set spares {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only_master $master]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
verdict [expr {$share >= $::env(VDS_SPARE_MIN_SHARE)}] "spare area" \
  [format "%.1f um2 of %.1f um2, %.2f%%, at least %.1f%%" $spare_area $cell_area [expr {100 * $share}] \
    [expr {100 * $::env(VDS_SPARE_MIN_SHARE)}]]

# ties, dont_touch, clocks and chains
set untied {}
set touchable {}
set unclocked {}
set unchained {}
set gates {}
set flops {}
foreach inst $spares {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
    continue
  }
  if {[$master isSequential]} {
    lappend flops $inst
    set pin [get_pins [$inst getName]/CLK]
    if {[llength [get_property $pin clocks]] == 0} { lappend unclocked [$inst getName] }
    if {![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
    set inputs [list [$inst findITerm D]]
  } else {
    lappend gates $inst
    if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
    set inputs {}
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
  }
  foreach iterm $inputs {
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {!$tied} { lappend untied "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict [expr {[llength $gates] > 0 && [llength $flops] > 0}] "spare kinds" "[llength $gates] gates, [llength $flops] flops"
verdict [expr {[llength $untied] == 0}] "inputs tied" "[llength $untied] open [lrange $untied 0 2]"
verdict [expr {[llength $touchable] == 0}] "dont_touch on gates and ties" "[llength $touchable] without [lrange $touchable 0 2]"
verdict [expr {[llength $unclocked] == 0}] "flops on a clock" "[llength $unclocked] without [lrange $unclocked 0 2]"
verdict [expr {[llength $unchained] == 0}] "flops in a scan chain" \
  "[string trim "[llength $unchained] outside [lrange $unchained 0 2]"]; chains [join $lengths {, }]"

# Spread: from every free spot of a fine grid over the core, a spare gate lies
# within the reach. A spot is free where a row runs and no macro stands.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keepouts [$inst getBBox] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc on_row {x y} {
  set index [expr {($y - [$::core yMin]) / $::row_height}]
  if {![dict exists $::row_spans $index]} { return 0 }
  foreach span [dict get $::row_spans $index] {
    lassign $span x_min x_max
    if {$x >= $x_min && $x < $x_max} { return 1 }
  }
  return 0
}
set step [expr {round(2.0 * $dbu)}]
set reach [expr {round($::env(VDS_SPARE_REACH) * $dbu)}]
set farthest 0
set farthest_at ""
set places [lmap inst $gates { centre $inst }]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set blocked 0
    foreach box $keepouts {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set blocked 1; break }
    }
    if {$blocked || ![on_row $x $y]} continue
    set nearest -1
    foreach place $places {
      lassign $place spare_x spare_y
      set distance [expr {max(abs($spare_x - $x), abs($spare_y - $y))}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest < 0 || $nearest > $farthest} {
      set farthest [expr {$nearest < 0 ? $reach + 1 : $nearest}]
      set farthest_at "([um $x], [um $y])"
    }
  }
}
if {[llength $gates] == 0} {
  verdict 0 "spread" "no spare gate"
} else {
  verdict [expr {$farthest <= $reach}] "spread" \
    "farthest free spot $farthest_at is [um $farthest] um from a spare gate, at most $::env(VDS_SPARE_REACH) um"
}

# spares near the revision sites
set radius [expr {round($::env(VDS_SPARE_RADIUS) * $dbu)}]
foreach entry $::env(VDS_SPARE_SITES) {
  lassign [split $entry =] site pattern
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  if {$count == 0} {
    verdict 0 "site $site" "no instance matches '$pattern'"
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set near [dict create]
  foreach inst $spares {
    lassign [centre $inst] spare_x spare_y
    if {abs($spare_x - $x) > $radius || abs($spare_y - $y) > $radius} continue
    regsub {_ASAP7.*$} [[$inst getMaster] getName] {} kind
    dict incr near $kind
  }
  set missing {}
  foreach kind $::env(VDS_SPARE_NEEDED) {
    if {![dict exists $near $kind]} { lappend missing $kind }
  }
  set listing [join [lmap {kind number} [lsort -stride 2 $near] { string cat "$number $kind" }] ", "]
  puts [format "%-30s      %s" "near $site" "([um $x], [um $y]) within $::env(VDS_SPARE_RADIUS) um: $listing"]
  verdict [expr {[llength $missing] == 0}] "site $site" "needed: $::env(VDS_SPARE_NEEDED); missing: $missing"
}

if {$failures} {
  puts "spare check: $failures failed"
  exit 1
}
puts "spare check: passed"
