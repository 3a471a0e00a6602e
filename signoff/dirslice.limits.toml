# Directory cache slice: the specification's limits for the level dirslice.
# Source: the requirements (Requirements 3-8 and Targets) and the architecture plan's names.
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 cells (the plan's estimate)

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 are removed from the metal stack
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5     # data macros
macro_mw.fakeregfile_64x64 = 0.8   # tag macros

# Clocks: the first entry that matches a clock and mode binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0                   # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

# The block's environment: every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Functional port budgets, against the mean clock arrival at the registers.
[[timing.port]]
name = "ha_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: every port, from the tester.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Throughput and latency, from the bench's sustained run (test=workload).
[[goal]]
figure = "bench_lost_slots"        # request slots answered RETRY or not answered
max = 0

[[goal]]
figure = "bench_hit_pct"           # hits as a share of all requests: at most 90%
max = 90.0

[[goal]]
figure = "bench_sustained_requests"
min = 10000

[[goal]]
figure = "bench_hit_latency"       # largest request-to-response distance of a hit, in cycles
max = 7

# Outline, fixed at RTL freeze: 46% starting utilisation at 1.2:1 gave a die of 314.496 x 262.980 um
# (core 310.176 x 258.660 um).
[[goal]]
figure = "die_area_um2"
min = 82705
max = 82707
