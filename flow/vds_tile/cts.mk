# The memories' clock pins come off before the tree and go back on its
# register leaves after it, and the tree's wires are estimated on M5.
export PRE_CTS_TCL        = $(VDS_ROOT)/flow/scripts/pre_cts.tcl
export VDS_DETACHED_CLOCK_MACROS = fakeram_256x128 fakeram_256x64
export VDS_MEMORY_CLOCK_LIFT = 1
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Port budgets count from the built tree, so the stock repair is skipped and
# post_cts.tcl reads the constraints again before its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(VDS_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN  = 15
# Setup fell by 43 ps from global to detailed routing on run tile-route-4
# (+1.3 to -42.1 ps), so repair after the tree and after global routing aims
# that much higher.
export SETUP_SLACK_MARGIN = 40
export VDS_LEGAL_REACH    = 27 54
export VDS_SCAN_ENABLE_FANOUT = 48
export VDS_SCAN_ENABLE_BINS = 10 30 60 120

# Shift paths run from each QN straight into the next SI, and most had 0 to
# 15 ps of hold slack after the tree. They were 2,400 of the 2,900 endpoints
# that hold repair took on at the full margin, so they get a smaller one.
export VDS_SHIFT_HOLD_MARGIN = 5
