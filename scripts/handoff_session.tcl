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
