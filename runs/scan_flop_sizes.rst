Scan flop sizes at the top
==========================

The scan swap gives every flop the SDFH of its synthesized drive, and the
flow's repairs may then size a scan flop up. In the release 1.1 layout 228
of the top's 3,779 scan flops stand above x1 (221 SDFHx2, 2 SDFHx3 and
5 SDFHx4). Counted in the stage databases, placement left 51 of them, the
clock tree stage 116 and global routing 228. Routing and the routed ECO
changed none. The largest group is ``u_dist.capture_data`` (100), the
rasterizer capture registers.

We checked each of them against its paths, and wrote a flow step that
takes back the sizes that timing does not need.

The build is the working build of the release 1.1 layout in ``build/blic``,
made from the layout inputs of commit ``fa8af5f``. Its stage sums list the
``fa8af5f`` contents of the flow settings, the shared procedures, the
repair hook and ``constraints/blic.sdc``. The databases read:

==============================  =================
file                            sha256 (first 12)
==============================  =================
``build/blic/final/blic.odb``   25a75ffe31c9
``build/blic/final/blic.spef``  1faf981918b4
``build/blic/route/6_grt.odb``  0eee2f44e2a2
==============================  =================

The check
---------

``scripts/scan_sizes.tcl`` runs from the checkout in a batch session of the
router, as a flow stage does, with both corners loaded and the final SPEF.
It takes its inputs from the environment::

  DESIGN=blic RESULTS=<folder> CORNER="SS FF"
  SOURCE_DB=build/blic/final/blic.odb SPEF=build/blic/final/blic.spef
  SDC=constraints/blic.sdc
  BLOCK_LEFS=build/blic_lane/abstract/blic_lane.lef
  BLOCK_LIBS=build/blic_lane/abstract/blic_lane_{corner}.lib

For every scan flop above x1 it writes a row of ``scan_sizes.tsv``: size,
threshold voltage, clock, fanout and output load, the worst setup slack at
SS to D, to SI and through QN, the same three with the flop swapped to x1
of its own threshold voltage, the output net's worst slew and load at x1
against the Liberty limits, and the hold slack on D at FF as built and at
x1. Each flop is swapped back before the next, and the script stops if the
design's worst slack or limit count has moved at the end. The extracted
wires stay as they are during a trial, so the smaller footprint's pin
offsets are not in the figures.

The bar is the flow's setup margin for the level, ``top(setup_margin)``,
which is 140 ps at the top. A flop needs its
size for setup when its worst slack through D, SI and QN at x1 is below the
margin and below its slack as built. It needs its size for slew or load when
at x1 its output net goes over 320 ps (the library's
``default_max_transition``) or over the x1 QN limit of 46.08 fF, or the
timer counts a new slew or capacitance violation anywhere.

The summary of the run on the release 1.1 top::

  setup margin 140 ps
  setup slack at SS before the trials 154.2 ps
  scan flops 3779
  above x1 228 (x2 221, x3 2, x4 5)
  need their size for setup 0
  need their size for slew or load 0
  need it for both 0
  need nothing 228
  no constrained path 0
  highest output slew at x1 263.6 ps
  below zero slack at x1 0

None of the 228 needs its size on the routed top.

- The closest is ``u_dist.capture_data[121]``, at 159.8 ps as x2 and
  158.5 ps at x1, 18.5 ps above the margin. Across the capture group the
  D paths lose at most 1.8 ps at x1.
- The largest loss is 51.6 ps on ``u_buf0.input_data[61]`` (QN into the
  byte buffer's SRAM), which keeps 824.0 ps.
- The highest slew at x1 is 263.6 ps on ``u_buf1.input_data[28]`` (x3,
  17.2 fF), 82% of the limit. No load at x1 comes above 17.2 fF.
- The lowest hold slack on D at FF is 17.1 ps as built and 16.7 ps at x1
  (``u_counters.snapshot[479]``).

The flow step
-------------

``flow/scan_sizes.tcl`` holds one procedure,
``shrink_scan_flops margin ?hold_margin?``, for a stage script to source. It
tries every scan flop above x1 at x1 of the same threshold voltage and
keeps it there unless the setup slack through its D, SI and QN, or the
design's worst setup slack, falls below both the margin and its value
before, or a slew or capacitance violation is added. With a hold margin
the worst hold slack through the same pins is held the same way. It prints
each flop that keeps its size with the reason, and the counts.

We tried it on a copy of ``6_grt.odb``, opened as the global routing stage
opens its stage (both corners, propagated clocks, the repair hook) with
``estimate_parasitics -global_routing``. Read back this way the copy gives
137.9 ps of setup slack at SS, where the stage reported 138.9 ps at its
end. After the procedure the parasitics were estimated again. The first
trial used the setup margin alone. The second also gave the hold margin of
4 ps, with the port capture clocks widened to 10 ps by ``widen_port_hold``
around the call, as the tree stage does for its hold repair. Power is
``report_power`` at SS with the timer's default activity. The lanes are
abstracts without power, so it covers the top's own cells and its SRAMs.

=============================  ============  ============  ==============
at global routing (estimates)  as saved      setup only    setup and hold
=============================  ============  ============  ==============
flops set to x1                              227           157
kept for setup                               1             1
kept for hold                                              70
setup WNS at SS                137.9 ps      137.9 ps      137.9 ps
hold WNS at SS                 -10.9 ps      -11.0 ps      -11.0 ps
hold WNS at FF                 -17.9 ps      -18.8 ps      -17.9 ps
hold TNS                       -135.1 ps     -142.6 ps     -134.4 ps
scan flop area                 1,381.16 um2  1,377.46 um2  1,378.63 um2
power, top at SS               15.3400 mW    15.3315 mW    15.3342 mW
power, sequential              2.3839 mW     2.3747 mW     2.3776 mW
=============================  ============  ============  ==============

The one flop kept for setup is ``u_dist.ready_q``, an SDFHx2 of SLVT, at
137.3 ps at x1 against 156.5 ps as built. The 70 kept for hold are 59
capture flops and 11 others.

We then ran the routing, routed ECO and finish stages unchanged on both
trial databases and on an untouched copy, in a scratch folder. The
untouched copy gave exactly the final figures of the build.

==============================  ===========  ===========  ==============
after finish (extracted)        as built     setup only   setup and hold
==============================  ===========  ===========  ==============
scan flops above x1             228          1            71
setup WNS at SS                 154.2 ps     153.4 ps     153.5 ps
hold WNS at SS                  15.9 ps      22.6 ps      15.4 ps
hold WNS at FF                  9.4 ps       11.2 ps      9.5 ps
hold buffers of the routed ECO  983          1,315        986
cells                           15,401       15,733       15,404
cell area                       2,414.9 um2  2,435.4 um2  2,412.6 um2
power, top at SS                15.3062 mW   15.3134 mW   15.2941 mW
==============================  ===========  ===========  ==============

With the setup margin alone the flops gave back 3.7 um2, but the routed
ECO put in 332 more hold buffers, so the top ended 20.5 um2 larger and
7 uW higher in power. We timed hold by endpoint on both routed databases
before the ECO with ``scripts/hold_gap.tcl``. The port-fed D pins
(``rast_data`` into ``u_dist.capture_data``, repaired to the 10 ps port
margin) lost 0.26 ps on average, and their total shortfall against the
margin grew from 623 to 670 ps, with 8 more endpoints under it. The routed
repair pays for that shortfall with many buffers on each path. The hold
margin keeps those flops at their size, and the step then saves 12 uW and
2.3 um2 with 3 more hold buffers and 0.7 ps less setup slack.

At 800 MHz the gain is small either way. If the step is used, we would call
it in the global routing stage right after its setup repair
(``repair_timing -setup``) and before ``detailed_placement``, inside the
incremental global route:

.. code-block:: tcl

  set port_clocks [widen_port_hold]
  shrink_scan_flops $level(setup_margin) $hold_margin
  restore_port_hold $port_clocks

That repair is the last that sizes scan flops up, its estimates are the
nearest to the extracted wires before routing, the incremental route that
follows takes the changed pins, and the routed ECO still repairs hold on
extracted wires. The stage's content sum must then list
``flow/scan_sizes.tcl``.

Bad inputs
----------

The script stops with a message and a non-zero exit in each of these runs:

- The floorplan database of the same build, which holds no scan flops:
  ``no scan flops (SDFHx*) in .../1_floorplan.odb``.
- The final SPEF cut off after 300 kB: ``cannot read the parasitics in
  .../truncated.spef``, after the timer's syntax error at the end of the
  file.
- The lane's final SPEF in place of the top's, which reads with warnings
  only: ``u_apb.apb_pslverr$_SDFF_PP0_/QN has no parasitics in
  .../blic_lane.spef``.

In the flow (release 1.2)
-------------------------

The procedure runs at the top of both grades in the global-route stage,
after setup repair, with the level's setup margin and the flow's hold margin
(``flow/global_route.tcl``). Its lines in the clean build of ``fd90d75``:

=========  ===========  ========  ===================  ==================  ====================
grade      above x1     to x1     kept for setup       kept for hold       scan flops above x1
                                                                           at the end
=========  ===========  ========  ===================  ==================  ====================
800 MHz    228          162       1                    65                  66
1 GHz      223          93        7                    123                 130
=========  ===========  ========  ===================  ==================  ====================

In the 800 MHz grade the procedure left setup at the top at +151.2 ps and
hold at +8.5 ps in sign-off, against +153.7 and +8.5 ps in release 1.1, and
the block's power outside the SRAMs at 12.211 mW (12.21 mW in 1.1). In the
1 GHz grade most of the flops kept above x1 are rasterizer capture flops
(``u_dist.capture_data``), whose input hold is short and which the
procedure keeps where x1 would lose more of it.

Not checked
-----------

- Sign-off was not run on the trial layouts, and their DRC, LVS and
  antennas were not checked. The figures above are the flow's own.
- Power uses the timer's default activity, not the sustained workload's.
- The lane's scan flops were not tried.
- The check's table was not made on the 1 GHz grade's release layout, only
  the procedure's own counts above.
- The table's rows (``scan_sizes.tsv``) stay in the run folder and are not
  kept in the repository.
