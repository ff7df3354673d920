include = "signoff/pmx.limits.toml"
design = "design.json"
patience = 4

# the chip's M8 and M9 grid lands on the block's M7 straps
# power sources: written by scripts/power_sources.tcl from the routed database
power.sources.VDD = [["M7", 4.692, 7.560], ["M7", 15.492, 7.560], ["M7", 26.292, 7.560], ["M7", 37.092, 7.560], ["M7", 47.892, 7.560], ["M7", 58.692, 7.560], ["M7", 69.492, 7.560], ["M7", 80.292, 7.560], ["M7", 91.092, 7.560], ["M7", 101.892, 7.560], ["M7", 112.692, 7.560], ["M7", 123.492, 7.560], ["M7", 134.292, 7.560], ["M7", 145.092, 7.560], ["M7", 155.892, 7.560], ["M7", 166.692, 7.560], ["M7", 177.492, 7.560], ["M7", 188.292, 7.560], ["M7", 199.092, 7.560], ["M7", 209.892, 7.560], ["M7", 220.692, 7.560], ["M7", 231.492, 7.560], ["M7", 4.692, 29.160], ["M7", 15.492, 29.160], ["M7", 26.292, 29.160], ["M7", 37.092, 29.160], ["M7", 47.892, 29.160], ["M7", 58.692, 29.160], ["M7", 69.492, 29.160], ["M7", 80.292, 29.160], ["M7", 91.092, 29.160], ["M7", 101.892, 29.160], ["M7", 112.692, 29.160], ["M7", 123.492, 29.160], ["M7", 134.292, 29.160], ["M7", 145.092, 29.160], ["M7", 155.892, 29.160], ["M7", 166.692, 29.160], ["M7", 177.492, 29.160], ["M7", 188.292, 29.160], ["M7", 199.092, 29.160], ["M7", 209.892, 29.160], ["M7", 220.692, 29.160], ["M7", 231.492, 29.160], ["M7", 4.692, 50.760], ["M7", 15.492, 50.760], ["M7", 26.292, 50.760], ["M7", 37.092, 50.760], ["M7", 47.892, 50.760], ["M7", 58.692, 50.760], ["M7", 69.492, 50.760], ["M7", 80.292, 50.760], ["M7", 91.092, 50.760], ["M7", 101.892, 50.760], ["M7", 112.692, 50.760], ["M7", 123.492, 50.760], ["M7", 134.292, 50.760], ["M7", 145.092, 50.760], ["M7", 155.892, 50.760], ["M7", 166.692, 50.760], ["M7", 177.492, 50.760], ["M7", 188.292, 50.760], ["M7", 199.092, 50.760], ["M7", 209.892, 50.760], ["M7", 220.692, 50.760], ["M7", 231.492, 50.760], ["M7", 4.692, 72.360], ["M7", 15.492, 72.360], ["M7", 26.292, 72.360], ["M7", 37.092, 72.360], ["M7", 47.892, 72.360], ["M7", 58.692, 72.360], ["M7", 69.492, 72.360], ["M7", 80.292, 72.360], ["M7", 91.092, 72.360], ["M7", 101.892, 72.360], ["M7", 112.692, 72.360], ["M7", 123.492, 72.360], ["M7", 134.292, 72.360], ["M7", 145.092, 72.360], ["M7", 155.892, 72.360], ["M7", 166.692, 72.360], ["M7", 177.492, 72.360], ["M7", 188.292, 72.360], ["M7", 199.092, 72.360], ["M7", 209.892, 72.360], ["M7", 220.692, 72.360], ["M7", 231.492, 72.360], ["M7", 4.692, 93.960], ["M7", 15.492, 93.960], ["M7", 26.292, 93.960], ["M7", 37.092, 93.960], ["M7", 47.892, 93.960], ["M7", 58.692, 93.960], ["M7", 69.492, 93.960], ["M7", 80.292, 93.960], ["M7", 91.092, 93.960], ["M7", 101.892, 93.960], ["M7", 112.692, 93.960], ["M7", 123.492, 93.960], ["M7", 134.292, 93.960], ["M7", 145.092, 93.960], ["M7", 155.892, 93.960], ["M7", 166.692, 93.960], ["M7", 177.492, 93.960], ["M7", 188.292, 93.960], ["M7", 199.092, 93.960], ["M7", 209.892, 93.960], ["M7", 220.692, 93.960], ["M7", 231.492, 93.960], ["M7", 4.692, 115.560], ["M7", 15.492, 115.560], ["M7", 26.292, 115.560], ["M7", 37.092, 115.560], ["M7", 47.892, 115.560], ["M7", 58.692, 115.560], ["M7", 69.492, 115.560], ["M7", 80.292, 115.560], ["M7", 91.092, 115.560], ["M7", 101.892, 115.560], ["M7", 112.692, 115.560], ["M7", 123.492, 115.560], ["M7", 134.292, 115.560], ["M7", 145.092, 115.560], ["M7", 155.892, 115.560], ["M7", 166.692, 115.560], ["M7", 177.492, 115.560], ["M7", 188.292, 115.560], ["M7", 199.092, 115.560], ["M7", 209.892, 115.560], ["M7", 220.692, 115.560], ["M7", 231.492, 115.560], ["M7", 4.692, 137.160], ["M7", 15.492, 137.160], ["M7", 26.292, 137.160], ["M7", 37.092, 137.160], ["M7", 47.892, 137.160], ["M7", 58.692, 137.160], ["M7", 69.492, 137.160], ["M7", 80.292, 137.160], ["M7", 91.092, 137.160], ["M7", 101.892, 137.160], ["M7", 112.692, 137.160], ["M7", 123.492, 137.160], ["M7", 134.292, 137.160], ["M7", 145.092, 137.160], ["M7", 155.892, 137.160], ["M7", 166.692, 137.160], ["M7", 177.492, 137.160], ["M7", 188.292, 137.160], ["M7", 199.092, 137.160], ["M7", 209.892, 137.160], ["M7", 220.692, 137.160], ["M7", 231.492, 137.160]]
power.sources.VSS = [["M7", 4.052, 18.360], ["M7", 14.852, 18.360], ["M7", 25.652, 18.360], ["M7", 36.452, 18.360], ["M7", 47.252, 18.360], ["M7", 58.052, 18.360], ["M7", 68.852, 18.360], ["M7", 79.652, 18.360], ["M7", 90.452, 18.360], ["M7", 101.252, 18.360], ["M7", 112.052, 18.360], ["M7", 122.852, 18.360], ["M7", 133.652, 18.360], ["M7", 144.452, 18.360], ["M7", 155.252, 18.360], ["M7", 166.052, 18.360], ["M7", 176.852, 18.360], ["M7", 187.652, 18.360], ["M7", 198.452, 18.360], ["M7", 209.252, 18.360], ["M7", 220.052, 18.360], ["M7", 230.852, 18.360], ["M7", 4.052, 39.960], ["M7", 14.852, 39.960], ["M7", 25.652, 39.960], ["M7", 36.452, 39.960], ["M7", 47.252, 39.960], ["M7", 58.052, 39.960], ["M7", 68.852, 39.960], ["M7", 79.652, 39.960], ["M7", 90.452, 39.960], ["M7", 101.252, 39.960], ["M7", 112.052, 39.960], ["M7", 122.852, 39.960], ["M7", 133.652, 39.960], ["M7", 144.452, 39.960], ["M7", 155.252, 39.960], ["M7", 166.052, 39.960], ["M7", 176.852, 39.960], ["M7", 187.652, 39.960], ["M7", 198.452, 39.960], ["M7", 209.252, 39.960], ["M7", 220.052, 39.960], ["M7", 230.852, 39.960], ["M7", 4.052, 61.560], ["M7", 14.852, 61.560], ["M7", 25.652, 61.560], ["M7", 36.452, 61.560], ["M7", 47.252, 61.560], ["M7", 58.052, 61.560], ["M7", 68.852, 61.560], ["M7", 79.652, 61.560], ["M7", 90.452, 61.560], ["M7", 101.252, 61.560], ["M7", 112.052, 61.560], ["M7", 122.852, 61.560], ["M7", 133.652, 61.560], ["M7", 144.452, 61.560], ["M7", 155.252, 61.560], ["M7", 166.052, 61.560], ["M7", 176.852, 61.560], ["M7", 187.652, 61.560], ["M7", 198.452, 61.560], ["M7", 209.252, 61.560], ["M7", 220.052, 61.560], ["M7", 230.852, 61.560], ["M7", 4.052, 83.160], ["M7", 14.852, 83.160], ["M7", 25.652, 83.160], ["M7", 36.452, 83.160], ["M7", 47.252, 83.160], ["M7", 58.052, 83.160], ["M7", 68.852, 83.160], ["M7", 79.652, 83.160], ["M7", 90.452, 83.160], ["M7", 101.252, 83.160], ["M7", 112.052, 83.160], ["M7", 122.852, 83.160], ["M7", 133.652, 83.160], ["M7", 144.452, 83.160], ["M7", 155.252, 83.160], ["M7", 166.052, 83.160], ["M7", 176.852, 83.160], ["M7", 187.652, 83.160], ["M7", 198.452, 83.160], ["M7", 209.252, 83.160], ["M7", 220.052, 83.160], ["M7", 230.852, 83.160], ["M7", 4.052, 104.760], ["M7", 14.852, 104.760], ["M7", 25.652, 104.760], ["M7", 36.452, 104.760], ["M7", 47.252, 104.760], ["M7", 58.052, 104.760], ["M7", 68.852, 104.760], ["M7", 79.652, 104.760], ["M7", 90.452, 104.760], ["M7", 101.252, 104.760], ["M7", 112.052, 104.760], ["M7", 122.852, 104.760], ["M7", 133.652, 104.760], ["M7", 144.452, 104.760], ["M7", 155.252, 104.760], ["M7", 166.052, 104.760], ["M7", 176.852, 104.760], ["M7", 187.652, 104.760], ["M7", 198.452, 104.760], ["M7", 209.252, 104.760], ["M7", 220.052, 104.760], ["M7", 230.852, 104.760], ["M7", 4.052, 126.360], ["M7", 14.852, 126.360], ["M7", 25.652, 126.360], ["M7", 36.452, 126.360], ["M7", 47.252, 126.360], ["M7", 58.052, 126.360], ["M7", 68.852, 126.360], ["M7", 79.652, 126.360], ["M7", 90.452, 126.360], ["M7", 101.252, 126.360], ["M7", 112.052, 126.360], ["M7", 122.852, 126.360], ["M7", 133.652, 126.360], ["M7", 144.452, 126.360], ["M7", 155.252, 126.360], ["M7", 166.052, 126.360], ["M7", 176.852, 126.360], ["M7", 187.652, 126.360], ["M7", 198.452, 126.360], ["M7", 209.252, 126.360], ["M7", 220.052, 126.360], ["M7", 230.852, 126.360], ["M7", 4.052, 147.960], ["M7", 14.852, 147.960], ["M7", 25.652, 147.960], ["M7", 36.452, 147.960], ["M7", 47.252, 147.960], ["M7", 58.052, 147.960], ["M7", 68.852, 147.960], ["M7", 79.652, 147.960], ["M7", 90.452, 147.960], ["M7", 101.252, 147.960], ["M7", 112.052, 147.960], ["M7", 122.852, 147.960], ["M7", 133.652, 147.960], ["M7", 144.452, 147.960], ["M7", 155.252, 147.960], ["M7", 166.052, 147.960], ["M7", 176.852, 147.960], ["M7", 187.652, 147.960], ["M7", 198.452, 147.960], ["M7", 209.252, 147.960], ["M7", 220.052, 147.960], ["M7", 230.852, 147.960]]
# power sources end

# the flow variant whose results are judged, by default the clock trim of the variant base (make
# signoff); another: signoff run signoff/pmx.toml -D variant=NAME
[vars]
variant = "base_trim"

[files]
synth = "build/flow/results/asap7/pmx/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pmx/$variant/6_final.odb"
gds = "build/flow/results/asap7/pmx/$variant/6_final.gds"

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

# the access fields load on the clk_cfg edge at which the request register rises and hold until the
# acknowledge; they are loaded on clk by the request's synchronized rising edge, two to three clk
# periods later, so the 1.0 ns maximum delay between the clocks is required for the capture. the
# read data is loaded before the acknowledge rises and sampled on clk_cfg by the acknowledge's
# synchronized rising edge
[[crossing]]
scheme = "qualified"
from = ["u_cfg.write_cfg", "u_cfg.addr_cfg", "u_cfg.wdata_cfg"]
reason = "held by the handshake, loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_hold"]
reason = "held by the handshake, loaded when the synchronized acknowledge rises"
