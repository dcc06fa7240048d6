# Nilgiri-PIM top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.0

# Core clock, functional and at-speed test modes
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

# Core clock pin during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, divided by two from clk outside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

# JTAG clock, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Column data from the TSV receivers
[[timing.port]]
name = "col_in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.720]

# Column write data to the TSV drivers
[[timing.port]]
name = "col_out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.720]

# Decoded column commands from the channel controller
[[timing.port]]
name = "cmd_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.500]

# AXI4-Lite slave
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# JTAG, against the TCK pin
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput: one column every 16/LANES cycles, with 4 to 8 lanes
[[goal]]
figure = "column_lane_cycles"
value = "bench_column_cycles * bench_lanes"
max = 16.0

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# Outline at RTL freeze: eight partitions side by side, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
min = 83000
max = 89000
