# ECO revision of the 1 GHz grade's lane: the 800 MHz revision's configuration
# with the grade's limits, constraints, build folder and base.
include = "signoff/blic_lane_1ghz.limits.toml"
design = "designs/blic_lane_eco.json"

[vars]
base_lane = "build/1ghz/blic_lane/final"

[files]
synth = "build/1ghz/eco/blic_lane/synth/blic_lane.v"
def = "build/1ghz/eco/blic_lane/final/blic_lane.def"
gds = "build/1ghz/eco/blic_lane/final/blic_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/blic_lane_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blic_lane_1ghz_shift.sdc"]

# PORT BUDGETS
# As for the grade's base lane: the top keeps 60% of the cycle on each side.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["code_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ctl_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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

# The locked limits add the grade's SRAM power to each macro instance, and
# sign-off adds it to the fakeram Liberty's own figure, so the drop analysis
# is high by that figure per macro. make check-ir holds the entries to the
# specified figures scaled to 1 GHz (doc/checks.rst). The workload is the
# revision's run at the grade's period.
[power]
mode = "func"
workload = "test=workload,cases=eco +period_ns=1.0"

# FROZEN BASE
# The revision is an edit of the routed base lane, so everything but the
# logic must stay as it was. The exceptions are the cells that the edit
# removes or moves, and any register that it adds, because a new register
# joins the clock tree's sinks. New gates need no entry, since neither
# placement nor the clock tree counts them. The names come from the edit's
# report (reports/eco_changes.txt of the grade's edit), and make
# eco-except-check GRADE=1ghz holds the list to it. They differ from the
# 800 MHz list because the grade's synthesis numbers its gates differently.
# The removed register previous_p6_msb also leaves its scan chain, whose
# neighbours are joined.
[frozen]
start = "$base_lane/blic_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_context._080_", "u_context._081_", "u_context._082_", "u_context._083_",
  "u_template._1784_", "u_template._1786_", "u_template._2093_",
  "u_template.previous_p6_msb$_DFFE_PP_",
]
reason = "the t4 move copies the new cones of the queue slot's three registers and of dec_ctx[4] into the routed lane, and sweeps the flop of pixel -2 with the gates that only it fed"

# ECO SIZE
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
