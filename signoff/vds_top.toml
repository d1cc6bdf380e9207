include = "signoff/vds_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vds_top/results/1_synth.v"
odb = "build/flow/vds_top/results/asap7/vds_top/base/6_final.odb"
gds = "build/flow/vds_top/results/asap7/vds_top/base/6_final.gds"

[[macro]]
name = "vds_tile"
lef = "build/flow/vds_tile/results/asap7/vds_tile/base/vds_tile.lef"
gds = "build/flow/vds_tile/results/asap7/vds_tile/base/6_final.gds"
lib = { slow = "build/flow/vds_tile/results/asap7/vds_tile/base/vds_tile_slow.lib", typical = "build/flow/vds_tile/results/asap7/vds_tile/base/vds_tile_typ.lib", fast = "build/flow/vds_tile/results/asap7/vds_tile/base/vds_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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
