# keep-outs again after global placement, then the spare cells, which are
# spread over the rows that the keep-outs leave
source $::env(VDS_ROOT)/flow/scripts/macro_keepouts.tcl
source $::env(VDS_ROOT)/flow/scripts/spares.tcl

# the core gate's control, held at the clk port by top_unblock.tcl, is freed
# for legalization
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(quiet_count|core_sleep|core_enable|core_gate_open)} [$inst getName]] &&
      [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::report "core gate control freed for legalization: $freed registers"
