kind = "block"
kit = "asap7"
cells = 93000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_64x28 = 0.5

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "track_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[goal]]
figure = "bench_event_cycles"
max = 160

[[goal]]
figure = "bench_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_workload_truncated_seeds"
max = 0

[[goal]]
figure = "bench_max_event_cycles"
max = 160

[[goal]]
figure = "bench_max_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_max_workload_truncated_seeds"
max = 0

[[goal]]
figure = "die_area_um2"
max = 21554
