source $::env(VDS_ROOT)/flow/scripts/top_fences.tcl

# Long nets along the corridors. Timing repair put the buffers of long nets
# on their Steiner trees over the tiles, and legalization then pushed them up
# to 161 um off their route (the snapshot crossings missed their bound by
# 211 ps on run top-route-7). Such trees are rebuilt here along the spine and
# the side strips, so that global routing sees the final cells.
source $::env(VDS_ROOT)/flow/scripts/top_corridor.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
::vds_corridor::geometry
set gap [expr {$::env(VDS_CORRIDOR_GAP) * $dbu}]
set roots {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[catch {::vds_corridor::span $net} span] || $span <= $gap} continue
  set root [::vds_corridor::root $net]
  dict set roots [$root getName] $root
}
set long_roots [dict size $roots]

# Trees with many sinks stay as repair built them unless a port drives them,
# since a rebuild put 54 loads of the quantizer's offsets on one scan flop
# (run top-eco-1).
dict for {name root} $roots {
  set buffers {}
  set sinks {}
  ::vds_corridor::collect $root buffers sinks
  if {([llength $sinks] > $::env(VDS_CORRIDOR_MAX_SINKS) && [llength [$root getBTerms]] == 0)
      || [::vds_corridor::worst_slew $root] <= $::env(VDS_CORRIDOR_SLEW)} {
    dict unset roots $name
  }
}
utl::report "corridor: $long_roots roots of long nets, [dict size $roots] with slew over $::env(VDS_CORRIDOR_SLEW) ps and at most $::env(VDS_CORRIDOR_MAX_SINKS) sinks or a port"

# The roots of the scan-enable and test-mode trees go along the corridors
# too. Case analysis holds both nets, so their slew reads zero here: the
# scan-enable port buffer at the south-west pin drove nine trunk buffers
# across the die, at 4.25 ns of slew at their inputs (signoff's electrical
# check on run top-route-8).
foreach name {scan_enable_port_net test_enable_port_net} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 984 "corridor: no enable tree root $name" }
  dict set roots $name $net
}
foreach {name root} $roots {
  lassign [::vds_corridor::rebuild $root] removed added sinks
  utl::report "corridor: $name, $sinks sinks, $removed repair buffers removed, $added repeaters"
}
utl::report "corridor: [dict size $roots] trees rebuilt, $::vds_corridor::count repeaters"

# The repeaters are legalized with every other cell held.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::vds_corridor::created $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(VDS_CORRIDOR_REACH)
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "max slew violations [sta::max_slew_violation_count]"

# The stock repair after global routing would take the shift paths within a
# leaf to the full hold margin. They wait for top_grt_shift_hold.tcl.
source $::env(VDS_ROOT)/flow/scripts/top_shift_pins.tcl
set ::vds_shift_pins [::vds_leaf_shift_pins]
utl::report "shift paths within a leaf: [llength $::vds_shift_pins]"
set_false_path -hold -to $::vds_shift_pins

# The stock repair after global routing legalizes its new wire buffers inside
# repair_design with the default window of 500 sites by 100 rows, which found
# no site for one over a tile (DPL-0036 on u_regs/wire18270). That repair is
# skipped, and top_grt_shift_hold.tcl repairs setup by sizing alone and hold
# with buffers beside their loads, legalized in a window of 200 um.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
if {[info commands ::vds_fenced_detailed_placement] eq ""} {
  rename ::detailed_placement ::vds_fenced_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} { lappend args -max_displacement {200 200} }
    ::vds_fenced_detailed_placement {*}$args
  }
}
