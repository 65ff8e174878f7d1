include = "signoff/blic.limits.toml"
design = "design.json"

[files]
synth = "build/blic/synth/blic.v"
def = "build/blic/place/blic.def"
gds = "build/blic/final/blic.gds"

[[mode]]
name = "func"
sdc = ["constraints/blic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blic_shift.sdc"]

# HARDENED LANE
[[macro]]
name = "blic_lane"
lef = "build/blic_lane/final/blic_lane.lef"
gds = "build/blic_lane/final/blic_lane.gds"
lib = { slow = "build/blic_lane/final/blic_lane_SS.lib", typical = "build/blic_lane/final/blic_lane_TT.lib", fast = "build/blic_lane/final/blic_lane_FF.lib" }

# MEMORIES
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched after the floorplan; the lane chains pass straight to the ports"

# The fakeram Liberty states 1.345 pJ on each clock edge, which sign-off adds to
# the specified macro power: about 2.15 mW more per byte buffer at 800 MHz,
# 8.6 mW for the four. The analysis is high by that much.
[power]
mode = "func"
workload = "test=workload"
