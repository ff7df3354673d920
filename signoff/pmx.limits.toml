kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "vl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pr_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.5

[[goal]]
figure = "bench_fill_faces_per_kcycle"
min = 500

[[goal]]
figure = "bench_line_faces_per_kcycle"
min = 500

[[goal]]
figure = "bench_point_faces_per_kcycle"
min = 500

[[goal]]
figure = "bench_line_prims_per_kcycle"
min = 1500

[[goal]]
figure = "bench_point_prims_per_kcycle"
min = 1500

[[goal]]
figure = "bench_first_prim_latency_cycles"
max = 28

[[goal]]
figure = "bench_list_faces_per_kcycle"
min = 500

[[goal]]
figure = "die_area_um2"
max = 36000
