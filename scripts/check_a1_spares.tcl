source $::env(VDS_ROOT)/flow/scripts/a1_patch.tcl

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts [format "%-26s ok   %s" $name $detail]
  } else {
    puts [format "%-26s FAIL %s" $name $detail]
    incr ::failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "a1-spares FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

if {[catch {a1_read_patch $::env(VDS_CHECK_PATCH)} message]} {
  puts "a1-spares FAIL $message"
  exit 1
}
set start [open_block $::env(VDS_CHECK_A0)]
set revised [open_block $::env(VDS_CHECK_A1)]
set limit $::env(VDS_A1_SPARE_LIMIT)

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc first {names} {
  return [join [lrange [lsort $names] 0 4] {, }]
}

# every cell of the start, spares too, with its master and place
set added {}
set removed {}
set moved {}
set resized {}
foreach inst [$start getInsts] {
  set name [$inst getName]
  set other [$revised findInst $name]
  if {$other eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign [cell_state $inst] master location orient
  lassign [cell_state $other] other_master other_location other_orient
  if {$master ne $other_master} {
    lappend resized "$name ($master to $other_master)"
  }
  if {$location ne $other_location || $orient ne $other_orient} {
    lappend moved $name
  }
}
foreach inst [$revised getInsts] {
  if {[$start findInst [$inst getName]] eq "NULL"} {
    lappend added [$inst getName]
  }
}
set count [llength [$start getInsts]]
verdict [expr {[llength $added] == 0}] "cells added" "[llength $added] of $count [first $added]"
verdict [expr {[llength $removed] == 0}] "cells removed" "[llength $removed] [first $removed]"
verdict [expr {[llength $moved] == 0}] "cells moved" "[llength $moved] [first $moved]"
verdict [expr {[llength $resized] == 0}] "cells resized" "[llength $resized] [first $resized]"

# spares whose connections changed
proc pins_of {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set used {}
foreach inst [$start getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set other [$revised findInst $name]
  if {$other ne "NULL" && [pins_of $inst] ne [pins_of $other]} {
    lappend used $other
  }
}

# Each changed spare is matched to a spare_gate of the patch by its master
# and the nets on the pins that the entry names. A flop's output is left out,
# since it keeps its scan link.
proc plain {name} {
  return [string map [list "\\" ""] $name]
}
set entries {}
foreach entry $::a1_patch {
  if {[dict get $entry kind] eq "spare_gate"} {
    lappend entries $entry
  }
}
set taken {}
set per_change [dict create]
foreach change $::a1_changes {
  dict set per_change $change 0
}
set unmatched {}
foreach inst $used {
  set master [[$inst getMaster] getName]
  set pins [pins_of $inst]
  set match -1
  for {set index 0} {$index < [llength $entries]} {incr index} {
    if {$index in $taken} {
      continue
    }
    set entry [lindex $entries $index]
    set cell [dict get $entry cell]
    if {$cell ne $master && ![string match ${cell}_ASAP7_75t_* $master]} {
      continue
    }
    set same 1
    foreach {pin net} [dict get $entry pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        set same 0
        break
      }
      if {[[$inst getMaster] isSequential] && [$iterm isOutputSignal]} {
        continue
      }
      if {![dict exists $pins $pin] || [plain [dict get $pins $pin]] ne [plain $net]} {
        set same 0
        break
      }
    }
    if {$same} {
      set match $index
      break
    }
  }
  if {$match < 0} {
    lappend unmatched [$inst getName]
    continue
  }
  lappend taken $match
  dict incr per_change [dict get [lindex $entries $match] change]
}
set missing [expr {[llength $entries] - [llength $taken]}]
verdict [expr {[llength $unmatched] == 0}] "spares the patch names" "[llength $used] changed, [llength $unmatched] unmatched [first $unmatched]"
verdict [expr {$missing == 0}] "patch gates built" "$missing of [llength $entries] spare_gate entries have no spare"
dict for {change number} $per_change {
  verdict [expr {$number <= $limit}] "change $change" "$number spare gates, at most $limit"
}

if {$failures} {
  puts "a1-spares FAIL $failures checks"
  exit 1
}
puts "a1-spares PASS [llength $used] spare gates, [dict size $per_change] changes, no cell added, removed, moved or resized"
