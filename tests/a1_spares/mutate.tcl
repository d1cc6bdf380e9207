read_db $::env(VDS_MUTATE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set mutation $::env(VDS_MUTATION)

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# free NAND2 spares, and driven signal nets to hang them on
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match NAND2x1_* [[$inst getMaster] getName]]
      && [tied [$inst findITerm A]] && [tied [$inst findITerm B]]} {
    lappend spares $inst
  }
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"
      && ![string match spare_* [$net getName]]} {
    lappend nets $net
  }
  if {[llength $nets] >= 80} {
    break
  }
}

proc hang {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
}

# connects the first spares and returns their patch entries
proc use_spares {count listed} {
  set lines {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $::spares $index]
    set a [lindex $::nets [expr {2 * $index}]]
    set b [lindex $::nets [expr {2 * $index + 1}]]
    hang $inst A $a
    hang $inst B $b
    if {$index < $listed} {
      lappend lines "  spare_gate NAND2x1 {A {[$a getName]} B {[$b getName]}}"
    }
  }
  return $lines
}

proc first_cell {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no cell of $pattern"
}

set change small
switch $mutation {
  at_limit {
    set change wide
    set lines [use_spares 30 30]
  }
  over_limit {
    set change wide
    set lines [use_spares 31 31]
  }
  unlisted {
    set lines [use_spares 2 1]
  }
  moved {
    set lines [use_spares 1 1]
    set inst [first_cell INVx1_ASAP7_75t_R]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  }
  resized {
    set lines [use_spares 1 1]
    [first_cell INVx1_ASAP7_75t_R] swapMaster [$db findMaster INVx2_ASAP7_75t_R]
  }
  added {
    set lines [use_spares 1 1]
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] a1_test_added]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
  }
  removed {
    set lines [use_spares 1 1]
    odb::dbInst_destroy [first_cell BUFx2_ASAP7_75t_R]
  }
  default {
    error "unknown mutation $mutation"
  }
}

set stream [open $::env(VDS_MUTATE_PATCH) w]
puts $stream "change $change \{"
puts $stream [join $lines \n]
puts $stream "\}"
close $stream
write_db $::env(VDS_MUTATE_OUT)
