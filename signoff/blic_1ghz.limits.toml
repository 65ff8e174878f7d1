# Top level, 1 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 26000                  # twice the top's own estimate of 13,000; lanes are hardened blocks

[limits]
ir_drop_pct = 1.0              # the top's share of the 2% static drop limit; each lane has the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.75           # 3.0 mW at 800 MHz, scaled to 1 GHz

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Rasterizer, west edge: the chip's bus delays stay as at 800 MHz
[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Blanker link, east edge
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Other ports in functional mode (clocks, resets, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: four lanes at one decision a cycle
[[goal]]
figure = "bench_decisions_per_cycle"
min = 4.0

# Outline of the 800 MHz grade, kept so that the grades are interchangeable: 343.44 x 164.16 um
[[goal]]
figure = "die_area_um2"
max = 56380.0
