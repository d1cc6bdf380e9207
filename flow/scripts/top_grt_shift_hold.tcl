estimate_parasitics -global_routing
# Slew by sizing. The stock repair after global routing is skipped (see
# top_grt_prepare.tcl), and with no slew repair after it 45 pins of u_quant,
# a spine scan input and one repair buffer reached 0.32 to 0.36 ns at SS
# after detailed routing (signoff's electrical check on run top-route-9). A
# driver whose loads see more than 80% of the slew limit on
# the global routes at the slow corner is upsized in place, as the tile's
# ECO does: the 20% margin covers what detailed routing added on the tile.
# Registers and clock gates keep their size.
proc ::vds_upsized_master {master factor} {
  set pattern {^(.+?x)([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> base size fraction suffix flavour]} { return NULL }
  set best NULL
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp $pattern [$candidate getName] -> other_base other_size other_fraction other_suffix other_flavour]} continue
      if {$other_base ne $base || $other_flavour ne $flavour || $other_fraction ne ""} continue
      if {$other_size >= $factor * $size && $other_size > $size && ($best eq "NULL" || $other_size < $best_size)} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}
proc ::vds_slew_upsize {} {
  set block [ord::get_db_block]
  # 80% of the specification's 0.32 ns, in ps
  set target [expr {0.8 * 320.0}]
  set upsized 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target} continue
    set bigger [::vds_upsized_master [$inst getMaster] [expr {$worst / $target}]]
    if {$bigger eq "NULL"} {
      incr left
      utl::warn FLW 988 [format "slew: %s (%s) drives %.0f ps and has no larger size" [$inst getName] [[$inst getMaster] getName] $worst]
      continue
    }
    # through the resizer, which keeps its parasitics in step; a bare
    # swapMaster left them inconsistent (EST-0104 in the timing repair)
    set from [[$inst getMaster] getName]
    if {![replace_cell [get_cells [$inst getName]] [$bigger getName]]} {
      incr left
      utl::warn FLW 989 "slew: [$inst getName] ($from) could not take [$bigger getName]"
      continue
    }
    utl::report [format "slew: %s from %s to %s (%.0f ps at its loads)" [$inst getName] $from [$bigger getName] $worst]
    incr upsized
  }
  utl::report "slew: $upsized drivers upsized, $left over [format %.0f $target] ps with no larger size"
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(VDS_HOLD_BUFFER_PERCENT) -verbose

unset_path_exceptions -hold -to $::vds_shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -max_buffer_percent $::env(VDS_HOLD_BUFFER_PERCENT) -verbose

# The sizing for slew comes last, inside the incremental global route that
# legalizes the repairs: resized ahead of the timing repair, the resizer then
# stopped on inconsistent parasitics (EST-0104), with swapMaster and with
# replace_cell alike.
global_route -start_incremental
::vds_slew_upsize
detailed_placement -max_displacement $::env(VDS_TOP_LEGAL_REACH)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
