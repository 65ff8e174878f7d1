Clock network and inserted-cell recovery (release 1.1)
======================================================

Release 1.0 (the build of commit ``31c06b9``) spent most of the block's
non-SRAM power in its clock network and free-running flops, and its top
placed 17,139 cells around 11,584 synthesized ones. Release 1.1 recovers
both without giving away a target. The power tables by group come from
``scripts/power_groups.py`` on sign-off's per-instance power at TT on the
workload (``power_groups_1_0.rst`` and ``power_groups_1_1.rst``).

Aims and results
----------------

The figures come from the clean build of commit ``fa8af5f`` and its
sign-off runs (``release.rst``).

==========================================  ==================  ==================
figure                                      1.0                 1.1
==========================================  ==================  ==================
block, non-SRAM power (aim -10%)            14.48 mW            12.21 mW (-15.6%)
lane, non-SRAM power                        2.81 mW             2.48 mW
top's own cells, non-SRAM power             3.24 mW             2.28 mW
top placed cells (aim at most 15,000)       17,139              13,922
lane placed cells                           15,943              15,631
setup slack at SS, lane / top               +44.6 / +149.1 ps   +82.5 / +153.7 ps
hold slack at FF, lane / top                +10.2 / +4.4 ps     +10.9 / +8.5 ps
flat timing, setup SS / hold FF             +42.5 / +4.5 ps     +69.7 / +8.5 ps
port-register clocks, clk at SS             42.3 ps             58.1 ps (limit 62.5)
lane utilization                            53.77%              52.64% (54 +/- 2)
==========================================  ==================  ==================

No slack fell, so the 5 ps allowance was not used. The block's SRAM power
(an estimate) did not change.

Lane clock tree
---------------

The 1.0 lane tree had 461 buffers for 3,857 flops, 330 clock gates and five
SRAM clock pins, at 205 to 215 ps of latency at the tree stage. 313 of the
buffers were one BUFx16f behind each clock gate, most of them driving the
seven state flops of one context (17 more gates had two levels). The tree
builder builds a tree on every gated net, and its root takes the cell named
as the main root. The leaves aimed at 37.5 ps, the libraries' own pace,
which no ICGx1 meets into seven flops, and at most 24 pins. The trunk from
the south pin to the 120 leaves was 28 buffers.

We tried each cause alone at the tree stage, on the same placement, with
the power of the stage's database at TT on the 1.0 workload's activity
(clock pins left to the timer):

=======================================  =======  ============  =========  ==========
tree stage                               buffers  latency (ps)  slew (ps)  lane mW
=======================================  =======  ============  =========  ==========
1.0 flow                                 461      205 to 215    42.6       2.85
aim 60 ps                                406      205 to 230    59.0       2.68
aim 60 ps, 32 pins a leaf                417      210 to 227    59.2       2.68
aim 60 ps, small root buffers allowed    404      198 to 217    59.7       2.59
gates as leaves, ICGx1 as synthesized    89       199 to 232    205.9      2.64
gates as leaves, sized by fanout         69       191 to 210    61.3       2.50
=======================================  =======  ============  =========  ==========

The kept tree makes each clock gate a leaf of the tree wherever an ICG size
carries its registers within 50 ps at SS (``clock_gate_sizes`` in
``flow/settings.tcl``, ICGx1 to ICGx5 by the load of the clock pins and
0.2 fF for each micron of the pins' span), aims at 60 ps, and lets the
roots take small buffers. A first version sized the gates by fanout; a
second took the net's capacitance before the tree, which has no wire yet,
and put one top gate at 315 ps of slew, so the span now stands for the
wire. In the routed lane all 330 gates drive their flops directly, the tree
has 64 buffers and 183.7 to 203.2 ps of latency, and sign-off reads 42.3 ps
of clock slew at TT (limit 60).

Top clock tree
--------------

The 1.0 top tree was about 40 ps deeper than that of ``8e38ab4``
(``port_clocks.rst``). We isolated it at the tree stage on one placement,
with the mean arrival of the port registers at SS that the SDC computes:

======================================================  ==============  ===========
tree stage, same placement                              mean at SS      apb_pclk
======================================================  ==============  ===========
1.1 gates, framer registers asked for 32 ps             345.1 ps        196 to 236
1.1 gates, no latency asked                             318.7 ps        159 to 176
framer gates as leaves too, no latency asked            301.1 ps        162 to 169
======================================================  ==============  ===========

The 32 ps that the framer's 128 registers behind port-fed gates asked for
were built by delaying the whole tree, ``apb_pclk``'s too, by about 26 ps.
With the gates as leaves a gate runs ahead of its registers only by its own
delay, so the lag is dropped. Sign-off's clock latency at SS fell from
323.4 to 277.5 ps in the released build.

The link's output registers did not fit that. Synthesis gated them in
groups of six on ``link_ready``, and two of those groups spread over 90 um
along the east edge, so their gates kept a tree and came 113 ps ahead of
the mean. The port-register check failed at 113.0 ps::

  PORT CLOCKS FAIL: clk SS insertion 330.5 ps, 1111 registers within 113.0 ps; ...

The link registers now keep their enable multiplexers (``tools/synth.tcl``),
and the check passes at 58.1 ps against 62.5. The framer's remaining eleven
port-fed gates are the early end, 50 to 58 ps ahead of the mean, which
leaves the check less room than in 1.0 (42.3 ps).

Top buffering
-------------

``top_buffering.rst`` lists the nets of the inserted cells. Two causes made
most of them:

- Global-route repair inserted 1,874 buffers in 1,769 nets. The router
  had flagged 1,916 nets into or over blocks (the lanes and the byte
  buffers' SRAMs) for a cure against switching neighbours, and reported no
  slew, capacitance or fanout violation. No Liberty, constraint or sign-off
  limit asks for that cure, and most of its buffers sat on short nets in
  the band. It is now turned off (``tools/hooks/repair_limits.tcl``), and
  global-route repair puts in 34 cells in all buffers, for nets that meet their
  limits too narrowly for what routing may add.
- The flow's SDC gave ``scan_en`` 625 ps like the other ports, and its
  paths to 3,800 scan enables across the die were the flow's worst from
  placement on. Setup repair rebuffered the scan-enable tree, resized
  and remapped around it and upsized 591 scan flops. Sign-off holds
  ``scan_en`` constant in both modes, and it changes only with the clocks
  stopped or at the shift period, so the flow now lets it take the whole
  period (``constraints/blic.sdc``), while the functional mode keeps the
  625 ps budget. The placement stage then starts from a met clock, and the
  upsized scan flops fall from 591 to 228 (221 SDFHx2, 2 SDFHx3 and 5 SDFHx4). Those left were sized by setup repair at placement and after the tree, which now keeps the 140 ps margin that holds the top near its 1.0 slack. We did not check each of them against its path.

Hold cells
----------

The hold margins were measured again with ``scripts/hold_gap.tcl`` on the
routed top of the candidate, once as the flow times it (both corners, the
flow's parasitics) and once alone at FF on sign-off's extraction. Of 981
register endpoints under 20 ps there, the flow read at most 2.4 ps better,
apart from nine SRAM write-data pins with 12.9 ps or more to spare (up to
9.8 ps). Input port paths read at most 5.7 ps better, and none came under
25.6 ps, against 8.8 to 13.6 ps of gap in 1.0. The level margin stays at
4 ps and the input port margin falls from 14 to 10 ps.

Attempts that were dropped
--------------------------

- Gating the byte buffers' lane input word (``input_data``, 256 flops) in
  the RTL. Its gate needed a tree for 68 flops, which put the flops 20 ps
  later, and the lanes' output paths into them took 797 hold cells where
  1.0 had 312. The RTL change was taken back before it was committed.
- Building the tree with the builder's own gate cloning for the spread
  link gates changed nothing at the tree stage.

Flop clock power
----------------

In 1.0 the top's 1,864 free-running flops took 1.72 of its 1.75 mW of flop
power while they changed in about 1% of cycles (``power_groups_1_0.rst``).
Three RTL registers now load only when they change (``doc/freeze.rst``):
the event counters, their byte counts and the framer's item word. The
top's synthesis gates banks from four bits on, where 1.0 needed 16, since
a free-running flop there costs about twice a gate's own power. The lane's
netlist and RTL are unchanged, so its ECO and its mutant draws stay as they
were. The top's flops fell from 1.75 to 1.04 mW and its free-running
flops from 1,864 to 924. The lane's flops stay at 1.26 mW, 993 of them
free-running.

Worst paths
-----------

From the release build's sign-off runs::

  blic_lane setup/func/SS +82.5 ps, u_row3.u_ram to u_template.entry[14]
  blic_lane hold/func/FF  +10.9 ps, u_template.previous_p7[2] to u_row_store.head[92]
  blic      setup/func/SS +153.7 ps, rast_data[126] to u_dist.capture_data[126]
  blic      hold/func/FF  +8.5 ps, u_cdc.cfg_stripe_rows[3] to u_dist.sample[8]

The lane's worst setup path now starts at a row SRAM, where 1.0's was the
coder's code register. The top's worst setup path is an input port into the
distributor's capture register, where 1.0's was a scan input into a lane.

Runs
----

Each run rebuilt the lane and the top from their last changed stage in the
working build, with eight threads on eight pinned cores, and the layouts of
run 9 equal those of the clean release build byte for byte
(``runs.csv``):

======  ==================================================================  ==================================================
run     change                                                              result
======  ==================================================================  ==================================================
1       RTL gating with the lanes' input words, gates from four bits        top's own cells 2.35 mW (sign-off power only)
2       gates as leaves sized by fanout, 60 ps aim, small roots, no cure    top 2,476 hold cells, 138 ps slew at the tree stage
3       gates sized by pin load and span, input word gating dropped         top 14,935 cells, 1,969 hold cells
4       ``scan_en`` takes the whole period in the flow                      top 14,506 cells, 587 rebuffers, 156 remaps
5       input port hold margin 10 ps                                        top 14,180 cells, sign-off +165.8 / +8.5 ps
6       gate load from the Liberty pins                                     counter paths at +102 ps in the flow
7       port gates as leaves, no latency asked                              top 13,751 cells, counters at +96 ps in the flow
8       setup margins of 40 ps (lane) and 140 ps (top)                      sign-off lane +82.5 / +10.9, top +152.7 / +8.2 ps,
                                                                            port-register clocks 113.0 ps (fail)
9       link output registers ungated                                       port-register clocks 58.1 ps, released
======  ==================================================================  ==================================================

Run 6 and 7 show the cost of the new gates at the top: the counters'
32-bit increments now end at registers behind leaf gates, whose clock came
up to 52 ps before their launch registers', and with 10 ps of setup margin
the flow left them at +96 ps. The level margins of run 8 fixed that.

Not checked
-----------

- The tree-stage powers above come from a session of our own on the
  stage's placement estimates with 1.0's activity. Only the sign-off power
  checks of the release build count for the aims.
- The lane's free-running ``run_flags`` and ``fresh_flag`` flops (512 per
  lane, about 0.48 mW per lane) were left as they are, because gating them
  needs an RTL change in the frozen lane.
