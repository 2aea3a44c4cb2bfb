kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

# 3% per rail at 1.25 times power-virus power is 2.4% at that power, because static drop is linear in current
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power-virus workload, each two-port macro taken as 3 mW
[power]
workload = "test=virus"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# crossings between clk and pclk
[timing]
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# index link, west
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# APB4, west
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4 read, north
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# shader launch, east
[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# setup, east
[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# slot return, east
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan chains in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# in shift mode every functional port takes the tester's budget of the 10 ns shift clock
[[timing.port]]
name = ["idx_*", "apb_*", "axi_*", "launch_*", "setup_*", "ret_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# in functional mode the scan ports keep half the core period each way, so that chains
# joined between engines at the top level still time at the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# outline fixed at RTL freeze: 217.836 x 130.680 um, 47% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 28466.0
max = 28467.5

# throughput and latency
[[goal]]
figure = "bench_miss_vertices_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_triangles_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9
