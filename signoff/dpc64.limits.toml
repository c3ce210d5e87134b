kind = "block"
kit = "asap7"
# Twice the 85,665 cells of the first synthesis at 64 entries per destination
cells = 172000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x34 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "port_contain*"
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "port_block*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "st*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_req_rate_pct"
min = 100

[[goal]]
figure = "bench_rel_rate_pct"
min = 100

# OUTLINE
# 3:2 die from 52% starting utilization at 64 entries per destination: the 10,501 um2 of cells of the first
# synthesis at 64 entries and the 3,747 um2 of the twelve macros, with the pin ring and the row and track steps
[[goal]]
figure = "die_area_um2"
max = 29300
