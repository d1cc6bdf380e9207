set block [ord::get_db_block]

# Walks down the tree from a net to the nets that drive register clock pins.
proc leaf_nets {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend leaves {*}[leaf_nets [$output getNet]]
    set below 1
  }
  if {!$below || [llength $leaves] == 0} { return [list $net] }
  return $leaves
}

# Each memory clock pin joins the tree leaf whose driver stands nearest, in the
# branch of the clock that it had before the tree was built.
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst vds_clock_net]
  if {$property eq "NULL"} continue
  set root [$block findNet [$property getValue]]
  set pin [$inst findITerm [[odb::dbStringProperty_find $inst vds_clock_pin] getValue]]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # The memory's read data start the tile's longest paths (node bank read
  # into the write-back table), and its inputs had the larger margin, so its
  # pin joins the net that feeds the leaf buffer, one buffer earlier.
  for {set level 0} {$level < $::env(VDS_MEMORY_CLOCK_LIFT)} {incr level} {
    set leaf_input [[$best getFirstOutput] getInst]
    foreach iterm [$leaf_input getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set best [$iterm getNet] }
    }
  }
  $pin connect $best
  utl::report [format "memory clock %s on %s, %.1f um from the leaf driver" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Chains were stitched by location before the tree. Ordered again by clock
# leaf, neighbours share a leaf, and a shift link sees no skew between leaves.
# On run tile-route-4 the shift links held the fast corner's 45 hold misses
# after routing, all in the south strip.
source $::env(VDS_ROOT)/flow/scripts/top_scan_order.tcl

# Port budgets follow the built tree, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(VDS_SDC_FILE)
set_propagated_clock [all_clocks]

# scan enable tree, and a port buffer for test_mode, which case analysis also
# kept out of port buffering at placement
source $::env(VDS_ROOT)/flow/scripts/scan_enable_tree.tcl
estimate_parasitics -placement
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_port

# repair at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Shift paths are left out of the first pass and repaired to a hold margin
# of their own after it.
set ::vds_shift_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==SI"]
set_false_path -hold -to $::vds_shift_pins
repair_timing_helper
unset_path_exceptions -hold -to $::vds_shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -verbose

# The south strip has little room for the hold buffers of its port and chain
# registers, and the nearest free rows are in the channels above it, beyond
# the legalizer's default reach of 27 um (100 rows). The reach is doubled in y.
detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
