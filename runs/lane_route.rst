Lane from placement to GDS
==========================

These are the first three runs of ``blic_lane`` through the clock tree,
routing, fill and GDS (``make lane-gds lane-views``), each followed by a
whole sign-off run. Both start from the same netlist and placement flow,
with the inferred clock gates' test enables joined to ``scan_en``.

.. image:: lane_routed.png
   :width: 300

Clock tree
----------

The tree is built with clock wires estimated on M5, LVT buffers (BUFx16f at
the root, BUFx4 to BUFx12f below) and a skew bound of 35 ps. The five SRAM
clock pins are taken off the clock before the tree, because the tree builder
would otherwise give them a macro tree of their own. After the tree, setup
and hold are repaired with SS and FF loaded together (10 ps of setup margin,
12 ps of hold margin). The tree builder reported::

  CTS-0901  Latency 205.8 - 219.7 ps, skew 13.8 ps, largest slew at a register 36.0 ps, wire 7475 um
  CTS-0928  By the timer the registers of clk lie 55.1 ps apart, over all ways and edges, derates included.

The 55 ps includes the clock gates, which the tree reaches up to 77 ps
ahead of their flops. Hold repair in the tree stage added 465 buffers.

First run
---------

The first run hung each SRAM clock pin straight on the nearest leaf net that
drove flops. Sign-off found three faults that follow from that and from the
ports::

  fail macros: 2 of 209 macro inputs differ from the RTL: u_row3.u_ram/clk, u_coder.u_store.u_sram.u_ram/clk
  fail slew/func/TT: 87.331 ps (at most 60), u_input.run_flags[137]$_DFFE_PP_/CLK; 61 of 3857 pins over
  fail port_buffers: 3 ports meet logic with no buffer or pad between: code_hold, pix_valid, rst_n
  fail rule/M4.S.2: 50 of 'Min. horizontal spacing between M4 : 40nm' at (63.62, 48.20) ...

Two of the nearest leaves lay behind clock gates of the context table, so
two SRAMs took a gated clock. The SRAM clock pin (25 fF) on a BUFx4 leaf
with 19 flops gave 87 ps of slew at TT. The M4 markers stood on the SRAM
pin edges, because the GDS kept the LEF pins of the SRAMs, which the kit
draws no layout for.

We made three changes:

* Each SRAM gets a BUFx8 of its own (``sram_clock_buffer_N``), fed from the
  input net of the nearest leaf whose buffers lead back to the clock port
  through no clock gate. It therefore sits at the same depth as that leaf.
* The placement stage puts a buffer on every port that switches.
* The GDS leaves the SRAM cells empty, as the stock flow does, and sign-off
  takes them as black boxes with their LEF pins.

The lane's bench could not build in the first run, because the lane's
sign-off configuration had no entry for the top's ``fakeram_256x64``, which
the top-level bench instantiates. We added it.

The third run only keeps the port buffers from later repairs, because the
top's setup repair had taken one of its own out again as a plain buffer.

Results
-------

Flow figures are from the extracted wires at each corner with the flow SDC
(``scan_en`` free). Sign-off figures are over both modes and all corners.

==============================  ==============  ==============  ==============
figure                          first run       second run      third run
==============================  ==============  ==============  ==============
flow setup WNS, SS              +63.6 ps        +37.1 ps        +75.5 ps
flow hold WNS, FF               +12.1 ps        +12.0 ps        +9.9 ps
sign-off setup slack            +82.6 ps        +45.0 ps        +104.4 ps
sign-off hold slack             +11.7 ps        +11.1 ps        +9.5 ps
global route overflow           0               0               0
router markers                  0               0               0
sign-off DRC, judged rules      50 (M4.S.2)     0               0
cell area (sign-off)            2,813.5 um2     2,806.7 um2     2,786.1 um2
utilization (cells and macros)  57.6%           57.5%           57.2%
SLVT share                      1.3%            0.4%            2.2%
wire length                     115,160 um      114,066 um      112,830 um
sign-off verdict                FAIL, 14        FAIL, 3         FAIL, 1
==============================  ==============  ==============  ==============

The worst setup path of the second run is the coder's state loop
(``u_coder.s1_state[1]`` to ``u_coder.u_interval.interval[13]``, +37.1 ps
in the flow). In the third run the flow's worst is ``scan_en`` into a
context table clock gate (+75.5 ps), and every register-to-register path
has more than that. Sign-off failures of each run are listed in
``signoff.rst``.

Global routing left no overflow. Up to sixty gcell edges took up to 62
tracks of the reserve that the layer adjustments keep back, and the tightest
spot (near 38, 41 um) is in the context table at 105% of what the router can
fill. The router ended with no marker in every run.

Not checked here
----------------

The ECO stage found no routed miss in any lane run and changed nothing, so its
repair path has not been exercised on the lane. The SRAM timing rests on
their typical-only views with a 10% derate, so all slack figures are
estimates. The sign-off DRC deck runs on 36 of the die's 88 windows.
