# Slew by sizing, for the top's ECO round: a driver whose loads see more than
# share times limit ps at the corner of the loaded parasitics is upsized in
# place to the smallest size of its kind and flavour that is at least the
# overshoot times larger. Registers and clock gates keep their size. The
# global-route stage (top_grt_shift_hold.tcl) holds the same steps for the
# global routes; this copy serves the extracted parasitics of a routed top.
proc ::vds_eco_upsized_master {master factor} {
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

proc ::vds_eco_slew_upsize {share limit} {
  set block [ord::get_db_block]
  set target [expr {$share * $limit}]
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
    set bigger [::vds_eco_upsized_master $master [expr {$worst / $target}]]
    if {$bigger eq "NULL"} {
      incr left
      utl::warn FLW 1131 [format "slew: %s (%s) drives %.0f ps and has no larger size" [$inst getName] [$master getName] $worst]
      continue
    }
    utl::report [format "slew: %s from %s to %s (%.0f ps at its loads)" [$inst getName] [$master getName] [$bigger getName] $worst]
    $inst swapMaster $bigger
    incr upsized
  }
  utl::report "slew: $upsized drivers upsized, $left over [format %.0f $target] ps with no larger size"
}
