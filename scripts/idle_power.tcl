proc fail {message} {
  puts "idle-power FAIL: $message"
  exit 1
}

foreach name {VDS_POWER_DB VDS_POWER_SDC VDS_POWER_LIBS VDS_POWER_CORNER VDS_POWER_LOAD VDS_POWER_IDLE VDS_POWER_SCOPES
              VDS_POWER_LIMIT VDS_POWER_ANNOTATED_MIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set limit $::env(VDS_POWER_LIMIT)
set annotated_min $::env(VDS_POWER_ANNOTATED_MIN)
foreach value [list $limit $annotated_min] {
  if {![string is double -strict $value] || $value <= 0 || $value > 1} { fail "'$value' is not a fraction" }
}
foreach file [concat $::env(VDS_POWER_DB) $::env(VDS_POWER_SDC) $::env(VDS_POWER_LIBS) $::env(VDS_POWER_LOAD) $::env(VDS_POWER_IDLE)] {
  if {![file exists $file]} { fail "missing $file" }
}

# one corner, the typical Liberty that the libraries list
foreach lib $::env(VDS_POWER_LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_db $::env(VDS_POWER_DB)} message]} { fail "cannot read $::env(VDS_POWER_DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(VDS_POWER_DB) holds no block" }
if {[catch {read_sdc $::env(VDS_POWER_SDC)} message]} { fail "cannot read $::env(VDS_POWER_SDC): $message" }
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(VDS_POWER_SPEF)] && $::env(VDS_POWER_SPEF) ne ""} {
  if {[catch {read_spef $::env(VDS_POWER_SPEF)} message]} { fail "cannot read $::env(VDS_POWER_SPEF): $message" }
  set parasitics "extracted ([file tail $::env(VDS_POWER_SPEF)])"
} elseif {[info exists ::env(VDS_POWER_ESTIMATE)] && $::env(VDS_POWER_ESTIMATE) in {placement global_routing}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[catch {estimate_parasitics -$::env(VDS_POWER_ESTIMATE)} message]} { fail "parasitics: $message" }
  set parasitics "estimated from $::env(VDS_POWER_ESTIMATE)"
} else {
  fail "neither VDS_POWER_SPEF nor VDS_POWER_ESTIMATE (placement or global_routing) is set"
}
puts "idle-power [$block getName]: corner $::env(VDS_POWER_CORNER), parasitics $parasitics"

# register outputs, whose annotation is judged
set register_pins {}
foreach pin [all_registers -output_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master ne "NULL" && ![$master isBlock]} { lappend register_pins $pin }
}
if {![llength $register_pins]} { fail "no registers in [$block getName]" }

# standard cells are all but macros and pads
proc std_cell_power {} {
  sta::redirect_string_begin
  report_power -digits 5
  set text [sta::redirect_string_end]
  set figures [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^$group +$number +$number +$number +$number" $text -> internal switching leakage total]} {
      fail "no $group row in the power report:\n$text"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { fail "unparsed figure '$value' in the $group row" }
    }
    dict set figures $group [list $internal $switching $leakage $total]
  }
  set std [expr {[lindex [dict get $figures Total] 3] - [lindex [dict get $figures Macro] 3] - [lindex [dict get $figures Pad] 3]}]
  set leakage [expr {[lindex [dict get $figures Total] 2] - [lindex [dict get $figures Macro] 2] - [lindex [dict get $figures Pad] 2]}]
  return [list $std [lindex [dict get $figures Clock] 3] [lindex [dict get $figures Sequential] 3] $leakage]
}

proc annotation {register_pins} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp -line {^unannotated +([0-9]+)} $text -> unannotated]} { fail "no annotation count in:\n$text" }
  set vcd 0
  regexp -line {^vcd +([0-9]+)} $text -> vcd
  set registers 0
  foreach pin $register_pins {
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr registers }
  }
  return [list $vcd [expr {$vcd + $unannotated}] $registers]
}

# each scope of each run
set totals [dict create load 0.0 idle 0.0]
set mw {apply {{watts} {format %.4f [expr {1000.0 * $watts}]}}}
foreach scope $::env(VDS_POWER_SCOPES) {
  foreach run {load idle} {
    set vcd $::env(VDS_POWER_[string toupper $run])
    sta::redirect_string_begin
    set status [catch {read_vcd -scope $scope $vcd} message]
    set text [sta::redirect_string_end]
    if {$status} { fail "cannot read $vcd: $message" }
    if {![regexp {Annotated ([0-9]+) pin activities} $text -> read]} { fail "no annotation count from $vcd: $text" }
    # The core clock gate stops the clock while the block is idle, so only
    # the load run must show clock transitions.
    set guard {differs from SDC clock period|has no vcd transitions}
    if {$run eq "idle"} { set guard {differs from SDC clock period} }
    if {[regexp -line "^.*($guard).*\$" $text line]} { fail "$vcd: $line" }
    lassign [annotation $register_pins] annotated pins registers
    set share [expr {double($registers) / [llength $register_pins]}]
    lassign [std_cell_power] std clock sequential leakage
    puts [format "idle-power %s %s: %d of %d pins annotated, register outputs %d of %d (%.2f%%); standard cells %s mW (clock %s, sequential %s, leakage %s)" \
      $scope $run $read $pins $registers [llength $register_pins] [expr {100.0 * $share}] \
      [{*}$mw $std] [{*}$mw $clock] [{*}$mw $sequential] [{*}$mw $leakage]]
    if {$read == 0 || $annotated == 0} { fail "no pin of [$block getName] annotated from $vcd in scope $scope" }

    # Activity that an earlier file left on a pin stays, so every file must
    # cover the pins by itself.
    if {$read < $annotated_min * $pins} {
      fail [format "%d of %d pins annotated from %s in scope %s, below %.0f%%" $read $pins $vcd $scope [expr {100.0 * $annotated_min}]]
    }
    if {$share < $annotated_min} {
      fail [format "%.2f%% of register outputs annotated from %s in scope %s, below %.0f%%" [expr {100.0 * $share}] $vcd $scope [expr {100.0 * $annotated_min}]]
    }
    if {!($std > 0)} { fail "no standard-cell power in the $run run of $scope" }
    dict set figure $scope $run $std
    dict set totals $run [expr {[dict get $totals $run] + $std}]
  }
  puts [format "idle-power %s: idle %s mW of %s mW, %.2f%%" $scope [{*}$mw [dict get $figure $scope idle]] \
    [{*}$mw [dict get $figure $scope load]] [expr {100.0 * [dict get $figure $scope idle] / [dict get $figure $scope load]}]]
}

set ratio [expr {[dict get $totals idle] / [dict get $totals load]}]
set figures [format "%s over %d scopes: idle %s mW, full load %s mW, ratio %.2f%%, limit %.0f%%" [$block getName] \
  [llength $::env(VDS_POWER_SCOPES)] [{*}$mw [dict get $totals idle]] [{*}$mw [dict get $totals load]] \
  [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio > $limit} {
  puts "idle-power FAIL: $figures"
  exit 1
}
puts "idle-power PASS: $figures"
