kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts at its Liberty power on the workload (4.7 mW in the first routed runs),
# which is above the specification's 3 mW, so no further power is added to it

# core and ring clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge
[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "operand_select*"
modes = ["func"]
input_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "retire_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "flush_request_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "machine_check"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# east edge
[[timing.port]]
name = "writeback_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "operand_data*"
modes = ["func"]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# south edge, on the ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the first restore is written within five cycles of the flush
[[goal]]
figure = "first_restore_cycles"
value = "bench_first_restore_cycles"
max = 5

# a full walk ends within HISTORY_DEPTH/4 + 5 cycles of the flush
[[goal]]
figure = "walk_overhead_cycles"
value = "bench_walk_cycles - bench_history_depth / 4"
max = 5

# four instructions retired per cycle, sustained
[[goal]]
figure = "retire_rate"
value = "bench_workload_retired / bench_workload_cycles"
min = 3.9

# the outline fixed at RTL freeze: 44% starting utilization, 127.448 x 201.517 um die
[[goal]]
figure = "die_area_um2"
max = 25683
