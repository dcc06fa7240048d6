# Nilgiri-PIM bank-pair partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Outline at RTL freeze: cells, taps and macros at 54% of the core
[[goal]]
figure = "die_area_um2"
min = 7100
max = 7700
