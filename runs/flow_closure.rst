Rebuild on the frozen outline
=============================

Both levels were rebuilt through GDS and the lane's views
(``make lane-gds lane-views top-gds THREADS=8 CPUS=7-14``) with the flow of
this change: the frozen outline as fixed settings, scan flops that repair
may size, the port register clocks of ``port_clocks.rst`` and the hold
repair of ``top_hold.rst``. Both outlines are unchanged::

  build/blic_lane/final/blic_lane.def: DIEAREA ( 0 0 ) ( 75222 111780 ) ;
  build/blic/final/blic.def: DIEAREA ( 0 0 ) ( 343440 164160 ) ;

The lane floorplan foretold 53.9% after routing from the netlist, and the
routed lane holds 53.77% (cells and taps with the macros over the core).
In the lane, global routing left 9 gcell edges over their reserved
capacity, all with free tracks. At the top it left one gcell edge with
more wires than free tracks (at 240.5, 26.2 um, by the byte buffers), which
detailed routing resolved. Detailed routing and the ECO ended with no
violation and no marker at either level.

Scan flops
----------

The lane's worst setup path was launched by
``u_coder.u_code.high_shift[0]``, an SDFHx1 with 25 loads and 153 ps of
slew at SS, because synthesis mapped it to DFFHQNx1 and the flow's
``dont_use`` list barred every SDF cell from repair. The list now bars only
SDFL, so repair may size a scan flop within its own kind. That flop is now
an SDFHx2. Repair took 45 of the lane's 3,857 scan flops and 591 of the
top's 3,779 to x2 to x4, where 8e38ab4 had 4 and 3.

Worst paths
-----------

From sign-off's timing group on the final layouts
(``signoff run ... --only timing --out build/flow_checks/{lane,top}_timing``):

=====  =====  ========  ==================================================  =========
level  check  corner    path                                                slack
=====  =====  ========  ==================================================  =========
lane   setup  SS        ``u_coder.u_code.high_carry`` to ``final_byte[2]``  +44.6 ps
lane   hold   FF        ``u_decision.seq_two_msb[6]`` to ``u_template``     +10.2 ps
                        ``.entry[224]/SI`` (shift path)
top    setup  SS        ``scan_in[15]`` to ``u_lane3/scan_in[3]``           +149.1 ps
top    hold   FF        ``u_buf2.input_data[49]`` to the byte buffer's      +4.4 ps
                        ``wd_in[49]``
=====  =====  ========  ==================================================  =========

The lane's setup path is now a chain of 23 gates in the code loop, behind
a launch edge of 53 ps, so it is set by logic. Its flow reading was
+33.3 ps. The top's flow reports a worst setup of +25.6 ps from ``scan_en``
into the SE pins of ``u_cdc``, which sign-off does not time in the
functional mode, where ``scan_en`` is held at 0.

Results
-------

============================  ================  ================
figure                        8e38ab4           final
============================  ================  ================
lane setup, SS (sign-off)     +48.1 ps          +44.6 ps
lane hold, FF (sign-off)      +11.1 ps          +10.2 ps
lane utilization              53.91%            53.77%
lane placed cells             16,023            15,943
lane hold cells               492               473
top setup, SS (sign-off)      +119.5 ps         +149.1 ps
top hold, FF (sign-off)       +7.5 ps           +4.4 ps
top placed cells              17,572            17,139
top hold cells                2,225             1,607
port clocks, SS, TT, FF (ps)  77.4, 57.9, 47.4  42.3, 29.0, 22.6
flat setup SS, hold FF (ps)   +46.9, +11.1      +42.5, +4.5
============================  ================  ================

The project's checks ran on the netlists and parasitics of those timing
runs (``make check-port-clocks check-flat`` with ``SIGNOFF_LANE`` and
``SIGNOFF_TOP`` set to them), and ``make check-layout`` and
``make floorplan-check`` passed on the same layouts::

  PORT CLOCKS PASS: clk SS insertion 343.1 ps, 1097 registers within 42.3 ps; ...
  FLAT TIMING PASS: setup SS func +42.5 ps, setup SS shift +919.5 ps, hold FF func +4.5 ps,
  hold FF shift +4.5 ps (extracted parasitics, propagated clocks)
  LAYOUT TARGETS PASS: lane utilization 53.77% of a 73.06 x 109.62 um core, target 54 +/- 2

Not checked
-----------

No whole sign-off run was made on these layouts. The lane's timing group
passed (8 checks), and so did the top's, and the top's power check passed
on its own (``top_power``, see ``top_hold.rst``). A first top run that also
took the levels check failed it, because no whole lane run has judged this
GDS. The lane's power, drop, DRC, LVS, the benches and the scan shift
check were not rerun. The SRAM figures rest on typical-only views.
