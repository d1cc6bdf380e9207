# The floorplan fixes the free area, so the placer's density is the lowest
# that fits. With 0.05 above it, the south strip was 80 to 97% full in 10 um
# bins after the tree, and detailed placement found no room for 70 cells once
# the hold buffers were in.
export PLACE_DENSITY_LB_ADDON = 0.0
export VDS_SCAN_GROUPS    = core_clk:0-3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VDS_ROOT)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL    = $(VDS_ROOT)/flow/scripts/place_repair.tcl

# root gate beside the clock pin
export VDS_ROOT_GATE      = u_gate/u_root_gate/u_icg
export VDS_ROOT_GATE_CELL = ICGx4_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(VDS_ROOT)/flow/scripts/clock_root.tcl

# spare cells
# Clusters are spread over the free core, and two more stand at each site
# that revision A1 changes: the root gate's enable and the walk's record
# registers. The share is taken of the area after global placement.
export POST_GLOBAL_PLACE_TCL = $(VDS_ROOT)/flow/scripts/spares.tcl
export VDS_SPARE_FLAVOUR  = ASAP7_75t_L
export VDS_SPARE_CLUSTER  = SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 INVx1 INVx1 AOI21x1 OAI21x1
export VDS_SPARE_SITES    = root=$(VDS_ROOT_GATE) emission=u_walk/*record_q*
export VDS_SPARE_LOCAL    = 2
export VDS_SPARE_SHARE    = 0.027
