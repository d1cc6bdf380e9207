proc fail {message} {
  puts "clock-tree FAIL: $message"
  exit 1
}

# inputs
foreach name {VDS_CLOCK_DB VDS_CLOCK_SDC VDS_CLOCK_NAMES CORNERS SCRIPTS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $::env(CORNERS)] != 1} { fail "one corner a run, not '$::env(CORNERS)'" }
set spef [expr {[info exists ::env(VDS_CLOCK_SPEF)] ? $::env(VDS_CLOCK_SPEF) : ""}]
foreach file [list $::env(VDS_CLOCK_DB) $::env(VDS_CLOCK_SDC) {*}$spef] {
  if {![file exists $file]} { fail "no file $file" }
}
set worst [expr {[info exists ::env(VDS_CLOCK_WORST)] ? $::env(VDS_CLOCK_WORST) : 5}]

source $::env(SCRIPTS_DIR)/util.tcl
if {[catch {source $::env(SCRIPTS_DIR)/read_liberty.tcl} message]} { fail "Liberty of $::env(CORNERS): $message" }
set corner $::env(CORNERS)
if {[catch {read_db $::env(VDS_CLOCK_DB)} message]} { fail "cannot read $::env(VDS_CLOCK_DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(VDS_CLOCK_DB) holds no block" }
set design [$block getName]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
if {[catch {read_sdc $::env(VDS_CLOCK_SDC)} message]} { fail "cannot read $::env(VDS_CLOCK_SDC): $message" }
set_propagated_clock [all_clocks]
foreach name $::env(VDS_CLOCK_NAMES) {
  if {[llength [get_clocks -quiet $name]] == 0} { fail "$::env(VDS_CLOCK_SDC) defines no clock $name" }
}

# The SPEF reader takes a node name:index for a pin of the instance called
# name when there is one, and drops the node. Where an instance shares its
# name with a net, that net loses its wires. VDS_CLOCK_RENAME=1 renames such
# instances in this session and reads a copy of the SPEF whose name map
# follows, to measure the tree as extracted. The database is not written.
proc rename_shadowing {spef out} {
  set block [ord::get_db_block]
  set shadowing {}
  foreach net [$block getNets] {
    set inst [$block findInst [$net getName]]
    if {$inst ne "NULL"} { dict set shadowing [$net getName] $inst }
  }
  if {[dict size $shadowing] == 0} { return [list $spef 0] }

  set net_ids {}
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET (\*[0-9]+) } $line -> id]} { dict set net_ids $id 1 }
  }
  close $handle

  set handle [open $spef]
  set copy [open $out w]
  set renamed {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $shadowing $name]
        && ![dict exists $net_ids $id]} {
      set line "$id ${name}_cell"
      dict set renamed $name 1
    }
    puts $copy $line
    if {[string match {\*D_NET *} $line]} break
  }
  fcopy $handle $copy
  close $handle
  close $copy

  foreach name [dict keys $renamed] {
    if {[$block findInst ${name}_cell] ne "NULL" || [$block findNet ${name}_cell] ne "NULL"} {
      fail "cannot rename $name, ${name}_cell is taken"
    }
    [dict get $shadowing $name] rename ${name}_cell
  }
  return [list $out [dict size $renamed]]
}

# parasitics
set renamed 0
if {$spef ne ""} {
  if {[info exists ::env(VDS_CLOCK_RENAME)] && $::env(VDS_CLOCK_RENAME) eq "1"} {
    if {![info exists ::env(VDS_CLOCK_OUT)]} { fail "VDS_CLOCK_RENAME needs VDS_CLOCK_OUT" }
    file mkdir $::env(VDS_CLOCK_OUT)
    lassign [rename_shadowing $spef $::env(VDS_CLOCK_OUT)/[file tail $spef]] spef renamed
  }
  suppress_message STA 1652
  if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
  set parasitics "extracted ([file tail $spef])"
} else {
  if {[info exists ::env(VDS_CLOCK_WIRE_LAYER)]} { set_wire_rc -clock -layer $::env(VDS_CLOCK_WIRE_LAYER) }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# the arrivals are searched only when a slack is asked for
sta::worst_slack_cmd max

# sinks and the pins of their clock paths
proc plain {name} { return [string map {\\ {}} $name] }

set unclocked {}
set several {}
set untimed {}
set sinks {}
set path_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} { lappend unclocked $name; continue }
  if {[llength $clocks] > 1} { lappend several $name; continue }
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set edge [expr {[regexp {^(DFFL|DLL)} [$master getName]] ? "fall" : "rise"}]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || $path eq ""} { lappend untimed $name; continue }
  set arrival [expr {[$path arrival] * 1e12}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { lappend untimed $name; continue }
  if {![$master isBlock]} {
    set kind registers
  } elseif {[string match fakeram* [$master getName]]} {
    set kind memories
  } else {
    set kind tiles
  }
  dict lappend sinks [get_name $clocks] [list $name $kind $arrival [$master getName]]
  foreach step [$path pins] { dict set path_pins [plain [get_full_name $step]] 1 }
}

# Clock gates lie on the paths, so every gate's clock pin must be timed too.
set gates {}
foreach cell [get_cells -quiet -filter "ref_name=~ICG*"] {
  set pin [get_pins [get_full_name $cell]/CLK]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {$path eq "NULL" || $path eq ""} {
    lappend untimed [get_full_name $pin]
  } else {
    dict lappend gates [get_name [get_property $pin clocks]] [expr {[$path arrival] * 1e12}]
  }
}

# Every driver on a clock path must carry the extracted wires.
set bare {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend drivers [plain $name]
    } elseif {![regexp {^(  \S+)?$} $line]} {
      fail "unread line of the annotation report: '$line'"
    }
  }
  if {$counted != [llength $drivers]} {
    fail "the annotation report counts $counted drivers and lists [llength $drivers]"
  }
  foreach name $drivers {
    if {[dict exists $path_pins $name]} { lappend bare $name }
  }
}

# A hardened block's own insertion delay is read from the clock-tree paths of
# its view at this corner, in ps.
proc view_insertion {master} {
  foreach file $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
    if {[string match *.gz $file]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { fail "$file gives no time unit in ps or ns" }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set values {}
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
          $text -> value]} {
        fail "the view of $master in $file has no ${kind}_clock_tree_path"
      }
      lappend values [expr {$value * $scale}]
    }
    return [list $file {*}$values]
  }
  fail "no Liberty file of $::env(CORNERS) holds $master"
}

proc figures {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc row {clock group times} {
  if {[llength $times] == 0} return
  puts [format "%-9s %-26s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group {*}[figures $times]]
}

# stream interface port registers, where the level has the ports
proc port_registers {inputs outputs} {
  set ins [get_ports -quiet $inputs]
  set outs [get_ports -quiet $outputs]
  if {[llength $ins] == 0 && [llength $outs] == 0} { return {} }
  set cells {}
  if {[llength $ins]} { lappend cells {*}[get_fanout -flat -only_cells -endpoints_only -from $ins] }
  if {[llength $outs]} { lappend cells {*}[get_fanin -flat -only_cells -startpoints_only -to $outs] }
  set names {}
  foreach cell $cells { dict set names [get_full_name $cell] 1 }
  return $names
}
set interfaces [dict create \
  stream_in [port_registers {s_axis_tdata* s_axis_tvalid s_axis_tlast} s_axis_tready] \
  stream_out [port_registers m_axis_tready {m_axis_tdata* m_axis_tvalid m_axis_tlast}]]

# report
puts "== clock tree of $design at the $corner corner, parasitics: $parasitics"
if {$renamed} { puts "note: $renamed instances renamed in this session, as they shared their names with nets" }
puts "arrivals of the active edge, late, with the constraints' derates (ps)"
puts [format "%-9s %-26s %6s %8s %8s %8s %8s" clock group sinks min mean max spread]
set insertions {}
dict for {clock entries} $sinks {
  set by_kind {}
  set by_interface {}
  foreach entry $entries {
    lassign $entry name kind arrival master
    dict lappend by_kind $kind $arrival
    if {$kind eq "tiles"} { dict set insertions $master 1 }
    dict for {interface names} $interfaces {
      if {[dict exists $names [string range $name 0 [string last / $name]-1]]} { dict lappend by_interface $interface $arrival }
    }
  }
  foreach kind {registers memories tiles} {
    if {[dict exists $by_kind $kind]} { row $clock $kind [dict get $by_kind $kind] }
  }
  if {[dict exists $by_kind memories]} {
    row $clock "registers and memories" [concat [dict get $by_kind registers] [dict get $by_kind memories]]
  }
  if {[dict exists $gates $clock]} { row $clock "clock gates (CLK)" [dict get $gates $clock] }
  dict for {interface times} $by_interface { row $clock "$interface port registers" $times }

  # tile registers through the view's own insertion delay
  if {[dict exists $by_kind tiles]} {
    foreach master [dict keys $insertions] {
      lassign [view_insertion $master] file least most
      foreach {label delay} [list "view min" $least "view max" $most] {
        row $clock "tile registers, $label" [lmap time [dict get $by_kind tiles] { expr {$time + $delay}}]
      }
      puts [format "note: %s insertion delay from %s: min %.1f, max %.1f ps (clock-tree paths, rise)" \
        $master [file tail $file] $least $most]
    }
  }

  set ordered [lsort -real -index 2 $entries]
  set count [expr {min($worst, [llength $ordered])}]
  puts "$clock earliest sinks:"
  foreach entry [lrange $ordered 0 [expr {$count - 1}]] {
    puts [format "  %8.1f  %-9s %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
  }
  puts "$clock latest sinks:"
  foreach entry [lreverse [lrange $ordered end-[expr {$count - 1}] end]] {
    puts [format "  %8.1f  %-9s %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
  }
}

# verdict
set problems {}
foreach {list label} [list $unclocked "unclocked sinks" $several "sinks of several clocks" \
    $untimed "clocked sinks without an arrival" $bare "drivers on clock paths without full parasitics"] {
  if {[llength $list]} {
    lappend problems "[llength $list] $label ([join [lrange $list 0 2] {, }][expr {[llength $list] > 3 ? ", ..." : ""}])"
  }
}
foreach name $::env(VDS_CLOCK_NAMES) {
  if {![dict exists $sinks $name]} { lappend problems "no timed sink of $name" }
}
set counts [lmap {clock entries} $sinks { format "%s %d" $clock [llength $entries] }]
set summary "$design $corner: sinks timed [join $counts {, }], [tcl::mathop::+ {*}[lmap {clock times} $gates { llength $times }]] clock gates"
if {[llength $problems]} {
  puts "clock-tree FAIL: $summary; [join $problems {; }]"
  exit 1
}
puts "clock-tree PASS: $summary; every sink clocked and timed, no skew or insertion limit given"
