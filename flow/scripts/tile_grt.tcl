utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

# M5 and M6 are the only layers over the memories and hold no cell pins, so
# they are derated less than the platform's 25%. At 25% the bank buses that
# cross the back-to-back middle columns and the traffic of channel A left
# 7,209 overflows after ten congestion passes.
set_global_routing_layer_adjustment M5 $::env(VDS_UPPER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(VDS_UPPER_ADJUSTMENT)

# This stage replaces the stock one, whose incremental routes stop on any
# overflow. The last few overflows at the west edge of column 1 are left to
# the detailed router and reported.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
  estimate_parasitics -global_routing
}

# Repair on the global routes. Shift paths are left out of the first pass
# and repaired to their own hold margin after it, as after the tree. The
# legalizer gets the reach of the tree stage, since the stock reach found no
# room for 15 cells in the south strip.
set shift_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==SI"]
set_false_path -hold -to $shift_pins
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
legalize_and_reroute congestion_post_repair_design
repair_timing_helper
legalize_and_reroute congestion_post_repair_timing
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -verbose
legalize_and_reroute congestion_post_shift_hold

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
