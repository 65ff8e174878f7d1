1 GHz speed grade (release 1.2)
===============================

The 1 GHz grade is the base revision with ``clk`` at 1.0 ns at SS, on the
outline, pins, lane placements, channels, SRAMs and layers of the 800 MHz
grade. It builds from the same RTL with ``make ... GRADE=1ghz`` into
``build/1ghz/``. Sign-off figures below are sign-off's own (``signoff run
--only slack`` on the working build unless a release run is named). Paths by
group come from ``scripts/path_groups.tcl``, our own session on sign-off's
netlist and extraction, and the split of the rasterizer paths from
``scripts/port_path_budget.py`` on sign-off's ``setup.rpt`` and
``hold.rpt``. Our session reads the lane's SRAM paths up to 14 ps worse than
sign-off does and the top's paths within 1 ps of it.

No RTL changed for the grade (G-4), so the 800 MHz grade keeps its netlists
and lane, and both revisions' traces are those of release 1.1.

Trial at placement
------------------

Release 1.1 read at 1.0 ns loses 250 ps on every setup path: lane -167.5 ps,
flat -180.3 ps and ``rast_data[126]`` -96.3 ps. The trial synthesized both
levels at 1.0 ns on the 1.1 floorplan with all three thresholds offered, as
synthesis always does, and placed and routed them with the 1.1 flow (run 1).

==================================  ===================  ===================
figure                              800 MHz (1.1)        1 GHz trial (run 1)
==================================  ===================  ===================
lane cells after synthesis          14,109               14,282
lane SLVT share after synthesis     1.9%                 8.0%
top cells after synthesis           11,444               11,210
top SLVT share after synthesis      0.2%                 1.8%
lane placed, setup WNS at SS        (flow)               +25.0 ps
lane placed, SLVT share             2.5%                 7.8%
lane placed utilization             52.6%                52.4%
==================================  ===================  ===================

Synthesis at 1.0 ns rebuilt the lane's cones and took SLVT where they needed
it, so the lane's 180 ps of need (G-3) was met inside synthesis with 8% SLVT
of the 32% allowed, no placement cluster and no change to the coder's loop.
The placed lane had +72.0 ps on the state loop (``u_coder.u_interval`` and
the context table) and +60.6 ps on the code loop in the flow's placement
estimate. The routed trial lane signed off its slack at +40.2 / +9.7 ps
(setup SS / hold FF). By our session on its extraction:

======================================  ============================================  =========
lane group, trial (run 1)               worst path                                    setup SS
======================================  ============================================  =========
SRAM to template                        ``u_row3.u_ram`` to ``u_template.entry[5]``   +53.6 ps
coder state loop                        ``s1_same`` to ``u_interval.interval[12]``    +56.5 ps
coder code loop                         ``high_carry`` to ``final_byte[0]``           +33.6 ps
lane inputs                             ``rst_n`` to ``clockgate$_1/ENA``             +64.2 ps
lane outputs                            context state to ``scan_out[1]``              +144.9 ps
======================================  ============================================  =========

The trial top failed sign-off only on the rasterizer inputs, at
-12.1 / -9.1 ps, and our flat check read -2.9 / -11.2 ps. The same 160 ps
window held both the setup of ``rast_data`` at SS and its input hold at FF,
and no repair could satisfy both.

Rasterizer input window (G-1)
-----------------------------

With the input delays counted from the mean clock arrival, setup leaves
160 ps after uncertainty, while input hold at FF needs the data path to
outlast the capture clock's lateness, 8 ps of uncertainty, the flop's hold
and OCV. Hold delay is paid again at SS, about 2.8 times over in RVT
buffers. The parts of the worst paths at sign-off:

===================================  ===========  ===========  ===========  ===========
part (ps)                            1.1 at 1.0   trial setup  trial hold   final setup
                                     ns, setup    SS           FF           SS
===================================  ===========  ===========  ===========  ===========
port, wire and driver slew           43.5         1.5          0.6          7.4
input buffer                         --           18.6         8.3          19.9
hold buffers                         68.6         97.6         34.7         74.5
other buffers                        76.4         --           --           --
capture flop setup or hold           26.9         11.5         9.1          12.1
OCV, reference and capture clocks    28.0         29.9         17.3         26.2
capture offset from the mean         -12.8        -13.0        +18.3        -16.7
slack                                -96.3        -12.1        -9.1         +3.2
===================================  ===========  ===========  ===========  ===========

The trial's capture registers were 13 ps early at SS and 18 ps late at FF
against the mean arrival (both without derate). The mean follows the gated
registers, whose leaf gate slows more from FF to SS than the buffers and
wire that clock the free-running capture registers. The offset at FF costs
its hold delay 2.8 times at SS, so the data path was cut by fixing the
clock first.

Closure steps
-------------

Each step was judged on sign-off's slack of the top, with the lane rebuilt
where its settings changed. Runs 9, 10 and 16 rebuilt earlier states and
matched them byte for byte.

====  ===================================================  ==================  ==================
run   change                                               top setup / hold    kept
====  ===================================================  ==================  ==================
1     trial, 1.1 flow at 1.0 ns                            -12.1 / -9.1 ps     
2     leaf gates LVT at both levels (lane +40.2 to +50.2)  -11.3 / -6.9 ps     yes
3     capture registers held 60 to 100 um east of the      -11.2 / +0.9 ps     region, scan step
      pins, SLVT capture flops, scan flop sizing
4     region 110 to 150 um, 12 ps port setup margin        +7.8 / -18.7 ps     no
5     region 60 to 100 um, RVT flops, repair buffers       -1.4 / -2.5 ps      yes
      only in SLVT
6     no region, 6 ps port setup margin                    -12.6 / +4.5 ps     margin only
7     region, capture clock through RVT buffers treated    +2.9 / +1.3 ps      yes
      as leaf gates
8     run 7 without the region                             -14.2 / +7.6 ps     no
11    capture clock buffers in even groups                 +2.6 / -0.4 ps      yes
12    rasterizer port buffers BUFx6f SLVT                  +3.2 / +2.7 ps      yes (final)
====  ===================================================  ==================  ==================

- Run 2 was meant for the capture offsets and moved them only from
  -13 / +18 to -12 / +15 ps. It gave the lane 10 ps, so it stayed.
- The region (run 3) puts wire, which keeps its delay from FF to SS, into
  the input path. Further east (run 4) the tree clocked the registers later
  at FF and hold failed, and at the pins (runs 6 and 8) they came 16 to
  25 ps early at SS.
- SLVT hold buffers (run 5) cost about 2.2 times their FF delay at SS
  instead of 2.8. The SLVT capture flop of run 3 gave no setup and was
  dropped.
- The flow's own reference pin suits SS and FF together and stood up to
  12 ps ahead of sign-off's SS mean (run 3), so repair saw the inputs' setup
  that much better. Setup repair now gives the port capture clocks 6 ps more
  uncertainty, the gap measured in run 5.
- Run 7 is the clock fix. The capture registers take the clock through
  nine BUFx3 RVT buffers, which the tree balances as it does the leaf gates,
  so they see the clock as a gated register does at every corner. At the
  tree stage the capture registers stood -0.3 ps (SS) and +1.9 ps (FF) from
  the mean. The last of the nine drove one flop and ran it 11 ps early
  until run 11 made the groups even.
- In run 12 the port buffers drive the 60 um to the region with a sharp
  edge. The capture flops' setup fell from 21 to 27 ps to 12 ps.

Flat timing
-----------

Our flat check counts the input delays from the mean arrival of all the
block's registers, of which the lanes hold 15,448 and the top 3,157. In the
final layout (run 12) the lanes' registers came 16.7 ps (SS) and 20.8 ps
(FF) after the top's own, so the block's mean was 14 ps later than the
top's and the flat check reads -12.1 ps on ``rast_data[95]`` where sign-off
reads +3.2 ps. Run 3, with another tree, read +0.9 ps flat and -11.2 ps in
sign-off. The top's tree leaves the lanes anywhere inside its 35 ps skew
bound, and these attempts did not bring them to the top's registers:

====  ===================================================  =========================================
run   attempt                                              result
====  ===================================================  =========================================
13    lane views ask 17 / 19 / 21 ps (SS / TT / FF) more   lanes 4 ps earlier, flat -12.0 ps,
      latency, so that the tree clocks the lanes earlier   sign-off -0.2 / -0.4 ps
14    top tree held to 15 ps of skew                       flow -11.3 ps on the rasterizer inputs
15    lane views ask 42 / 47 / 52 ps more                  flow -17.9 ps
====  ===================================================  =========================================

The miss stays in ``signoff/pending`` as ``grade-flat-timing``, and the
grade is not signed off. Its cause is the lanes' place in the top's tree,
not the input window, which sign-off passes.

Release 1.2 left it so. Design review H-1 then traced the miss to the
check's own port reference, the block-wide mean of clock arrival, rather
than to the layout. From release 1.3 the check counts from the top's own
mean as sign-off does, it passes in the release 1.3 build, and the row has
left ``signoff/pending`` (``port_reference.rst``).

Port-register clocks (G-2)
--------------------------

The 1.1 top read 58.1 ps at SS against the grade's 50 ps. The grade's final
layout reads 42.3 ps at SS over 1,100 registers (run 12, ``make
check-port-clocks GRADE=1ghz``), inside the 45 ps aim. No port register was
redesigned: the LVT leaf gates run the framer's port-fed gates closer to
their registers.

Later clock at the capture registers (G-5)
------------------------------------------

No latency was added to the capture registers' clock. Their buffers stand
where a leaf gate would, and the capture offset at FF fell from +18.3 ps
(trial) to +8.2 ps on the worst hold path, inside the 15 ps allowance. The
input hold slack at FF is +2.7 ps at sign-off.

Worst paths of the final layout
-------------------------------

The release build (clean clone of ``fd90d75``) gave the same DEF as run 12
at both levels, byte for byte. By our session on its sign-off netlists and
extraction:

==============================  =========  =======  =====================================================
group                           setup SS   hold FF  worst setup path
==============================  =========  =======  =====================================================
lane, SRAM to template          +36.0      +196.3   ``u_row3.u_ram`` to ``u_template.entry[85]``
lane, coder state loop          +73.7      +42.5    ``s1_state[0]`` to ``u_interval.interval[13]``
lane, coder code loop           +52.6      +27.6    ``rst_n`` to ``u_code.byte_reg[5]``
lane, all                       +36.0      +9.8
top, rasterizer inputs          +3.1       +2.5     ``rast_data[95]`` to ``u_dist.capture_data[95]``
top, ``rast_ready``             +31.3      +26.9    ``u_dist.u_reset_sync.stage[1]`` to ``rast_ready``
top, ``link_ready``             +108.6     +39.8
top, link outputs               +137.2     +48.6
top, into the lanes             +426.9     +38.8
top, out of the lanes           +503.0     +27.7
==============================  =========  =======  =====================================================

Sign-off's own figures are +50.2 / +9.8 ps for the lane and +3.2 / +2.7 ps
for the top.

Power, drop and crosstalk
-------------------------

On the release build the block drew 143.53 mW at TT on the workload at
1.0 ns against 114.98 mW at 800 MHz, and 15.85 mW outside the SRAMs
against 12.21 mW (+30%, ``power_groups_1_2.rst``). The drops came to VDD
0.61% + 0.66% and VSS 0.55% + 0.90% (lane + top), as the plan foretold,
so the top's ``VSS`` keeps 0.1% of its 1%, and its straps were left as
they are. The coupling of the grade's critical nets is in
``coupling.rst``: the rasterizer input nets carry 40 to 54% coupling on
paths of a few picoseconds, which is open.

Not done
--------

- The flat check's miss above.
- The ECO revision was not built for the grade.
- Crosstalk delay and noise are not analysed (``coupling.rst`` gives the
  exposure only), and the rasterizer input nets were not given spacing.
