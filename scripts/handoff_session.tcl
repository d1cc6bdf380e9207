proc fail {message} {
  puts "$::task FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} { fail "no file at $path ($name)" }
  return $path
}

# output of one command, with its warnings
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "$command: $message" }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^\[?(WARNING|ERROR|Warning|Error)}]
}

set corner [setting VDS_HANDOFF_CORNER]
if {$corner ni {SS TT FF}} { fail "corner '$corner' is none of SS, TT and FF" }
set database [input_file VDS_HANDOFF_DB]
set parasitics [setting VDS_HANDOFF_SPEF]
if {$parasitics ne "estimate" && ![file isfile $parasitics]} { fail "no file at $parasitics (VDS_HANDOFF_SPEF)" }
set work [setting VDS_HANDOFF_WORK]
file mkdir $work

# libraries of the corner
# The kit's clock gates give their falling clock arc a condition that a gate
# held open meets, and OpenSTA then drops the arc without condition, which
# carries the rising edge. The condition is taken out of a copy, as the
# sign-off timer does, so that registers behind a held gate keep their clock.
suppress_message STA 1212
foreach library [setting VDS_HANDOFF_LIBERTY] {
  if {![file isfile $library]} { fail "no Liberty file at $library" }
  if {[file extension $library] eq ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set library $work/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  read_liberty $library
}
if {![llength [get_lib_cells -quiet */fakeram_256x128]] || ![llength [get_lib_cells -quiet */fakeram_256x64]]} {
  fail "the memory views are not among the Liberty files"
}

if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set design [$block getName]

# parasitics
# A flat layout's SPEF may name its hierarchy with another divider, which the
# file states.
proc read_parasitics {} {
  if {$::parasitics eq "estimate"} {
    estimate_parasitics -placement
    return
  }
  set handle [open $::parasitics]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET *} $line]} break
  }
  close $handle
  if {$divider eq ""} { fail "$::parasitics states no divider" }
  sta::set_path_divider $divider
  set text [captured [list read_spef $::parasitics]]
  sta::set_path_divider /
  set found [warnings $text]
  if {[llength $found]} { puts "read_spef: [llength $found] warnings, the first: [lindex $found 0]" }
}

if {$parasitics eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}
read_parasitics

# Constraints are read as sign-off reads them: clocks propagated, on-chip
# variation, recovery, removal and clock gating checks, and the parasitics
# read again, since a load set after the first arrival search is not seen
# until then.
proc finish_constraints {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

# port delays as the flow SDC sets them
# Each call is kept with its line in the SDC, its clock, reference pin, delay
# and ports.
set port_delays {}
proc record_port_delay {command arguments frame} {
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::watched_sdc} {
    if {[lsearch -exact $arguments -reference_pin] >= 0} { fail "$command with a reference pin outside the flow SDC" }
    return
  }
  set call [dict create command $command line [dict get $frame line] clock "" reference "" sides {} delay ""]
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { dict set call clock [get_name [get_clocks [lindex $arguments [incr index]]]] }
      -reference_pin {
        set pin [lindex $arguments [incr index]]
        if {[catch {get_full_name $pin}]} { set pin [get_pins $pin] }
        dict set call reference $pin
      }
      -max - -min { dict lappend call sides [string range $word 1 end] }
      -rise - -fall - -add_delay {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          fail "$command at line [dict get $frame line]: option $word is not handled"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    fail "$command at line [dict get $frame line]: no delay and ports in '$arguments'"
  }
  dict set call delay [lindex $positional 0]
  set ports {}
  foreach object [lindex $positional 1] {
    if {[catch {get_full_name $object} name]} {
      foreach port [get_ports $object] { lappend ports [get_full_name $port] }
    } else {
      lappend ports $name
    }
  }
  dict set call ports $ports
  if {![llength [dict get $call sides]]} { dict set call sides {max min} }
  lappend ::port_delays $call
}

proc watch_port_delays {file} {
  set ::watched_sdc [file normalize $file]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [format {
      record_port_delay %1$s $args [info frame -1]
      uplevel 1 [list ::handoff_%1$s {*}$args]
    } $command]
  }
}

# Arrival of the clock's rising edge at a reference pin, early (min) and late
# (max), in the session's unit.
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} continue
    if {$mark ne "^"} { fail "[get_full_name $pin] sees the falling edge of $clock" }
    set time [expr {[$path arrival] - $edge_time}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  if {$found eq ""} { fail "no propagated arrival of $clock at [get_full_name $pin]" }
  return [sta::time_sta_ui $found]
}

# The reference register of each clock's port delays, with its arrivals and
# the clock's mean arrival.
proc clock_references {} {
  # arrivals are searched only when a slack is asked for
  sta::worst_slack_cmd max
  set references {}
  foreach call $::port_delays {
    set pin [dict get $call reference]
    if {$pin eq ""} continue
    set clock [dict get $call clock]
    if {$clock eq ""} { fail "a delay at line [dict get $call line] has a reference pin and no clock" }
    set name [get_full_name $pin]
    if {[dict exists $references $clock]} {
      if {[dict get $references $clock name] ne $name} {
        fail "$clock is referred to two registers, [dict get $references $clock name] and $name"
      }
      continue
    }
    dict set references $clock [dict create name $name early [reference_arrival $pin $clock min] \
      late [reference_arrival $pin $clock max] mean [mean_clock_arrival $clock]]
  }
  return $references
}
