# Top level, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# West pixel inputs
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# East output stream
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: the functional shares of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput at the fastest frame rate, and latency
[[goal]]
figure = "bench_frame_cycles"
max = 520

[[goal]]
figure = "bench_latency_cycles"
max = 40

# Outline at the RTL freeze: the 2:1 rectangle around four lanes and the spine, 4,540 x 2,270 um
[[goal]]
figure = "die_area_um2"
max = 10305800
