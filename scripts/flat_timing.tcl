proc fail {message} {
  puts "flat-timing FAIL: $message"
  exit 1
}

# Faults found after the inputs are read are collected, so that one run shows
# all of them and still prints its figures.
set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "problem: $message"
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

# output of one command, kept for checking
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "$command: $message" }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

set scope [setting VDS_FLAT_SCOPE]
if {$scope ni {flat tile top}} { fail "scope '$scope' is none of flat, tile and top" }
set corner [setting VDS_FLAT_CORNER]
set mode [setting VDS_FLAT_MODE]
set sdc [input_file VDS_FLAT_SDC]

# libraries of the corner
set libraries [setting VDS_FLAT_LIBERTY]
if {$scope eq "top"} { lappend libraries [input_file VDS_FLAT_TILE_VIEW] }
foreach library $libraries {
  if {![file isfile $library]} { fail "no Liberty file at $library" }
  read_liberty $library
}
if {![llength [get_lib_cells -quiet */fakeram_256x128]] || ![llength [get_lib_cells -quiet */fakeram_256x64]]} {
  fail "the memory views are not among the Liberty files"
}

# netlists
switch $scope {
  tile {
    set netlists [list [input_file VDS_FLAT_TILE_NETLIST]]
    set design vds_tile
  }
  top {
    set netlists [list [input_file VDS_FLAT_TOP_NETLIST]]
    set design vds_top
  }
  flat {
    set netlists [list [input_file VDS_FLAT_TILE_NETLIST] [input_file VDS_FLAT_TOP_NETLIST]]
    set design vds_top
  }
}
foreach netlist $netlists { read_verilog $netlist }
set text [captured [list link_design $design]]
foreach line [warnings $text] { problem "link: $line" }

# Every tile must be linked to the tile's netlist. A Liberty cell of the same
# name would hide its paths.
set tiles {}
if {$scope ne "tile"} {
  foreach cell [get_cells -filter "ref_name == vds_tile" *] { lappend tiles [get_full_name $cell] }
  set tiles [lsort $tiles]
  if {[llength $tiles] != 8} { fail "[llength $tiles] instances of vds_tile in the top, not 8" }
}
if {$scope eq "flat"} {
  foreach tile $tiles {
    set children [llength [get_cells -quiet $tile/*]]
    if {![get_property [get_cells $tile] is_hierarchical] || $children == 0} {
      fail "$tile is not linked to the tile's netlist"
    }
  }
  puts "linked: [llength $tiles] tiles of [llength [get_cells -quiet [lindex $tiles 0]/*]] cells each"
}
puts "cells: [llength [get_cells -hierarchical *]] in $design"

# parasitics
# The top's file goes first, because each tile file joins its port nets to
# the top's networks of the same nets.
switch $scope {
  tile { set spef_reads [list {} [input_file VDS_FLAT_TILE_SPEF]] }
  top { set spef_reads [list {} [input_file VDS_FLAT_TOP_SPEF]] }
  flat {
    set spef_reads [list {} [input_file VDS_FLAT_TOP_SPEF]]
    set tile_spef [input_file VDS_FLAT_TILE_SPEF]
    foreach tile $tiles { lappend spef_reads $tile $tile_spef }
  }
}

# SPEF names a subnode NET:NUMBER and a pin INSTANCE:PIN alike. OpenSTA tries
# the instance first, so a net that shares its name with an instance loses
# every subnode and the resistors between them.
set spef_faults {}
foreach {instance spef} $spef_reads {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  if {$instance eq ""} {
    set text [captured [list read_spef $spef]]
  } else {
    set text [captured [list read_spef -path $instance $spef]]
  }
  set open_ports {}
  set missing {}
  set clashes {}
  set strays {}
  set other {}
  foreach line [warnings $text] {
    if {[regexp {^Warning 1655: .* line \d+, (\S+) not connected to net \S+\.$} $line -> port]
        && [llength [set pin [get_pins -quiet $prefix$port]]] && [$pin net] eq "NULL"} {
      lappend open_ports $port
    } elseif {[regexp {^Warning 1652: .* line \d+, pin (\S+):\d+ not found\.$} $line -> name]} {
      dict lappend missing $name $line
    } elseif {[regexp {^Warning 165[15]: .* line \d+, (\S+) not connected to net (\S+)\.$} $line -> name net]} {
      lappend strays "$name on $net"
    } else {
      lappend other [regsub {^.* line (\d+), } $line {line \1, }]
    }
  }
  dict for {name lines} $missing {
    if {[llength [get_cells -quiet $prefix$name]] && [llength [get_nets -quiet $prefix$name]]} {
      dict set clashes $name [llength $lines]
    } else {
      lappend other {*}[lmap line $lines { regsub {^.* line (\d+), } $line {line \1, } }]
    }
  }
  if {[llength $open_ports]} {
    puts "spef [file tail $spef] in $instance: [llength $open_ports] tile outputs open at the top ([lsort -unique $open_ports])"
  }
  set faults {}
  if {[dict size $clashes]} {
    set nodes [tcl::mathop::+ {*}[dict values $clashes]]
    lappend faults "$nodes subnodes of [dict size $clashes] nets named like an instance were not read,\
      which leaves out their resistors (such as [lindex [dict keys $clashes] 0])"
  }
  if {[llength $strays]} {
    lappend faults "[llength $strays] pins are not on the net that the file puts them on (such as [lindex $strays 0])"
  }
  if {[llength $other]} {
    lappend faults "[llength $other] other warnings (first: [lindex $other 0])"
  }
  foreach fault $faults { dict lappend spef_faults "[file tail $spef]: $fault" [expr {$instance eq "" ? $design : $instance}] }
}

# A tile's file is read once for each tile, and a fault in it is told once.
dict for {fault places} $spef_faults {
  problem "spef $fault, in [join $places {, }]"
}

# annotation
# A driver that reaches no load pin has nothing to annotate. Any other driver
# without a parasitic network, or with loads outside it, fails.
proc named_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { set pin [sta::get_port_pin $port] }
  }
  return $pin
}

proc drives_load {pin} {
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set found 1 }
    }
    $edges finish
  }
  return $found
}

set text [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set partial {}
set counts {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "annotation report: unparsed line '$line'"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [llength $unannotated] != [dict get $counts unannotated] || [llength $partial] != [dict get $counts partial]} {
  fail "annotation report: counts and lists do not agree"
}
set loadless 0
set bare {}
foreach name $unannotated {
  set pin [named_pin $name]
  if {![llength $pin]} { fail "annotation report: no pin named $name" }
  if {[drives_load $pin]} { lappend bare $name } else { incr loadless }
}
puts "annotation: [dict get $counts unannotated] drivers without parasitics, $loadless of them reach no load;\
  [llength $partial] drivers with loads outside their network"
if {[llength $bare]} { problem "[llength $bare] drivers with loads have no parasitics, such as [lindex $bare 0]" }
if {[llength $partial]} { problem "[llength $partial] drivers have loads outside their parasitic network, such as [lindex $partial 0]" }
if {$scope eq "flat" && [info exists ::env(VDS_FLAT_TILE_ESTIMATE)] && $::env(VDS_FLAT_TILE_ESTIMATE) ne ""} {
  problem "the tile parasitics are an estimate ($::env(VDS_FLAT_TILE_ESTIMATE))"
}

# constraints
# The port delays refer to the mean clock arrival only once the tree is
# built, so the flag goes ahead of the SDC.
set ::clock_tree_built 1
set text [captured [list read_sdc $sdc]]
foreach line [warnings $text] { problem "sdc: $line" }
set_propagated_clock [all_clocks]

# scan controls of the functional mode
# The SDC holds scan_en and test_mode at 0 at the ports. The value must reach
# the scan enable of every scan flop and the test enable of every clock gate,
# in each tile copy as in the top. The top alone sees the tiles as views, so
# their two pins are checked there.
if {$mode eq "func"} {
  set cells [get_cells *]
  if {$scope eq "flat"} {
    foreach tile $tiles { lappend cells {*}[get_cells $tile/*] }
  }
  set enables {}
  foreach cell $cells {
    set reference [get_property $cell ref_name]
    if {[regexp {^(SDF|ICG)} $reference]} {
      lappend enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    } elseif {$reference eq "vds_tile" && $scope eq "top"} {
      lappend enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == scan_en || lib_pin_name == test_mode"]
    }
  }
  if {![llength $enables]} { fail "no scan or test enables found" }
  set free {}
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne "0"} { lappend free [get_full_name $pin] }
  }
  if {[llength $free]} {
    fail "[llength $free] of [llength $enables] scan and test enables are not held at 0,\
      such as [join [lrange [lsort -dictionary $free] 0 2] {, }]"
  }
  puts "held at 0: [llength $enables] scan and test enables"
}

# The memories have only a typical view. The tile's SDC gives them twice the
# derate, and the top's SDC, which sees the tile through its view, does not.
if {$scope eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]
}

# In the flat session the mean counts the tiles' registers as well.
puts [format "mean arrival of core_clk: %.1f ps" [mean_clock_arrival core_clk]]

# path classes
# Paths between registers of one tile are inside it, and paths between top
# registers and ports are the top's own. Every other path crosses a tile edge
# and stays in the path group of its clock or check.
set inside_groups {}
set top_groups {}
switch $scope {
  tile {
    set cells [get_cells *]
    group_path -name inside -from $cells -to $cells
    lappend inside_groups inside
  }
  top - flat {
    foreach tile $tiles {
      if {$scope eq "flat"} {
        set cells [get_cells $tile/*]
        group_path -name inside_$tile -from $cells -to $cells
        lappend inside_groups inside_$tile
      }
    }
    set cells [get_cells -filter "ref_name != vds_tile" *]
    group_path -name top -from [concat [all_inputs] $cells] -to [concat [all_outputs] $cells]
    lappend top_groups top
  }
}
set across_groups {}
foreach group [sta::path_group_names] {
  if {$group ni [concat $inside_groups $top_groups {unconstrained}]} { lappend across_groups $group }
}
set classes [dict create inside $inside_groups across $across_groups top $top_groups]

# Worst slack and total negative slack of each class, in ps, from the worst
# path to every endpoint in its groups. The scan inputs are counted apart as
# well, since the functional mode times them too.
proc figures {groups delay} {
  set worst ""
  set total 0.0
  set endpoints 0
  set scan_inputs 0
  set worst_other ""
  foreach group $groups {
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      incr endpoints
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
      if {[string match */SI [get_full_name [$end pin]]]} {
        incr scan_inputs
      } elseif {$worst_other eq "" || $slack < $worst_other} {
        set worst_other $slack
      }
    }
  }
  return [list $worst $total $endpoints $scan_inputs $worst_other]
}

set results {}
dict for {class groups} $classes {
  foreach {check delay} {setup max hold min} {
    dict set results $class $check [figures $groups $delay]
  }
}

# The classes must hold the worst path of the whole design.
set design_worst {}
foreach {check delay} {setup max hold min} {
  set least ""
  dict for {class checks} $results {
    set worst [lindex [dict get $checks $check] 0]
    if {$worst ne "" && ($least eq "" || $worst < $least)} { set least $worst }
  }
  set overall [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  if {$least eq "" || abs($least - $overall) > 0.01} {
    problem [format "%s: worst slack %.2f ps of the design is not among the classes" $check $overall]
  }
  dict set design_worst $check $least
}

proc show {value} {
  if {$value eq ""} { return "none" }
  return [format "%.1f" $value]
}

puts "== $scope, $mode, $corner"
set lines {}
dict for {class checks} $results {
  dict for {check figures} $checks {
    lassign $figures worst total endpoints scan_inputs worst_other
    lappend lines "$class $check [expr {$worst eq "" ? "none" : $worst}] $total $endpoints"
    puts [format "%-7s %-6s WNS %8s ps  TNS %10.1f ps  %6d endpoints  %6d scan inputs, WNS %8s ps on the rest" \
      $class $check [show $worst] $total $endpoints $scan_inputs [show $worst_other]]
  }
}

# worst paths by class
dict for {class groups} $classes {
  if {![llength $groups]} continue
  foreach delay {max min} {
    puts "== $class, worst [expr {$delay eq "max" ? "setup" : "hold"}] endpoints"
    report_checks -path_group $groups -path_delay $delay -group_path_count 3 -format end -digits 1
  }
}

# report_checks gives the worst path of every group, so the worst endpoint of
# the design is found first.
foreach {check delay} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} continue
  puts "== worst $check path"
  report_checks -path_delay $delay -to [$end pin] -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# figures of a level session, for the flat session to compare with
if {$scope ne "flat"} {
  set handle [open [setting VDS_FLAT_FIGURES] w]
  puts $handle [join $lines "\n"]
  close $handle
  if {[llength $problems]} {
    puts "flat-timing level $scope done with [llength $problems] problems, not judged"
  } else {
    puts "flat-timing level $scope done"
  }
  exit 0
}

# comparison with the levels timed alone
# The tile alone gives the paths inside it, and the top alone, which reads
# the tile's timing view, gives the paths across the tile edges and its own.
set level_of [dict create inside tile across top top top]
set level_figures {}
foreach level {tile top} {
  set path [input_file VDS_FLAT_[string toupper $level]_FIGURES]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(inside|across|top) (setup|hold) (none|-?[0-9.e+-]+) (-?[0-9.e+-]+) (\d+)$} $line -> class check worst total endpoints]} {
      fail "unparsed line '$line' in $path"
    }
    dict set level_figures $level $class $check [list [expr {$worst eq "none" ? "" : $worst}] $total $endpoints]
  }
  close $handle
}
puts "== flat against the levels alone, $mode, $corner (ps)"
puts [format "%-7s %-6s %9s %9s %11s %11s  %s" class check "flat WNS" "level WNS" "flat TNS" "level TNS" level]
dict for {class checks} $results {
  set level [dict get $level_of $class]
  dict for {check figures} $checks {
    if {![dict exists $level_figures $level $class $check]} { fail "the $level session gave no $class $check figures" }
    lassign $figures worst total
    lassign [dict get $level_figures $level $class $check] level_worst level_total
    puts [format "%-7s %-6s %9s %9s %11.1f %11.1f  %s alone" $class $check [show $worst] [show $level_worst] \
      $total $level_total $level]
  }
}

# verdict
foreach check {setup hold} {
  set least [dict get $design_worst $check]
  if {$least eq ""} {
    problem "no $check paths"
  } elseif {$least < 0} {
    problem [format "%s WNS %.1f ps" $check $least]
  }
  set worst_$check [show $least]
}
set summary "$mode $corner, setup WNS $worst_setup ps, hold WNS $worst_hold ps"
if {[llength $problems]} {
  puts "flat-timing FAIL: $summary; [join $problems {; }]"
  exit 1
}
puts "flat-timing PASS: $summary"
