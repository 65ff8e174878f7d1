include = "signoff/blic.limits.toml"
design = "design.json"

[files]
synth = "build/blic/synth/blic.v"
def = "build/blic/final/blic.def"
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
lef = "build/blic_lane/abstract/blic_lane.lef"
gds = "build/blic_lane/final/blic_lane.gds"
lib = { slow = "build/blic_lane/abstract/blic_lane_SS.lib", typical = "build/blic_lane/abstract/blic_lane_TT.lib", fast = "build/blic_lane/abstract/blic_lane_FF.lib" }

# MEMORIES
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous reset inputs; each reaches only its own domain's blic_reset_sync (u_core_reset and u_dist.u_reset_sync on clk, u_apb_reset on apb_pclk)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]*", "u_apb_reset.stage[1]*"]
reason = "each domain's synchronized reset is synchronized again into the other domain (u_core_reset_apb, u_apb_reset_core), so that a reset of one side restarts the other side's half of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_request*", "u_cdc.cfg_ack*", "u_cdc.snapshot_request_toggle*", "u_cdc.snapshot_ack*"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes, each through a two-stage blic_sync whose reset is the receiving side's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_held*"]
reason = "configuration word held on apb_pclk while the request is open; the core loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot*"]
reason = "counter snapshot held on clk after snapshot_take; the APB side loads it through a clock gate enabled by the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched after the floorplan; the lane chains pass straight to the ports"

# The locked limits add the specified SRAM power to each macro instance, and
# sign-off adds it to the fakeram Liberty's own 2.28 mW (1.345 pJ on each
# clock edge at 800 MHz and 0.13 mW of leakage), so the drop analysis is
# high by 2.28 mW per byte buffer. make check-ir holds the entries to the
# specified figures (doc/checks.rst).
[power]
mode = "func"
workload = "test=workload"

# APB bits that no register field takes
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word addressed, so paddr[1:0] is ignored, and no register field lies above bit 11, so writes of bits 12 to 31 are ignored"

# SPARES
# The spare cells go into free sites of the routed database, and only their
# tie nets are routed, so every cell, the clock tree and the pins stay as
# routed before them.
[frozen]
start = "build/blic/route/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare stage adds cells in free sites and routes their tie nets alone"
