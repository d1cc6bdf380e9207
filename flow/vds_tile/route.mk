# The shift paths are set aside before the repair at global routing and
# repaired after it to their own margin, as after the tree.
export PRE_GLOBAL_ROUTE_TCL  = $(VDS_ROOT)/flow/scripts/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(VDS_ROOT)/flow/scripts/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export VDS_UPPER_ADJUSTMENT  = 0.05

# With M5 and M6 at 10%, 19 overflows were left after the stock 30 passes
# and 5 after 60, all at the west edge of column 1, where the node bank's M4
# pins meet the traffic that crosses the middle columns. M4 at 15% as well
# left 12. At 5% on M5 and M6, ten passes left 134 against 232 at 10%. The
# stock flow stops on any overflow left after its incremental routes.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
