source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VDS_MUTATE_IN)
set block [ord::get_db_block]
set mutation $::env(VDS_MUTATION)
set out $::env(VDS_MUTATE_OUT)

# three registers cut from the tree
if {$mutation eq "cut"} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  foreach name [lrange [lsort $names] 0 2] {
    [[$block findInst $name] findITerm CLK] disconnect
    puts "cut $name"
  }
  write_db $out.odb
  exit
}

# The first buffer after the clock port takes the name of the net that it
# drives, as the trunk buffers of the top do.
if {$mutation eq "shadow"} {
  set port_net [[$block findBTerm clk] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "no buffer on the clock port" }
  set driven [[$buffer getFirstOutput] getNet]
  puts "renamed [$buffer getName] to [$driven getName]"
  $buffer rename [$driven getName]
  write_db $out.odb
}

# estimated wires of the database as it now stands
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VDS_MUTATE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
