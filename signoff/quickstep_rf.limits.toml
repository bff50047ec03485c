kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "alu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_ops_per_kcycle"
min = 500

[[goal]]
figure = "bench_tex_req_per_kcycle"
min = 250

[[goal]]
figure = "bench_tex_ret_per_kcycle"
min = 250

[[goal]]
figure = "bench_max_op_latency"
max = 6

[[goal]]
figure = "bench_max_tex_latency"
max = 4

# outline fixed at RTL freeze: 47% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 74006
