include = "signoff/vds_tile.limits.toml"
design = "designs/vds_tile.json"
# The tile's function checks build and run the top's bench, in which the
# tile stands eight times, so its tools get the top's time-outs.
patience = 4

# The routed tile is judged after its ECO round (variant eco, make
# tile-eco), as the views take it; -D variant=base judges the tile as the
# flow leaves it before that round.
[vars]
variant = "eco"

[files]
synth = "build/flow/vds_tile/results/1_synth.v"
odb = "build/flow/vds_tile/results/asap7/vds_tile/$variant/6_final.odb"
gds = "build/flow/vds_tile/results/asap7/vds_tile/$variant/6_final.gds"

# Scan flops replace the plain ones at the floorplan and are stitched after
# global placement, so the synthesized netlist has the scan ports but no
# chains. Spare flops join the chains after global placement too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done on the placed database"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/vds_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vds_tile.shift.sdc"]

# Tile budgets: every port meets a register just inside the pin, and 40% of
# the period on each side is left to the spine register and wire at the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
