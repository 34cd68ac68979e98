# GPM search array: the specification's limits for the level gpm_array

kind = "block"
kit = "asap7"

# Ceiling: twice the 80,000 cells planned, since synthesis settings alone move the count by half
cells = 160000

[limits]
# 3% at 1.2 times the power-virus power; static drop is linear in current
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Reset inputs are asynchronous; one core period bounds them
max_delay_ns = 0.709

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# AXI4-Lite clock, divided by two from the core clock at the chip top
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

# Scan clock on the core clock port, in shift and in stuck-at capture
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# West: predictions from motion compensation
[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West: source samples
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North: jobs from the mode-decision controller
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North: results to the mode-decision controller
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North: AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port during scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# IR drop is judged at the power virus, with estimated SRAM power
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# Throughput: a 64x64 CU with 64 hypotheses at four lanes
[[goal]]
figure = "bench_cu64_cycles"
max = 8300

# Outline frozen with the RTL: die 282.852 x 226.260 um, 1.25:1 at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 63990
max = 64000
