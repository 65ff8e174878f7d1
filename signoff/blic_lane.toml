include = "signoff/blic_lane.limits.toml"
design = "designs/blic_lane.json"

[files]
synth = "build/blic_lane/synth/blic_lane.v"
def = "build/blic_lane/final/blic_lane.def"
gds = "build/blic_lane/final/blic_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/blic_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blic_lane_shift.sdc"]

# Lane port budgets, first cut: the top keeps 60% of the cycle on each side.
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

# Clock, the reset from the top's synchronizer, and scan.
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

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The lane is tested inside the top's bench, whose byte buffers need their macro entry.
[[macro]]
name = "fakeram_256x64"

# The lane's own bench drives its ports directly, where sts_idle can be read
# and code_hold set at will, which the top's ports do not allow.
[[extra_bench]]
top = "blic_lane_tb"
files = ["tb/blic_lane_tb.sv"]
plusargs = ["+test=mixed", "+test=code_hold", "+test=stripe_reset"]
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
workload = "test=workload"

# SPARES
# The spare cells go into free sites of the routed database, and only their
# tie nets are routed, so every cell, the clock tree and the pins stay as
# routed before them.
[frozen]
start = "build/blic_lane/route/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare stage adds cells in free sites and routes their tie nets alone"
