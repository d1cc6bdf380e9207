# Case analysis holds scan_en and test_mode in every mode, so the resizer
# never sees their load and each port drove every pin behind it. Their trees
# are built here by location instead, one level of buffers for each bin size,
# and a port buffer.
proc ::vds_enable_groups {block master port_net loads bin fanout level prefix} {
  set groups {}
  foreach load $loads {
    lassign $load x y iterm
    dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] $load
  }
  set drivers {}
  set index 0
  dict for {key members} [lsort -stride 2 -dictionary $groups] {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set chunk [lrange $members $first [expr {$first + $fanout - 1}]]

      # A lone pin waits for the next, larger bin. With every bin buffered,
      # the 73 test_mode pins took 111 buffers, most driving one pin.
      if {[llength $chunk] == 1} {
        lappend drivers [lindex $chunk 0]
        continue
      }
      set name "${prefix}_${level}_$index"
      incr index
      set buffer [odb::dbInst_create $block $master $name]
      incr ::vds_enable_buffers
      set net [odb::dbNet_create $block ${name}_net]
      set x_sum 0
      set y_sum 0
      foreach load $chunk {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      set x [expr {$x_sum / [llength $chunk]}]
      set y [expr {$y_sum / [llength $chunk]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list $x $y [$buffer findITerm A]]
    }
  }
  return $drivers
}

proc ::vds_enable_tree {port prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }

  # one level of buffers for each bin size, the largest nearest the port
  set fanout $::env(VDS_SCAN_ENABLE_FANOUT)
  set drivers $loads
  set counts {}
  foreach bin $::env(VDS_SCAN_ENABLE_BINS) master {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L} level {leaf middle branch trunk} {
    set ::vds_enable_buffers 0
    set drivers [::vds_enable_groups $block [$db findMaster $master] $port_net $drivers [expr {round($bin * $dbu)}] $fanout $level $prefix]
    lappend counts "$::vds_enable_buffers $level"
  }

  # port buffer beside the pin
  # Nets take a suffix, since a Verilog netlist can't give a cell and a wire
  # one name.
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${prefix}_port]
  set root_net [odb::dbNet_create $block ${prefix}_port_net]
  foreach driver $drivers {
    set iterm [lindex $driver 2]
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm Y] connect $root_net
  [$root findITerm A] connect $port_net
  $root setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
  $root setPlacementStatus PLACED
  global_connect
  utl::report "$port tree: [llength $loads] pins, [join $counts {, }] buffers"
}
