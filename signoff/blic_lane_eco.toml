include = "signoff/blic_lane.limits.toml"
design = "designs/blic_lane_eco.json"

[vars]
base_lane = "build/blic_lane/final"

[files]
synth = "build/eco/blic_lane/synth/blic_lane.v"
def = "build/eco/blic_lane/final/blic_lane.def"
gds = "build/eco/blic_lane/final/blic_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/blic_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blic_lane_shift.sdc"]

# PORT BUDGETS
# As for the base lane: the top keeps 60% of the cycle on each side.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["code_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ctl_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"

# LANE BENCH
[[extra_bench]]
top = "blic_lane_tb"
files = ["tb/blic_lane_tb.sv"]
plusargs = [
  "+test=mixed +cases=tests/cases/eco/lane",
  "+test=code_hold +cases=tests/cases/eco/lane",
  "+test=stripe_reset +cases=tests/cases/eco/lane",
]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after the floorplan; the RTL ties scan_out low"

# The locked limits add the specified SRAM power to each macro instance, and
# sign-off adds it to the fakeram Liberty's own 2.28 mW (1.345 pJ on each
# clock edge at 800 MHz and 0.13 mW of leakage), so the drop analysis is
# high by 2.28 mW per macro. make check-ir holds the entries to the
# specified figures (doc/checks.rst).
[power]
mode = "func"
workload = "test=workload,cases=eco"

# FROZEN BASE
# The revision is a metal-only edit of the routed base lane, spares and
# filler included. It connects spares that the base already holds and ties
# the inputs of the gates that the change leaves without a load, so every
# cell stands where it stood, and the wires and vias on M4, M5, V3 and V4
# are the base's. No exception is listed, and make eco-except-check holds
# the edit's report to that.
[frozen]
start = "$base_lane/blic_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M4", "M5", "V3", "V4"]
reason = "the t4 move rewires spares of the base on M1 to M3 and keeps every cell and every wire above M3"

# ECO SIZE
# Sign-off counts cells added and moved, none here. make check-spares
# REVISION=eco holds the spares taken into use and the cells retied to 300.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
