include = ["signoff/vds_top.limits.toml", "signoff/vds_top.feed.toml"]
design = "design_a1.json"
patience = 4

# The A1 top is the signed A0 top (variant eco2), unchanged but for its GDS,
# which make top-a1 merges again with the A1 tile's (variant a1). Its
# database is a byte copy of the A0 top's, and frozen refuses to compare a
# database with that same database ("frozen.start is the final layout
# itself"), so the start is the A0 top's routed layout as the same final
# stage writes it in DEF, which frozen reads and compares item by item.
[vars]
variant = "a1"
start = "build/flow/vds_top/results/asap7/vds_top/eco2/6_final.def"

[files]
synth = "build/flow/vds_top/results/1_synth.v"
odb = "build/flow/vds_top/results/asap7/vds_top/$variant/6_final.odb"
gds = "build/flow/vds_top/results/asap7/vds_top/$variant/6_final.gds"

# Nothing at this level changes. The revision lies inside the tile, whose
# own run judges it.
[frozen]
start = "$start"
keep = ["ports", "netlist", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]

[[macro]]
name = "vds_tile"
lef = "build/flow/vds_tile/views_a1/vds_tile.lef"
gds = "build/flow/vds_tile/views_a1/vds_tile.gds"
lib = { slow = "build/flow/vds_tile/views_a1/vds_tile_slow.lib", typical = "build/flow/vds_tile/views_a1/vds_tile_typ.lib", fast = "build/flow/vds_tile/views_a1/vds_tile_fast.lib" }
report = "build/signoff/vds_tile_a1/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan flops replace the plain ones at the floorplan and are stitched after
# global placement, and the chains are ordered again by clock leaf after the
# tree, so the synthesized netlist has the scan ports but no chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement, stitching and the ordering by clock leaf are done on the placed database"

# ports that the interface leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 127 to 104 of the point beat are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low bits of the byte address are not decoded"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]", "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "record bits that no record type uses are zero, and the record type is 1 or 2, so its two upper bits are zero"

# clock-domain crossings between core_clk and apb_clk, and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta_q"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through the apb_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.reload_req", "u_cfg_cdc.reload_ack", "u_cfg_cdc.snap_req", "u_cfg_cdc.snap_ack", "u_cfg_cdc.core_reset_flag", "u_cfg_cdc.core_ready_flag"]
modes = ["func"]
reason = "request and acknowledge levels of the configuration, reload and snapshot handshakes, and the core's reset and ready flags, each registered in its own domain and read through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_held"]
modes = ["func"]
reason = "the committed configuration word is held from the request until the acknowledge, and core_clk loads it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snap_held"]
modes = ["func"]
reason = "the batch snapshot is held from the request until the acknowledge, and the APB registers load it on the synchronized request"

[[mode]]
name = "func"
sdc = ["flow/sdc/vds_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vds_top.shift.sdc"]

# Budgets that the locked limits leave to the project: scan ports in the
# functional mode (chains 0 to 15 on core_clk, chain 16 on apb_clk), the
# functional ports in the shift mode at their functional budgets, and the
# drivers of clocks, resets and test controls.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

