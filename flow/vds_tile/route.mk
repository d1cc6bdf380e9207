# global routing, by tile_grt.tcl
export VDS_UPPER_ADJUSTMENT  = 0.10

# With M5 and M6 at 10%, 19 overflows were left after the stock 30 passes
# and 5 after 60, all at the west edge of column 1, where the node bank's M4
# pins meet the traffic that crosses the middle columns. M4 at 15% as well
# left 12, and 5% on M5 and M6 left 10 after 60 passes, so 10% stays.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# Repair after global routing aims 20% under the slew limit. The detailed
# routes of the write-back table's wide nets ran longer than their global
# routes, and sign-off found 30 pins of u_table at up to 0.404 ns against
# 0.32 ns on run tile-route-4.
export SLEW_MARGIN           = 20
