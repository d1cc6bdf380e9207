read_db $::env(VDS_MUTATE_IN)
set block [ord::get_db_block]

switch $::env(VDS_MUTATION) {
  flop_enable_open {
    set flops [lsort [lmap inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      $inst getName
    }]]
    set inst [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
    [$inst findITerm SE] disconnect
    puts "scan enable of [$inst getName] left open"
  }
  gate_test_low {
    set gate [$block findInst u_gate/u_root_gate/u_icg]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] mutate_tie]
    set net [odb::dbNet_create $block mutate_low]
    [$tie findITerm L] connect $net
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $net
    puts "test enable of [$gate getName] tied low"
  }
  net_named_as_port {
    set port [$block findBTerm "scan_out\[1\]"]
    set net [$port getNet]
    set inst [[$net getFirstOutput] getInst]
    while {![string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst getFirstInput] getNet]
      set inst [[$net getFirstOutput] getInst]
    }
    [$port getNet] rename mutate_port_net
    set inner [[$inst findITerm SI] getNet]
    $inner rename "scan_out\[1\]"
    puts "chain net before [$inst getName] renamed to scan_out\[1\]"
  }
  flop_bypassed {
    set flops [lsort [lmap inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      $inst getName
    }]]
    foreach name [lrange $flops [expr {[llength $flops] / 2}] end] {
      set inst [$block findInst $name]
      set next ""
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next ne ""} break
    }
    set previous [[$inst findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $previous
    puts "chain taken past [$inst getName] straight to [$next getName]"
  }
}
write_db $::env(VDS_MUTATE_OUT)
