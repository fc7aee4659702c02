# lidar_seg: the specification's limits for sign-off

kind = "block"
kit = "ihp-sg13g2"
cells = 64000   # ceiling: twice the planned 32,000, since synthesis settings move the count by half

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# stream ports in functional mode, ready included
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["lbl_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["obj_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 60.0

# configuration ring in every mode
[[timing.port]]
name = ["ring_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports in every mode, at 40% of the period (16 ns of 40 in scan shift)
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[goal]]
figure = "bench_returns_per_cycle"
min = 0.8

[[goal]]
figure = "bench_label_latency_cycles"
max = 14

# outline at RTL freeze: 52% starting utilization at 1.5:1 gave a core of
# 2,127.36 x 1,398.60 um and a die of 2,167.68 x 1,443.96 um (3,130,043 um2)
[[goal]]
figure = "die_area_um2"
max = 3131000
