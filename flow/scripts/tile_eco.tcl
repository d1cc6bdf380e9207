source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database and its extracted corners
set source_dir $::env(VDS_ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/$::env(DESIGN_NAME)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(VDS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco_timing {title} {
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco_timing "routed database"

set block [ord::get_db_block]
remove_fillers

# placement and connections before the edits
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

# edits
# Further edit scripts on this database are sourced here, ahead of timing
# repair, so that repair and rerouting see their connections.
set spares_script $::env(VDS_ROOT)/flow/scripts/tile_eco_spares.tcl
if {[file exists $spares_script]} {
  source $spares_script
}

# Register clock pins on a clock net that also drives clock buffers, more
# than VDS_ECO_CLOCK_REACH um from its driver, move to the nearest of those
# buffers' nets, a leaf of the same tree. Spare flop spare_even_109_0 hung on
# the memories' clock net, one level above the leaves, 48 um from its BUFx8
# (156.4 ps of slew at TT, limit 60, in signoff's clocks check on run
# tile-route-5). No cell is added.
set reach [expr {$::env(VDS_ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set moved_clocks 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  lassign [$pin getAvgXY] found x y
  if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set other [$iterm getInst]
    if {![string match BUF* [[$other getMaster] getName]]} continue
    set output [[$other getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lassign [[$other getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance >= abs($x - $dx) + abs($y - $dy)} continue
  $pin disconnect
  $pin connect $best
  incr moved_clocks
  utl::report [format "clock pin %s/CLK moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
    [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
utl::report "clock pins moved to a nearer leaf: $moved_clocks"

# The corners' SPEF stays on every net that no edit touches. Nets that the
# repairs create carry no wire parasitics until the database is extracted
# again, which is why the round is judged on the extracted result.
repair_design -slew_margin $::env(VDS_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose

# Shift paths (QN straight into the next SI) take the smaller margin of the
# tree stage. At the full margin, 636 of them in the crowded south strip took
# 663 hold buffers on run tile-route-4, and the router then stopped at 1,775
# violations there.
set shift_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==SI"]
set_false_path -hold -to $shift_pins
repair_timing -hold -hold_margin $::env(VDS_ECO_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -verbose
report_eco_timing "after repair, before routing"

# legalize new and resized cells only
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
detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::report "[llength $locked] cells held in place"

# Drivers still over the slew limit are upsized in place. The buffers that
# repair puts on such a net can land over a memory and be legalized far off
# it, which left one INVx1 in node bank 3's arbiter driving 92 loads at
# 1.0 ns after every round. The net keeps its extracted parasitics, so its
# slew here is the routed one.
proc upsized_master {master factor} {
  set pattern {^(.+?x)([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> base size fraction suffix flavour]} {
    return NULL
  }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp $pattern [$candidate getName] -> other_base other_size other_fraction other_suffix other_flavour]} continue
      if {$other_base ne $base || $other_flavour ne $flavour || $other_fraction ne ""} continue
      if {$other_size >= $factor * $size && ($best eq "NULL" || $other_size < $best_size)} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}
set limit [expr {0.9 * $::env(VDS_ECO_SLEW_LIMIT)}]
set upsized {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {$slew < $limit} continue
  # drive scaled to bring the slew to 80% of the limit; three times the
  # drive left the arbiter's INVx1 at 442 ps (run tile-eco-3)
  set bigger [upsized_master [$inst getMaster] [expr {$slew / (0.8 * $::env(VDS_ECO_SLEW_LIMIT))}]]
  if {$bigger eq "NULL"} {
    utl::warn FLW 987 [format "%s (%s) drives %.0f ps and has no larger size" [$inst getName] [[$inst getMaster] getName] $slew]
    continue
  }
  utl::report [format "upsized %s from %s to %s (%.0f ps at its output)" [$inst getName] [[$inst getMaster] getName] [$bigger getName] $slew]
  $inst swapMaster $bigger
  lappend upsized $inst
}
if {[llength $upsized] > 0} {
  foreach inst $locked {
    if {$inst ni $upsized} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
utl::report "[llength $upsized] drivers upsized for slew"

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

# The bottom pin of each node bank (rd_out[0], M4) lies 48 nm above the
# abutting leaf bank, whose M4 obstruction covers the whole macro. The M4
# spacing table asks 72 nm from a wide shape, so the router marks those
# nets. Their wires are taken up with the rest so that the router can try
# them afresh.
set wide_spacing [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set crowded_nets {}
foreach memory $memories {
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach other $memories {
      if {$other eq $memory} {
        continue
      }
      set box [$other getBBox]
      set dx [expr {max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax], 0)}]
      if {max($dx, $dy) < $wide_spacing} {
        dict set crowded_nets [$net getName] $net
      }
    }
  }
}
utl::report "memory pins within wide-metal spacing of another memory: [join [dict keys $crowded_nets] {, }]"
set changed_nets [dict merge $changed_nets $crowded_nets]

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
set ::vds_eco_nets [destroy_wires [dict values $changed_nets]]
utl::report "wires taken up on [llength $::vds_eco_nets] nets"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
# A pin without an access point (DRT-1231) stops the router, even on a net
# that no edit touched. The wires of the nets named are taken up as well and
# the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set route_log $::env(LOG_DIR)/6_0_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$message ne "DRT-1231" || $pins eq "" || $attempt == 3} {
    error "detailed route failed on attempt $attempt: $message"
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
  utl::report "DRT-1231: wires taken up on [join $destroyed {, }]"
  lappend ::vds_eco_nets {*}$destroyed
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
