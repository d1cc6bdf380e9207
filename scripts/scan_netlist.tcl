proc fail {message} {
  puts "scan-netlist FAIL: $message"
  exit 1
}

foreach name {VDS_SCAN_DB VDS_SCAN_NETLIST VDS_SCAN_CHAINS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(VDS_SCAN_DB)]} { fail "no database at $::env(VDS_SCAN_DB)" }
if {[catch {read_db $::env(VDS_SCAN_DB)} message]} { fail "cannot read $::env(VDS_SCAN_DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(VDS_SCAN_DB) holds no block" }

# chains of hardened blocks, from their own tables
set block_chains [dict create]
if {[info exists ::env(VDS_SCAN_BLOCK_CHAINS)] && $::env(VDS_SCAN_BLOCK_CHAINS) ne ""} {
  foreach table $::env(VDS_SCAN_BLOCK_CHAINS) {
    if {[catch {open $table} handle]} { fail "cannot read $table" }
    foreach line [split [read $handle] \n] {
      if {$line eq ""} continue
      if {![regexp {^(\S+) chain ([0-9]+) length ([0-9]+) invert ([01]) } $line -> design chain length invert]} {
        fail "unparsed line in $table: $line"
      }
      dict set block_chains $design $chain [list $length $invert]
    }
    close $handle
  }
}

# A net that carries the name of a port it does not drive is written as that
# port, so the netlist shorts the two.
set shadows {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} { lappend shadows [$net getName] }
}
puts "nets named as ports: [llength $shadows] [join [lrange [lsort -dictionary $shadows] 0 3] {, }]"

# netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]]
        || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VDS_SCAN_NETLIST)

# Follows a chain back from its output port through scan flops, buffers,
# inverters and the chains of hardened blocks, to a scan input port.
proc trace_chain {block bterm} {
  global on_chain
  set flops 0
  set inverters 0
  set through {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list ok [$port getName] $flops $inverters [lreverse $through]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "undriven net [$net getName]"] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> index]} {
      lappend through [list [$inst getName] [$master getName] $index]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      incr flops
      if {$flops > 200000} { return [list "loop"] }
      dict set on_chain [$inst getName] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[string match INV* [$master getName]]} {
      incr inverters
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list "stops at [$inst getName] ([$master getName] $pin)"]
    }
  }
  return [list "open input"]
}

# chain table: each flop inverts through QN, and so does each inverter
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend outputs [list $chain $bterm] }
}
if {[llength $outputs] == 0} { fail "no scan_out port" }
set on_chain [dict create]
set handle [open $::env(VDS_SCAN_CHAINS) w]
set broken 0
foreach entry [lsort -integer -index 0 $outputs] {
  lassign $entry chain bterm
  set found [trace_chain $block $bterm]
  if {[lindex $found 0] ne "ok"} {
    puts "scan chain $chain: [lindex $found 0]"
    incr broken
    continue
  }
  lassign $found - start flops inverters through
  set length $flops
  set invert [expr {($flops + $inverters) % 2}]
  set crossings {}
  foreach crossing $through {
    lassign $crossing inst design index
    if {![dict exists $block_chains $design $index]} { fail "no table for chain $index of $design ($inst)" }
    lassign [dict get $block_chains $design $index] block_length block_invert
    incr length $block_length
    set invert [expr {$invert ^ $block_invert}]
    lappend crossings "$inst/$index"
  }
  puts $handle "[$block getName] chain $chain length $length invert $invert from $start own $flops inverters $inverters through [join $crossings ,]"
  puts "scan chain $chain: $length flops from $start, $flops at this level, $inverters inverters, through [join $crossings {, }]"
}
close $handle
if {$broken} { fail "$broken chains do not reach a scan input" }

# flops off the chains
# The first stages of the synchronizers and reset synchronizers sample a
# signal of another domain or an asynchronous reset, so they stay plain flops
# off the chains. Every other flop must be on a chain.
set first_stage {^(u_core_reset_sync|u_apb_reset_sync|u_cfg_cdc/u_core_sync|u_cfg_cdc/u_apb_sync)/meta_q[^/]*$}
set capable 0
set first_stages 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  if {[regexp $first_stage [$inst getName]]} {
    incr first_stages
    continue
  }
  incr capable
  if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
puts "scan flops: [$block getName] has [expr {$capable - [llength $off_chain]}] of $capable scan-capable flops on chains,\
  $first_stages synchronizer first stages left out"
puts "off chains: [llength $off_chain] [join [lrange [lsort -dictionary $off_chain] 0 3] {, }]"
