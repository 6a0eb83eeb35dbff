# Moire-CQE top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top-level estimate of 17,000 cells
cells = 34000

[limits]
# half of the 3% per rail; each slice takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# snoop stream, including the credit return
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# context write, including ready
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# completion lanes, including ready
[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# doorbell stream, including ready
[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# notifications, including ready
[[timing.port]]
name = "ntf_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on reg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput, workload run
[[goal]]
figure = "bench_completions_per_cycle"
min = 2.0

# snoop beat to completion lane, latency run
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 738.944 um by 235.98 um, 174,376.0 um2, with rounding
[[goal]]
figure = "die_area_um2"
max = 174377
