set task handoff-sdc-check
source [file join [file dirname [info script]] handoff_session.tcl]

set sdc [input_file VDS_HANDOFF_CHECK_SDC]
set kind [setting VDS_HANDOFF_CHECK_KIND]
set figures_out [setting VDS_HANDOFF_CHECK_FIGURES]
set limit 0.5

# Faults found after the inputs are read are collected, so that one run shows
# all of them.
set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "problem: $message"
}

# constraints
# The flow SDC is read as sign-off reads it, after its helper and the flag
# of a built tree. The hand-off SDC is read alone, as another tool reads it.
switch $kind {
  flow {
    watch_port_delays $sdc
    source [input_file VDS_HANDOFF_HELPER]
    set ::clock_tree_built 1
    set text [captured [list source $sdc]]
  }
  handoff {
    set handle [open $sdc]
    set number 0
    foreach line [split [read $handle] "\n"] {
      incr number
      if {[regexp {^\s*#} $line]} continue
      foreach pattern {{\msource\M} {env\(} {clock_arrival|clock_tree_built} {-reference_pin} {\{\*\}}} {
        if {[regexp -- $pattern $line word]} { problem "[file tail $sdc] line $number does not stand alone: '$word'" }
      }
    }
    close $handle
    set text [captured [list read_sdc $sdc]]
  }
  default { fail "kind '$kind' is neither flow nor handoff" }
}
foreach line [warnings $text] { problem "[file tail $sdc]: $line" }
finish_constraints
if {![llength [all_clocks]]} { fail "[file tail $sdc] defines no clock" }

# OpenSTA drops the reference pin of an output delay on a path that ends
# under set_max_delay or set_min_delay, so the flow SDC times such a path
# against the budget alone, while the hand-off SDC, which has the arrival in
# its figure, gives it that arrival more. The flow's figure of such a path is
# taken with the arrival added, late for setup and early for hold.
set referenced_outputs {}
if {$kind eq "flow"} {
  set references [clock_references]
  foreach call $port_delays {
    if {[dict get $call command] ne "set_output_delay" || [dict get $call reference] eq ""} continue
    foreach port [dict get $call ports] { dict set referenced_outputs $port [dict get $call clock] }
  }
}

proc added_arrival {end check} {
  set name [get_full_name [$end pin]]
  if {![$end is_path_delay] || ![dict exists $::referenced_outputs $name]} { return 0.0 }
  set reference [dict get $::references [dict get $::referenced_outputs $name]]
  return [expr {[sta::time_ui_sta [dict get $reference [expr {$check eq "setup" ? "late" : "early"}]]] * 1e12}]
}

# The arrival only raises a slack, so the paths are searched end by end only
# when the worst path of a group takes it.
proc taken {ends check} {
  foreach end $ends {
    if {[added_arrival $end $check] != 0} { return 1 }
  }
  return 0
}

# figures
# The worst setup and hold slack of the paths from each input and to each
# output, by the clock of the port's delay, and of each path group. Paths
# under set_max_delay or set_min_delay are kept apart from the port groups.
sta::worst_slack_cmd max
set figures {}
proc keep {key slack} {
  if {![dict exists $::figures $key] || $slack < [dict get $::figures $key]} { dict set ::figures $key $slack }
}

set ports 0
set listed_ports 0
set adjusted 0
foreach {direction listed side clock_of} {input {all_inputs -no_clocks} -from startpoint_clock output all_outputs -to endpoint_clock} {
  set named {}
  foreach port [{*}$listed] { lappend named [list [get_full_name $port] $port] }
  incr listed_ports [llength $named]
  foreach item [lsort -dictionary -index 0 $named] {
    lassign $item name port
    set found 0
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[taken $ends $check]} {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
      }
      foreach end $ends {
        set clock [get_property $end $clock_of]
        set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        set added [added_arrival $end $check]
        if {$added != 0} { incr adjusted }
        set slack [expr {[$end slack] * 1e12 + $added}]
        if {[$end is_path_delay]} {
          keep [list delay_end $direction $name $clock $check] $slack
        } else {
          keep [list port $direction $name $clock $check] $slack
          keep [list group $direction $clock $check] $slack
        }
        set found 1
      }
    }
    incr ports $found
  }
}

# OpenSTA names some of its own groups in words, such as "path delay".
foreach group [sta::path_group_names] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[taken $ends $check]} {
      set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
    }
    foreach end $ends {
      keep [list path_group [string map {" " _} $group] $check] [expr {[$end slack] * 1e12 + [added_arrival $end $check]}]
    }
  }
}
if {$ports == 0} { fail "no port of $design has a timed path" }
puts "figures: $ports of $listed_ports ports with timed paths, [llength [dict keys $figures {group *}]] port groups"
if {$adjusted} { puts "adjusted: $adjusted path ends under set_max_delay or set_min_delay to outputs, the reference arrival added" }

set handle [open $figures_out w]
dict for {key slack} $figures { puts $handle [format "%s %.3f" [join $key] $slack] }
close $handle

if {$kind eq "flow"} {
  if {[llength $problems]} {
    puts "handoff-sdc-check flow done with [llength $problems] problems"
    exit 1
  }
  puts "handoff-sdc-check flow done"
  exit 0
}

# comparison with the flow SDC's figures
set reference_file [input_file VDS_HANDOFF_CHECK_REFERENCE]
set reference {}
set handle [open $reference_file]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[regexp {^((?:port|delay_end) (?:input|output) \S+ \S+ (?:setup|hold)) (-?[0-9.]+)$} $line -> key slack]
      || [regexp {^(group (?:input|output) \S+ (?:setup|hold)) (-?[0-9.]+)$} $line -> key slack]
      || [regexp {^(path_group \S+ (?:setup|hold)) (-?[0-9.]+)$} $line -> key slack]} {
    dict set reference [split $key] $slack
  } else {
    fail "unparsed line '$line' in $reference_file"
  }
}
close $handle
if {![dict size $reference]} { fail "no figures in $reference_file" }

set differ {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  if {![dict exists $figures $key]} {
    problem "[join $key] is timed with the flow SDC only"
  } elseif {![dict exists $reference $key]} {
    problem "[join $key] is timed with the hand-off SDC only"
  } else {
    set difference [expr {[dict get $figures $key] - [dict get $reference $key]}]
    if {abs($difference) > $largest} { set largest [expr {abs($difference)}] }
    if {abs($difference) > $limit} { lappend differ [list $key $difference] }
  }
}

puts "== port groups and path groups, worst slack (ps)"
puts [format "%-12s %-8s %-12s %-6s %10s %10s %8s" kind direction group check flow handoff change]
foreach key [lsort [dict keys $reference]] {
  if {[lindex $key 0] in {port delay_end} || ![dict exists $figures $key]} continue
  if {[lindex $key 0] eq "group"} {
    lassign $key kind direction group check
  } else {
    lassign $key kind group check
    set direction -
  }
  set flow [dict get $reference $key]
  set handoff [dict get $figures $key]
  puts [format "%-12s %-8s %-12s %-6s %10.2f %10.2f %8.3f" $kind $direction $group $check $flow $handoff [expr {$handoff - $flow}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 [lmap item $differ { list [lindex $item 0] [expr {abs([lindex $item 1])}] }]] 0 9] {
  lassign $item key size
  puts [format "differs: %s by %.3f ps (%.3f with the flow SDC, %.3f with the hand-off SDC)" [join $key] \
    [expr {[dict get $figures $key] - [dict get $reference $key]}] [dict get $reference $key] [dict get $figures $key]]
}
if {[llength $differ]} {
  problem [format "%d figures differ by more than %.1f ps, such as %s" [llength $differ] $limit [join [lindex $differ 0 0]]]
}

set summary [format "%s at %s: %d figures, largest change %.3f ps" [file tail $sdc] $corner [dict size $figures] $largest]
if {[llength $problems]} {
  puts "handoff-sdc-check FAIL: $summary; [join $problems {; }]"
  exit 1
}
puts "handoff-sdc-check PASS: $summary"
