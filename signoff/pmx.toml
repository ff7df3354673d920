include = "signoff/pmx.limits.toml"
design = "design.json"
patience = 4

# the chip's M8 and M9 grid lands on the block's M7 straps
# power sources: written by scripts/power_sources.tcl from the routed database
# power sources end

[files]
synth = "build/flow/results/asap7/pmx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pmx/base/6_final.odb"
gds = "build/flow/results/asap7/pmx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pmx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pmx_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# the port budgets of the shift mode are those of the functional mode
[[timing.port]]
name = "vl_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fl_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pr_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the scan ports reach the chip's test controller through the cluster's repeaters, with half a core
# period on each side in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# drivers and loads: the adjacent viewport-transform neighbor drives through a BUFx4 over
# a short wire, the cross-cluster rasterizer link through a BUFx8 repeater into a longer one
[[timing.port]]
name = "pr_*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "clk*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings
# the configuration port is a four-phase handshake: the request crosses into clk and the
# acknowledge into clk_cfg, each through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_ack", "u_cfg.request_cfg"]
reason = "handshake request and acknowledge of the configuration port, two stages each"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage"]
reason = "the core reset passes a synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg_core_sync.stage", "u_rst_cfg_sync.stage"]
reason = "the configuration reset passes a synchronizer on each clock"

# the access fields are captured on clk_cfg before the request rises and are loaded on clk by the
# request's synchronized rising edge; the read data is loaded before the acknowledge rises and
# sampled on clk_cfg by the acknowledge's synchronized rising edge
[[crossing]]
scheme = "qualified"
from = ["u_cfg.write_cfg", "u_cfg.addr_cfg", "u_cfg.wdata_cfg"]
reason = "held by the handshake, loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_hold"]
reason = "held by the handshake, loaded when the synchronized acknowledge rises"
