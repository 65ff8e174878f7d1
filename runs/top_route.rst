Top from placement to GDS
=========================

These are the first runs of ``blic`` through the clock tree, routing, fill
and GDS (``make top-gds``), on the views of the routed lane. The four lanes
stand as placed before, over the band, and the top routes on M2 to M7.

.. image:: top_routed.png
   :width: 600

Clock tree
----------

The top uses the lane's clock tree settings. Each lane's Liberty view gives
the latency inside the lane as ``max_clock_tree_path`` (238 to 275 ps at
SS over its slew range), and the tree builder balances the top's registers
against it. The lanes' clock pins are therefore reached first and the top's
own flops later::

  CTS-0901  Latency 117.3 - 340.4 ps, skew 223.1 ps, largest slew at a register 35.8 ps   (clk, lane pins to top flops)
  CTS-0912  The tree of clk has a skew of 23.8 ps, and routing may add 25.7 ps.
  CTS-0901  Latency 172.5 - 175.7 ps, skew 3.2 ps                                        (apb_pclk)

The 223 ps spread is the lanes' own latency, which the tree adds on top of
117 ps at their pins. The four byte buffers get their own clock buffers
beside a free-running leaf, as in the lane. These figures are from the
second run. Hold repair added about 2,100 buffers in the tree and global
route stages of that run and about 3,200 in the third, because the margin of
12 ps applies at FF to every endpoint.

First run
---------

The first run took the lane views of the first lane run, and its byte
buffers hung straight on register leaves. It routed clean, but the flow's
own SDC left a setup miss after the routed ECO::

  setup_wns_SS_ps -16.2
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_cdc.snapshot_apb[275]$_DFF_P_ (clocked by apb_pclk)

This path only exists in the flow SDC, where ``scan_en`` is free and has an
input delay of 625 ps from the mean clock arrival (about 400 ps at the top,
because of the lanes' latency). It is caught by the 1,250 ps bound on
crossings from ``clk`` to ``apb_pclk``. Both sign-off modes hold ``scan_en``
by case analysis, so it does not bind there. The routed ECO found hold
misses of -2.7 ps at FF and repaired them to +15.1 ps.

Second run
----------

The second run took the views of the second lane run, its own port buffers
and the SRAM clock buffers at the byte buffers. With a buffer at the
``scan_en`` port the flow's worst path met again (+25.7 ps at SS, +9.9 ps of
hold at FF), and the routed ECO found nothing to repair. Its whole sign-off
run failed on three items::

  fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[12] ...
  fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[4]
  fail drop/VDD: 1.7273 % (at most 1), 12.1 mV at u_lane2 (206.808, 106.11)
  fail drop/VSS: 1.9856 % (at most 1), 13.9 mV at u_lane1 (123.672, 106.107)

Setup repair had taken the port buffer of ``apb_paddr[4]`` out again as a
plain buffer. The drop sits at the lanes, where the analysis takes each
lane's current (its own run's 23.2 mW) through the top's M6 straps that
cross the lane's M5 pins. The unread inputs are bits of the APB address and
write data that the register block does not decode. They need an entry
under ``[[allow]]`` in the top's sign-off configuration, which the layout
cannot give.

Third run
---------

For the third run the port buffers are kept from repair at both levels, the
lanes were rebuilt with that change, and the top's M6 straps run at a
quarter (1.35 um) and its M7 straps at half (5.4 um) of their former pitch.
The top's sign-off configuration now lists the unread APB bits with their
reason. The flow's worst setup path after
routing is again the ``scan_en`` crossing into ``u_cdc.snapshot_apb``
(-2.6 ps), which sign-off does not time, and the routed ECO could not close
it. Sign-off then read a static drop of 0.82% on VDD and 0.78% on VSS, and
the run ended open only on the lane's own open row (``signoff.rst``).

Results
-------

Flow figures are from the extracted wires with the flow SDC, in which
``scan_en`` is free. Sign-off figures are over both modes and all corners.

==============================  ==============  ==============  ==============
figure                          first run       second run      third run
==============================  ==============  ==============  ==============
flow setup WNS, SS              -16.2 ps        +25.7 ps        +9.7 ps
flow hold WNS, FF               +15.1 ps        +9.9 ps         +11.6 ps
sign-off setup slack            (not run)       +138.4 ps       +123.5 ps
sign-off hold slack             (not run)       +2.1 ps         +11.0 ps
global route overflow           0               0               0
router markers                  0               0               0
sign-off DRC, judged rules      (not run)       0               0
sign-off static drop, VDD/VSS   (not run)       1.73% / 1.99%   0.82% / 0.78%
cell area (flow)                (not kept)      2,694.0 um2     2,731.3 um2
utilization of the core         (not kept)      70.06%          70.13%
sign-off verdict                (not run)       FAIL, 3         OPEN, 1
==============================  ==============  ==============  ==============

Setup in the first run and the flow's figure in the third are the
``scan_en`` crossing named above. The top's sign-off worst setup path is the
rasterizer input (``rast_data[126]`` into ``u_dist.capture_data[126]``), and
its worst hold path is ``scan_in[17]`` into a counter's scan input at FF.

Not checked here
----------------

The lanes are timed through their Liberty views, not flat, so paths inside
the lanes are not part of the top's figures. The byte buffers' timing and
power rest on a typical-only view, so those figures are estimates.
