Port register clocks across both levels
=======================================

``make check-port-clocks`` gathers every register that takes or drives a top
port or a lane pin, flat across the top and its four lanes, and holds each
one's late clock arrival to 5% of the period (62.5 ps) around their mean.
On the routed layouts of 8e38ab4 the 1,097 ``clk`` registers spread
77.4 ps at SS, 57.9 ps at TT and 47.4 ps at FF, so the check failed.
Sign-off's own port skew read 11.7 ps at the top and 12.5 ps in the lane,
because it counts each level's own registers alone and no clock gate.

Diagnosis
---------

We split the check's arrivals (``build/checks/flat/*/port_arrivals.txt``)
by level and unit, and read the lanes' clock pin arrivals in a flat session
of our own. At SS, with a mean of 315.3 ps:

============================================  =========  ================
registers                                     count      arrival (ps)
============================================  =========  ================
framer clock gates (ICGx1, enable from port)  8          237.9 to 246.0
other top port registers                      645        297.4 to 319.4
lane 0 to 2 pins, input, control and coder    3 x 41     310.6 to 316.6
lane 0 to 2 pins, packer                      3 x 70     313.8 to 341.2
lane 3 pins                                   111        322.9 to 349.9
============================================  =========  ================

Three causes stand out:

- Edge against edge. ``link_ready`` reaches the enables of eight framer
  clock gates, so the check counts them as port registers. The tree
  balances only the registers behind a gate, and puts a buffer
  (``clkbuf_0_u_framer_*``) between the ICGx1 and its 16 registers, so each
  gate saw the clock 60 to 70 ps ahead of them. These gates set the
  failing offset of -77.4 ps.
- Top against lane. The lanes' clock pins arrived at 122.5 to 125.6 ps. The
  top's tree balances a lane at the middle of its view's shortest and
  longest clock path (156.8 and 198.9 ps at SS), which is the mean over all
  the lane's registers. The lane's pin registers arrive 196.9 ps after the
  lane's clock pin on average, 17 ps later than that middle, and the 70
  packer registers behind clock gates later still, so the lanes' pin
  registers sat 13 to 35 ps after the top's.
- Lane against lane. Lane 3's clock pin arrived 3 ps after the others and
  with a slower edge, which put its registers about 9 ps later.

TT and FF show the same pattern, scaled down.

Attempts
--------

Each attempt was judged on the tree stage of the top first, with placement
parasitics, and the promising ones through routing.

#. The framer's gates as leaf gates of the tree, so that they drive their
   registers directly. As ICGx1 in place, the edge at their registers was
   344 ps (over the 320 ps Liberty limit). Upsized to ICGx4 and moved to the
   middle of their registers, the edge was 55 ps, but the tree then
   balanced the gate itself, and its registers came 45 to 50 ps late.
#. The same leaf gates fed from the net ahead of their leaf buffer, routed
   to the end. The gates then came 41 to 77 ps early and the check failed
   at 76.7 ps (SS), while the other 1,089 registers stayed within 21.4 ps.
#. The same with a buffer of their own on that net (BUFx4, BUFx8 or
   BUFx12f). The gates still came 29 to 62 ps early at the tree stage, so
   this was not routed.
#. A latency on the gates' clock pins for the tree builder to build as
   skew. It builds latencies at register pins only, and left the 128
   registers behind the gates timed as ideal (CTS-0940), so it was dropped.
#. Kept: the gates stay as synthesized, and the registers behind a port-fed
   gate are asked for 32 ps of latency, which the tree builds as skew
   (``port_gate_lag`` in ``flow/settings.tcl``). The builder reports::

     [INFO CTS-0941] The latencies asked for at the registers of clk span 32.0 ps.
     The tree is off by up to -9.3 ps (u_dist.pix_data\[70\]$_DFF_P_/CLK).

For the lanes, ``flow/abstract.tcl`` now measures the pin registers' mean
clock arrival in each view's session and shifts the view's clock tree path
tables so that their middle at a sharp edge equals it: by +12.7 ps at SS,
+9.2 ps at TT and +6.7 ps at FF. The top's tree then balances the lanes'
pin registers, not the mean of all their registers, against its own.

Results
-------

The check ran on the netlists and parasitics of the sign-off timing runs of
the final layouts (``build/flow_checks/lane_timing`` and ``top_timing``)::

  PORT CLOCKS PASS: clk SS insertion 343.1 ps, 1097 registers within 42.3 ps;
  clk TT insertion 256.1 ps, 1097 registers within 29.0 ps; clk FF insertion
  207.6 ps, 1097 registers within 22.6 ps; ...

==============================  ==============  ==============
figure                          8e38ab4         final
==============================  ==============  ==============
check, SS                       77.4 ps         42.3 ps
check, TT                       57.9 ps         29.0 ps
check, FF                       47.4 ps         22.6 ps
mean insertion, SS              315.3 ps        343.1 ps
framer gates, SS                -77.4 to -69.3  -32.7 to -24.9
framer gated registers, SS      -6 to +4        up to +42.3
lane pin registers, SS          -4.7 to +34.6   -16.5 to +3.6
sign-off port skew, top         11.7 ps         33.4 ps
sign-off port skew, lane        12.5 ps         5.4 ps
sign-off clock latency, top     284.0 ps        323.4 ps
==============================  ==============  ==============

Offsets are from the check's mean at SS. The two ends are now the framer's
gates and their own registers, 33 and 42 ps either side of the mean. The
lanes' pin registers lie within 17 ps of it.

The top's own registers now arrive about 40 ps later than on 8e38ab4
(sign-off's latency above), while the lanes' clock pins arrive about 15 ps
earlier. A further run built the lanes' pin registers 20 ps early inside
the lane, so that the views needed a shift of -10.6 ps instead of
+12.7 ps at SS. The top's tree kept the same latency (135 to 381 ps), so
the view shift is not what made it deeper, and the cause is not isolated.
That run put the lanes' pin registers 12 to 25 ps early against the top's
and kept 1,828 hold cells at the top, so it was dropped.

Sign-off's port skew at the top rose to 33.4 ps, because it counts the
framer's gated registers and not their gates. It stays within the 62.5 ps
limit.

Not checked
-----------

Only sign-off's timing group ran on the final layouts (``--only timing``
at each level), not the whole command, so the levels check, power, drop,
DRC and LVS were not rerun. Attempts 1, 3 and 4 were judged on placement
parasitics only.
