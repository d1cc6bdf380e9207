proc fail {message} {
  puts "memory-paths FAIL: $message"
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

# slow corner libraries, the routed tile and its extracted parasitics
foreach library [setting VDS_MEMORY_LIBERTY] {
  if {![file isfile $library]} { fail "no Liberty file at $library" }
  read_liberty $library
}
read_verilog [input_file VDS_MEMORY_NETLIST]
link_design vds_tile
set ::clock_tree_built 1
if {[catch {read_sdc [input_file VDS_MEMORY_SDC]} message]} { fail "read_sdc: $message" }
set_propagated_clock [all_clocks]
sta::redirect_string_begin
set status [catch {read_spef [input_file VDS_MEMORY_SPEF]} message]
set text [sta::redirect_string_end]
if {$status} { fail "read_spef: $message" }
if {[regexp -line {^(Warning|Error).*} $text line]} { fail "read_spef: $line" }

# memory pins of every bank
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram_256x*"]
if {[llength $memories] != 8} { fail "expected eight memories, found [llength $memories]" }
set outputs {}
set inputs {}
foreach memory $memories {
  set name [get_full_name $memory]
  lappend outputs {*}[get_pins $name/rd_out*]
  lappend inputs {*}[get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
}

proc worst {kind pins} {
  set ends [find_timing_paths {*}$kind $pins -path_delay max -group_path_count 1]
  if {![llength $ends]} { fail "no timed path [lindex $kind 0] the memory pins" }
  set end [lindex $ends 0]
  return [list [$end slack] [get_full_name [[$end path] pin]]]
}

# full reports of the worst paths, kept to read the derated arcs back
proc report {kind pins} {
  sta::redirect_string_begin
  set status [catch {report_checks {*}$kind $pins -path_delay max -format full_clock_expanded -digits 1} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "report_checks $kind: $message" }
  puts $text
  return $text
}

lassign [worst -through $outputs] read_slack read_end
lassign [worst -to $inputs] write_slack write_end
set read_report [report -through $outputs]
set write_report [report -to $inputs]

# The read and the setup check must carry the slow-corner figures of the
# design review, 315 ps and 72 ps, which the constraints' derate gives.
if {![regexp -line {^\s*([0-9.]+)\s+[0-9.]+ [v^] \S+/rd_out\[\d+\] \(fakeram_256x} $read_report -> read_delay]} {
  fail "no memory read arc in the worst read path"
}
if {![regexp -line {^\s*(-?[0-9.]+)\s+[0-9.]+\s+library setup time} $write_report -> setup_time]} {
  fail "no library setup time in the worst write path"
}
set unit 1e-12
puts [format "memory-paths read: %.1f ps from clock to data, worst setup slack %.1f ps, ending at %s" \
  $read_delay [expr {$read_slack / $unit}] $read_end]
puts [format "memory-paths write: setup check %.1f ps, worst setup slack %.1f ps, at %s" \
  [expr {-$setup_time}] [expr {$write_slack / $unit}] $write_end]
if {$read_delay < 315.0} { fail "the memory read takes $read_delay ps, under the slow-corner 315 ps" }
if {-$setup_time < 72.0} { fail "the memory setup check is [expr {-$setup_time}] ps, under the slow-corner 72 ps" }
if {$read_slack < 0 || $write_slack < 0} { fail "a memory path misses setup at the slow corner" }
puts "memory-paths PASS"
