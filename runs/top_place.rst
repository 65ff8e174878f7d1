Top through placement
=====================

The top ``blic`` was placed with the placed lane's abstract (LEF and the SS
timing view), to see whether the outline and the band hold up and what the
top's own paths need (``make top-place``).

.. image:: top_placed.png
   :width: 600

Floorplan
---------

The outline follows from the lane: four lanes of 73.01 x 108.54 um, 10 um
channels, 5 um strips at the east and west ends and a 50 um band give a die
of 334.37 x 162.00 um, against the plan's 336 x 166. The channels and strips
have hard placement blockages, which removed 2,224 row pieces shorter than
14 um. The byte buffers stand at the east end of the band in two pairs, back
to back, so that each pin edge faces logic. Rasterizer pins are on the west
edge and link pins on the east edge within the band, the rest on the south
edge. The grid (M5 over the band, M6 and M7 over the die, 78 nm cut pitch
from M5 up) joined every lane's M5 straps and passed ``check_power_grid``.

The scan swap kept the eight flops of the four ``blic_sync`` instances in
``u_cdc`` out of the chains. Chain 16 holds the 636 flops on ``apb_pclk`` and
chains 17 to 19 the 3,100 flops on ``clk``.

scan_en into the lanes
----------------------

The first run missed by half a cycle, on ``scan_en`` into the lanes::

  -497.396 scan_en -> u_lane0 (scan_en pin, setup 481 ps in the lane's view)
  -445.694 scan_en -> u_lane1
  -113.854 u_framer.item_data[1] -> u_framer.u_crc.crc[27]

The tree had clustered each lane's ``scan_en`` pin with flops near the lane's
origin, because a block was sorted by its origin, and its nets were fixed, so
repair could not buffer the long branch (426 ps of slew at the pin). The
lane's own tree had fixed nets as well, and its view asked 481 ps of setup at
the pin.

We now leave block pins on the port's net for repair to buffer, and fix only
the tree's buffers, not its nets. In the view of a lane placed with that
change, ``scan_en`` needs 336 ps of setup, and the top met::

  20.030 scan_en -> u_lane3 (setup 336 ps in the lane's view)
  71.720 u_framer.item_header -> u_framer.u_crc.crc[17]

=======================  ============  ============  ============
figure                   first run     second run    fourth run
=======================  ============  ============  ============
setup WNS                -497.4 ps     +20.0 ps      +80.2 ps
setup TNS                -6,683.2 ps   0             0
worst path               scan_en into  scan_en into  scan_en into
                         u_lane0       u_lane3       u_lane0
CRC path                 -113.9 ps     +71.7 ps      (not kept)
hold WNS, ideal clock    -1.7 ps       -2.6 ps       +4.8 ps
utilization of the core  69.30%        69.26%        69.40%
=======================  ============  ============  ============

A third run, with repairs kept off the smallest cell sizes as in synthesis,
missed by 1.9 ps on ``scan_en`` into ``u_lane3``, the lane furthest from the
``scan_en`` pin in the west third of the south edge. We moved that pin to the
centre of the south edge, among the clock and APB pins, and the fourth run met
with +80.2 ps (worst path ``scan_en`` into ``u_lane0``, then ``u_lane3`` to
``scan_out[15]`` at +89.4 ps).

The top netlist was synthesized again between the runs, as the RTL was
still landing, so the CRC figure moved for reasons besides the flow. In the
sign-off modes ``scan_en`` is held by case analysis, so these paths only bind
in the flow, whose SDC gives ``scan_en`` a 625 ps input delay.

Not checked here
----------------

The lane's view is of the placed lane with ideal clocks, so the top's paths
into and out of the lanes are estimates until the routed lane's views exist.
Hold is not repaired, and nothing was routed.
