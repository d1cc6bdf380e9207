# The stock repair at global routing legalizes with the default reach, which
# found no room for 15 cells in the south strip, so it is skipped and done
# here with the reach of the clock tree stage.
proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement -max_displacement $::env(VDS_LEGAL_REACH)
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
legalize_and_reroute congestion_post_repair_design
repair_timing_helper
legalize_and_reroute congestion_post_repair_timing

# shift paths, to their own hold margin
unset_path_exceptions -hold -to $::vds_shift_pins
repair_timing -hold -hold_margin $::env(VDS_SHIFT_HOLD_MARGIN) -verbose
legalize_and_reroute congestion_post_shift_hold

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
