# Second ECO round on the routed top, written as the flow variant eco2. It
# reads the first round's routed database with that round's own extracted
# parasitics, so that every net, the clock leaves that the first round split
# among them, is timed on its wires. It makes two kinds of edit:
#  - clock leaves whose registers see more than VDS_ECO_CLOCK_SLEW ps of slew
#    at the slow corner get a larger driver (no leaf is split, so that no new
#    clock net is timed on estimated wires);
#  - hold repair, at a margin of VDS_ECO_HOLD_MARGIN ps (VDS_SHIFT_HOLD_MARGIN
#    on shift paths within a leaf).
# New and resized cells are legalized with the rest held, the wires of every
# changed net are taken up, and the router routes those nets again, the rest
# keeping their wires. On run top-eco-10 the first round's clock split
# clock_split_53 had put a second BUFx12 ahead of the u_steer leaf buffer
# clock_split_46; the round repaired hold into those registers on a
# placement estimate of the new net, and four u_steer bus_data endpoints then
# missed hold by up to 10.9 ps at FF in sign-off (13.4 ps on the flow's own
# extraction).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(VDS_ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VDS_ROOT)/flow/scripts/top_layer_rc.tcl
# One set of RC rules serves both corners, so one extraction serves both.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(VDS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(VDS_ROOT)/flow/scripts/top_fences.tcl
source $::env(VDS_ROOT)/flow/scripts/top_shift_pins.tcl

proc report_eco_timing {title} {
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco_timing "routed database, first round's extraction"
report_checks -path_delay min -group_path_count 10 -format end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set terms_before([$net getName]) [net_terms $net]
  }
}

global_route -start_incremental

# 1. Clock leaves over the slew threshold, worst first in the log. Their
# driver is upsized to VDS_ECO_CLOCK_UPSIZE_CELL where it is a smaller
# buffer; any other driver is named and left.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  set name [$net getName]
  if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $slew} {
    dict set leaves $name [list $net $slew [$inst getName]]
  }
}
set worst {}
dict for {name entry} $leaves {
  lappend worst [list $name {*}[lrange $entry 1 2]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
  lassign $entry name slew sink
  utl::report [format "clock: leaf %s reaches %s at %.1f ps at the slow corner" $name $sink $slew]
}
set bigger [[ord::get_db] findMaster $::env(VDS_ECO_CLOCK_UPSIZE_CELL)]
if {$bigger eq "NULL"} { utl::error FLW 988 "no cell $::env(VDS_ECO_CLOCK_UPSIZE_CELL)" }
set upsized 0
dict for {name entry} $leaves {
  lassign $entry net slew sink
  if {$slew < $::env(VDS_ECO_CLOCK_SLEW)} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 989 "clock: $name has no driver" }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {![regexp {^BUFx(2|3|4|6f|8|10|12)_} $master]} {
    utl::warn FLW 990 [format "clock: %s reaches %s at %.1f ps, driven by %s %s, left" $name $sink $slew [$driver_inst getName] $master]
    continue
  }
  utl::report [format "clock: %s reaches %s at %.1f ps, %s upsized from %s to %s" \
    $name $sink $slew [$driver_inst getName] $master [$bigger getName]]
  $driver_inst swapMaster $bigger
  incr upsized
}
utl::report "clock: $upsized leaf drivers upsized"

# 2. Hold, on the extracted parasitics and after the clock edits. The nets
# that repair_timing makes are estimated from placement.
set shift_pins [::vds_leaf_shift_pins]
set_false_path -hold -to $shift_pins
repair_timing -hold -hold_margin $::env(VDS_ECO_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -verbose

report_eco_timing "after the edits, before routing (new nets on placement estimates)"

# legalize new and resized cells only, with room for their neighbours' pins
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cells_before($name)]
      && [lindex $cells_before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    dpl::set_padding_inst $inst $::env(VDS_ECO_PAD) $::env(VDS_ECO_PAD)
  }
}
detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  dpl::set_padding_inst $inst 0 0
}
utl::report "[llength $locked] cells held in place"
if {[catch {check_placement -verbose} message]} {
  utl::report "placement check after the held legalization: $message; legalizing again with no cell held"
  detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
  check_placement -verbose
}

# cells and nets that the edits changed
set changed_cells {}
set added_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells_before($name)]} {
    incr added_cells
    lappend changed_cells $inst
  } elseif {$cells_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set changed_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists terms_before($name)] || $terms_before($name) ne [net_terms $net])} {
    dict set changed_nets $name $net
  }
}
utl::report "$added_cells cells added, [expr {[llength $changed_cells] - $added_cells}] resized or moved, [dict size $changed_nets] nets changed"

proc destroy_wires {nets} {
  set destroyed {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend destroyed [$net getName]
    }
  }
  return $destroyed
}
set taken [destroy_wires [dict values $changed_nets]]
utl::report "wires taken up on [llength $taken] nets"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the changed nets. A pin without an access point
# (DRT-1231) stops the router, also on a net that no edit touched (first
# rounds top-eco-4 and top-eco-5, routed so). The wires of the nets named are
# then taken up as well and the router runs again, up to
# VDS_ECO_ROUTE_ATTEMPTS times; after that the wires of every signal net are
# taken up and the whole top is routed again on the kept guides, as the
# first round does.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set route_log $::env(LOG_DIR)/6_0_eco_route.log
set full 0
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$message ne "DRT-1231" || $pins eq "" || $full} {
    error "detailed route failed on attempt $attempt: $message"
  }
  if {$attempt >= $::env(VDS_ECO_ROUTE_ATTEMPTS)} {
    set all_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} { lappend all_nets $net }
    }
    utl::report "DRT-1231 on attempt $attempt: wires taken up on [llength [destroy_wires $all_nets]] nets, the whole top routed again"
    set full 1
    continue
  }
  set nets {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set destroyed [destroy_wires $nets]
  if {$destroyed eq ""} {
    error "DRT-1231 on pins of no routed net: [join [lmap {match pin} $pins { set pin }] {, }]"
  }
  utl::report "DRT-1231 on attempt $attempt: wires taken up on [join $destroyed {, }]"
}
utl::report "detailed route: [expr {$full ? {whole top} : {changed nets}}], $attempt attempts"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
