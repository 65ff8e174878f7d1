Floorplan, power and clocking
=============================

The lane is hardened once and placed four times in a row along the north of
the die. A band along the south holds the top's own logic in the order of its
data flow, from the rasterizer pins in the west to the link pins in the east.
The sizes below are derived from the first synthesis and placement, not from
the plan's estimates, and they set the die outline.

Lane
----

The lane's core is sized for 54% utilization of cells, taps and macros in
the routed lane. The clock tree, hold buffers and repair come after the
floorplan, so the core allows for 10% more cell area than synthesis and the
scan swap give. The allowance is the growth seen in an earlier routed lane
on a core sized without it (2,533 um2 estimated, 2,786 um2 routed, 57.2%).

===========================  ==========  =======================================
item                         area (um2)  source
===========================  ==========  =======================================
cells after synthesis        2,252       lane synthesis, 14,109 cells
scan swap (DFFHQN to SDFH)   281         3,857 flops
clock tree and repair        253         10% of the two lines above
taps                         47          floorplan estimate
row SRAMs, 4 x fakeram7      1,404       4 x 351 um2
context SRAM, fakeram7       88          64x28
total after routing          4,325
core at 54%                  8,009       73.06 x 109.62 um
===========================  ==========  =======================================

With a 1.08 um ring on each side the lane outline is 75.22 x 111.78 um
(the core is 1,353 sites of 0.054 um and 406 rows, 73.062 x 109.62 um). The
outline is frozen with the RTL, so the core sizes stand as fixed values in
the flow's settings and are no longer computed from the netlist. The
floorplan still foretells the routed utilization as sign-off counts it
(cells and taps with the macros, over the core), from the netlist's cells,
their scan twins, the 10% allowance and the taps it has placed, and stops
when that falls outside 50 to 56%. The current netlist gives 53.9%. The
height is 1.5 times the width, so that two row SRAMs stand on each long edge
with their pins facing the centre and the logic between them. The context
SRAM sits on the east edge below them, next to the coder. All 123 signal pins
are on the south edge on M5, the pixel pins at the west end and the code pins
at the east end, facing the band. The lane routes on M1 to M5. Its grid has
M1 and M2 rails and M5 straps, which are also its supply pins.

Placement adds repair buffers and the ``scan_en`` tree, and the placed lane
holds 16,286 cells at 51.8%. The routed lane holds 17,166 cells at 53.8%.

Top
---

====================  ==========  ==============================================
item                  size (um)   derivation
====================  ==========  ==============================================
lanes                 4 x 75.22   four lane outlines in a row
channels              3 x 10      between the lanes, wires only
edge strips           2 x 5       west and east of the outer lanes, wires only
die width             343.44      sum of the above and the core ring
band                  50          south strip for the top's logic and buffers
die height            164.16      lane height, band and ring
====================  ==========  ==============================================

The die is frozen with the RTL, so the flow's settings hold its core of
341.28 x 162.00 um as fixed values, and the floorplan stops if the lanes,
channels, strips and band above no longer fit in it. The die is 2.09 times
as wide as tall. The channels and the edge strips carry
wires only and have hard placement blockages, because rows shorter than 14 um
beside a macro get no tap (DR-11). The channels are 10 um, which the lane
origins' 0.432 um step turns into 9.88 to 10.32 um, inside the 12 um limit.

In the band the distributor stands at the west end behind the rasterizer
pins, the pixel bus runs east under the lanes' south edges, the counters and
APB registers sit at the south centre, and the four 256x64 byte buffers stand
at the east end in two back-to-back pairs with the framer and the link pins.
APB, clocks, resets and scan pins are on the south edge, with ``scan_en`` at
its centre so that its tree reaches the four lanes evenly.

The top routes to M7. Its grid adds M6 and M7 straps over the whole die,
joins each lane's M5 straps from M6, and gives the band M5 straps of its own,
because M6 runs parallel to the band's rails.

Power
-----

The static IR-drop limit of 2% is shared as 1% for the lane and 1% for the
top, because the drops add. The SRAM power that the analysis uses, and how
``check-ir`` holds it to the specified figures, is set out once in
``doc/checks.rst`` (IR-drop split). The analysis is high by the fakeram
Liberty's own 2.28 mW per macro, 11.4 mW in a lane and 9.1 mW at the top
(DR-10).

Clocking
--------

``clk`` reaches every lane through its south-edge pin and the top's tree.
The lane's tree drives about 1,000 free-running flops, 330 ICG cells and
five SRAM clock pins, and the ICG cells drive the other 2,860 flops
directly, with no buffer behind them. ``apb_pclk`` drives only the APB registers, its half of ``blic_cdc`` and
its reset synchronizer at the south centre. Port registers at the west, east
and south edges, and the lanes' pin registers with the top's registers on
the other side of each lane pin, must see the clock within 5% of the period
(62.5 ps) of their mean arrival.

The top's tree balances a lane at the middle of its view's shortest and
longest clock path. Each view is therefore written with both paths shifted
so that their middle is the mean arrival of the lane's pin registers (about
197 ps at SS after the lane's clock pin), not of all its registers, and
the pin registers meet the top's own.

A clock gate drives its registers directly wherever one of the ICG sizes
can carry their pins and wire within 50 ps at SS. The gate is then sized
for that load, so it runs ahead of its registers by its own delay only.
Both levels' trees aim at 60 ps at SS, which is about 45 ps at TT against
sign-off's 60 ps. Gates whose registers spread too far keep a small tree
behind them.

The framer's clock gates take ``link_ready`` into their enables, so they
count as port registers. As leaves of the tree they run about 40 ps ahead
of the registers they drive, and the two lie on either side of the mean
with no latency asked of the tree. In release 1.0 each such gate had a
buffer behind it, and its registers were asked for 32 ps of latency, which
the tree builder met by building the whole tree about 26 ps later
(``runs/recovery_1_1.rst``).

1 GHz grade
-----------

The grade is a drop-in part, so its lane and top keep the 800 MHz outline,
core, pins, lane origins, channels, band, grid and layers exactly. Its
targets follow from the same derivations:

============================  ==========================  ==========================
target                        800 MHz grade               1 GHz grade
============================  ==========================  ==========================
lane outline                  75.22 x 111.78 um           same
top outline                   343.44 x 164.16 um          same
lane utilization              54% +/- 2                   54% +/- 2
channels between lanes        at most 12 um               at most 12 um
SLVT share of the block       at most 32%                 at most 32%
static drop, lane and top     1% each                     1% each
port-register clock spread    62.5 ps (5% of 1.25 ns)     50 ps (5% of 1.0 ns)
============================  ==========================  ==========================

The lane synthesized at 1.0 ns has 173 more cells than at 1.25 ns and
routes at about 53% in the same core, inside the window. Dynamic power
rises with the clock, about 25%, and with it the drop. The grade's drop
analysis takes the SRAMs at the specified power scaled to 1 GHz.

Three layout settings differ in the grade (``flow/settings.tcl``, SPEED
GRADE). The leaf clock gates are LVT. The rasterizer capture registers are
held in a region 60 to 100 um east of the west pins in the band, take their
clock through RVT buffers that the tree places as it does the leaf gates,
and their port buffers are BUFx6f. The top's repairs buffer in SLVT. The
record of these choices is ``runs/speed_grade.rst``.

From release 1.3 every net of the rasterizer paths, from the west pins to
the capture registers and in front of ``rast_ready``, is routed with twice
the spacing on M2 and M3 and four times on M4 to M7, against coupling to
the bus's own bits and to the long nets beside it (``runs/coupling.rst``).
At its densest cut, 10 um from the pins, 131 of these nets cross the band,
and a spaced net and its gap take about three tracks. M4 alone offers 999
free tracks there and M6 another 429, so the rule costs the band no
routing layer.

Spare cells
-----------

Spare groups go into free sites of each level's routed database, after the
routed ECO stage and before fill, so that the layout they join stays as it
was. The lane's grid is 10 um over ``u_template`` and ``u_context`` and
20 um elsewhere, with the coarse points at 15, 35 and 55 um between the
SRAM columns. The top's grid is 20 um along the band. A spare keeps three
sites and one M2 track clear of the routed wires on M1 and M2, and a cell of
the t4 set five sites and 1.5 tracks, so that a metal-only edit can reach
its pins. The spares add about 25 um2 and 0.3 points of utilization a lane
(52.95% at 800 MHz, 53.53% at 1 GHz). The top is laid out against views of
the lane without its spares, which are those of release 1.3.
