# Bangor-FB, flat, IHP SG13G2: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned 30,000 cells; set at twice that, since synthesis settings alone move the count by half
cells = 60000

[limits]
# 2% of the supply at 1.25 times the workload's power; static drop is proportional to current
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 90 MHz; scan shift at 20 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Register ring, 25 MHz; scan shift at 20 MHz
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# TAP, 10 MHz
[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Clock ports
[[timing.port]]
name = ["core_clk", "ring_clk", "tap_tck"]
modes = ["func", "shift", "capture", "bist"]
driver = "sg13g2_buf_8"

# Cell input, west
[[timing.port]]
name = ["cell_in_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Carrier output, east
[[timing.port]]
name = ["carrier_out_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# TAP, south; the chip wires it straight to its JTAG pins
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
against = "pin"

# Scan, south
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Sustained 32K traffic: one carrier every 6 cycles at most
[[goal]]
figure = "bench_cycles_per_carrier"
max = 6.0

# One BIST run on all 14 macros
[[goal]]
figure = "bench_bist_cycles"
max = 30000

# Outline fixed at RTL freeze: 3596.64 x 2060.10 um, the cells of the frozen RTL at 52% of the free area
[[goal]]
figure = "die_area_um2"
min = 7405000
max = 7410000
