set task handoff-sdc
source [file join [file dirname [info script]] handoff_session.tcl]

set flow_sdc [file normalize [input_file VDS_HANDOFF_FLOW_SDC]]
set helper [input_file VDS_HANDOFF_HELPER]
set out [setting VDS_HANDOFF_OUT]
set mode [setting VDS_HANDOFF_MODE]

# constraints as sign-off reads them
watch_port_delays $flow_sdc
source $helper
set ::clock_tree_built 1
set text [captured [list source $flow_sdc]]
foreach line [warnings $text] { fail "flow SDC: $line" }
finish_constraints

# time unit of the session
set unit [dict get {-12 ps -9 ns} [expr {round(log10([sta::unit_scale time]))}]]

set references [clock_references]
dict for {clock reference} $references {
  puts [format "%s: mean arrival %.2f %s, reference %s early %.2f late %.2f" $clock [dict get $reference mean] $unit \
    [dict get $reference name] [dict get $reference early] [dict get $reference late]]
}

# the flow SDC by commands
proc commands {text} {
  set found {}
  set buffer ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$buffer eq ""} { set start $number; set buffer $line } else { append buffer "\n" $line }
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete "$buffer\n"]} continue
    lappend found $start $buffer
    set buffer ""
  }
  if {$buffer ne ""} { fail "the command at line $start of the flow SDC does not end" }
  return $found
}

proc command_words {command} {
  set found {}
  set word ""
  foreach piece [regexp -all -inline {\S+} [string map {"\\\n" " "} $command]] {
    set word [expr {$word eq "" ? $piece : "$word $piece"}]
    if {[info complete $word]} {
      lappend found $word
      set word ""
    }
  }
  return $found
}

# A port delay against a reference pin is written against its clock alone,
# with the reference's arrival added to an input's delay and taken from an
# output's: late for -max and early for -min, as the timer takes them.
proc plain_delay {command call} {
  set words [command_words $command]
  set name [lindex $words 0]
  set kept {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match "\{\\*\}*" $word]} continue
    if {$word in {-clock -reference_pin}} { incr index; continue }
    lappend kept $word
  }
  set options [lrange $kept 0 end-2]
  foreach option $options {
    if {$option ni {-max -min -rise -fall -add_delay}} { fail "line [dict get $call line]: option $option is not handled" }
  }
  set clock [dict get $call clock]
  set sides [dict get $call sides]
  set lines {}
  foreach side $sides {
    set arrival 0.0
    if {[dict get $call reference] ne ""} {
      set arrival [dict get $::references $clock [dict get {max late min early} $side]]
    }
    set sign [expr {[dict get $call command] eq "set_input_delay" ? 1 : -1}]
    set value [format %.2f [expr {[dict get $call delay] + $sign * $arrival}]]
    set words [list $name -clock $clock]
    if {[llength $sides] > 1} { lappend words -$side }
    lappend lines [join [concat $words $options [list $value [lindex $kept end]]]]
  }
  return [join $lines "\n"]
}

proc dedent {body} {
  set lines [split [string trim $body "\n"] "\n"]
  set indent ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    if {$indent eq "" || [string length $lead] < $indent} { set indent [string length $lead] }
  }
  return [join [lmap line $lines { string range $line $indent end }] "\n"]
}

set calls_at {}
foreach call $port_delays { dict lappend calls_at [dict get $call line] $call }

set handle [open $flow_sdc]
set text [read $handle]
close $handle
set written {}
set rewritten 0
foreach {line command} [commands $text] {
  set trimmed [string trim $command]
  if {[dict exists $calls_at $line]} {
    set calls [dict get $calls_at $line]
    set call [lindex $calls 0]
    set needs [expr {[dict get $call reference] ne "" || [string match "*\{\\*\}*" $command]}]
    if {$needs && [llength $calls] > 1} { fail "line $line sets its port delay [llength $calls] times" }
    if {$needs} {
      lappend written [plain_delay $trimmed $call]
      incr rewritten
    } else {
      lappend written $command
    }
  } elseif {[regexp {^set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> clock]} {
    if {![dict exists $references $clock]} {
      lappend written "# $clock runs without a reference register in this session"
      continue
    }
    set reference [dict get $references $clock]
    lappend written [join [list \
      [format "# %s at %s: mean arrival %.2f %s at its registers" $clock $corner [dict get $reference mean] $unit] \
      [format "# reference register %s: %.2f %s early, %.2f %s late" \
        [dict get $reference name] [dict get $reference early] $unit [dict get $reference late] $unit] \
      "# Port delays against $clock count from the clock edge at the port: an input's" \
      "# budget plus the late arrival for -max and the early one for -min, an output's" \
      "# budget less them."] "\n"]
  } elseif {[regexp {^source\s+(\S+)$} $trimmed -> file] && [file normalize $file] eq [file normalize $helper]} {
    continue
  } elseif {[string match "*env(*" $trimmed]} {
    if {![string is list $trimmed] || [lindex $trimmed 0] ne "if" || [llength $trimmed] ni {3 5}
        || ([llength $trimmed] == 5 && [lindex $trimmed 3] ne "else")} {
      fail "line $line reads an environment variable outside a plain if"
    }
    set taken [expr {[uplevel #0 [list expr [lindex $trimmed 1]]] ? 2 : 4}]
    if {$taken < [llength $trimmed]} { lappend written [dedent [lindex $trimmed $taken]] }
  } else {
    lappend written $command
  }
}

set referenced [llength [lsearch -all -not -exact [lmap call $port_delays { dict get $call reference }] ""]]
if {$referenced == 0} { fail "the flow SDC sets no port delay against a reference pin" }
set result [string trimright [join $written "\n"]]
regsub -all {\n{3,}} $result "\n\n" result
foreach line [split $result "\n"] {
  if {[regexp {^\s*#} $line]} continue
  foreach leftover {at_mean_arrival mean_clock_arrival clock_arrival env( reference_pin clock_tree_built "\{*\}" "source "} {
    if {[string first $leftover $line] >= 0} { fail "the written SDC still holds '$leftover' in '$line'" }
  }
}

set note [expr {[info exists ::env(VDS_HANDOFF_NOTE)] ? $::env(VDS_HANDOFF_NOTE) : ""}]
set handle [open $out w]
puts $handle "# $design, mode $mode, corner $corner, for timing with propagated clocks"
if {$note ne ""} { puts $handle "# $note" }
puts $handle ""
puts $handle $result
close $handle
puts "handoff-sdc done: $out, $rewritten port delay commands written against their clocks"
