Whole sign-off runs
===================

The runs below led up to the clean rebuild. Its runs of both levels and of
the ECO revision, all ``SIGNOFF PASS``, are in ``release.rst``, and
``signoff.csv`` now holds their figures.

Each level was signed off whole on its final DEF and GDS, the lane first,
with ``signoff run signoff/NAME.toml --record`` (``make signoff-layout``
runs both). ``signoff.csv`` beside this file holds the figures that the last
run of each level recorded. The lane and top records (``lane_route.rst``,
``top_route.rst``) give the layout changes between the runs.

Lane
----

=============  ==========================  ====================  ====================  ====================  ====================  ====================
check          run 1                       run 2                 run 3                 run 4                 run 5                 run 6
=============  ==========================  ====================  ====================  ====================  ====================  ====================
equiv, rtl     FAIL, SRAM clocks gated     PASS                  PASS                  PASS                  PASS                  PASS
clocks         FAIL, slew 87.3 ps at TT    PASS                  PASS                  PASS                  PASS                  PASS
electrical     FAIL, 3 ports unbuffered    PASS                  PASS                  PASS                  PASS                  PASS
drc            50 markers (M4.S.2)         PASS                  PASS                  PASS                  PASS                  PASS
bench          ERROR, no macro entry       PASS                  PASS                  PASS                  PASS                  PASS
gatesim        ERROR, no macro entry       FAIL, seed 3          PASS                  PASS                  PASS                  PASS
mutants        ERROR, no macro entry       FAIL, 40% and 55%     OPEN, 83% of all      OPEN, 83% of all      FAIL, stale row       PASS, 87% of all
ir             ERROR, no macro entry       PASS, 0.82%           PASS                  PASS, 0.82%           PASS, 0.49%           PASS, 0.49%
setup slack    +82.6 ps                    +45.0 ps              +104.4 ps             +104.4 ps             +48.1 ps              +48.1 ps
hold slack     +11.7 ps                    +11.1 ps              +9.5 ps               +9.5 ps               +11.1 ps              +11.1 ps
verdict        FAIL                        FAIL                  FAIL                  OPEN                  FAIL                  PASS
=============  ==========================  ====================  ====================  ====================  ====================  ====================

The first run also failed on pending rows left from placement (routing,
antenna, parasitics, lvs), under which nothing failed. Run 2 failed its
``gatesim`` on the workload from seed 3, on the synthesized netlist as well
as on the final one::

  fail synth/test=workload: fails from seed3: %Error: blic_distributor.sv:214: Assertion failed in blic_tb.dut.u_dist

The same runs passed in run 3 with the bench as it then stood, so the row
was taken off the pending list. Run 3 failed only on that stale row. Its
mutants stood at::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Run 4 signed off the layout of run 3 again with the pending list brought up
to date, and ended::

  OPEN  mutants      1 of 2 items passed, 1110 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF OPEN blic_lane (not signed off): 26 passed; open: mutants

Its figures: setup slack +104.4 ps (SS), hold slack +9.5 ps (FF), power
23.16 mW, static drop 0.82% (limit 1%), cell area 2,786.1 um2, 57.2%
utilization and 112,830 um of signal wire. The layout itself has no open
item. The five surviving mutants need bench tests.

Runs 5 and 6 signed off the lane rebuilt on the core for 54% after routing
(``lane_utilization.rst``). In run 5 the bench caught 26 of 30 mutants, and
its only failure was the pending row that no longer had anything under it::

  fail pending/*: nothing fails under the pending row blic_lane:mutants: remove the row

With the row taken off, run 6 ended::

  PASS  mutants      2 of 2 items passed, 846 s
  SIGNOFF PASS blic_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +48.1 ps (SS), hold slack +11.1 ps (FF), power
23.17 mW, static drop 0.49% (limit 1%), cell area 2,789.6 um2, 53.9%
utilization and 112,577 um of signal wire. Two of the four survivors are in
the byte queue's segment ends, one in the context former's template bit 5
and one in the decision sequencer's issue. The run took about 14 minutes.

Top
---

=============  ==========================================  ====================  ============================
check          run 2                                       run 3                 run 4
=============  ==========================================  ====================  ============================
structure      FAIL, 22 unread APB inputs                  PASS                  PASS
electrical     FAIL, apb_paddr[4] unbuffered               PASS                  PASS
ir             FAIL, 1.73% VDD, 1.99% VSS (at most 1)      PASS, 0.82%, 0.78%    PASS, 0.53% and 0.73%
drc            PASS (116 of 578 windows)                   PASS (116 of 578)     PASS (119 of 595)
lvs            PASS                                        PASS                  PASS
levels         OPEN, lane run 2 said FAIL                  OPEN, lane run 4      PASS, lane run 6 PASS
setup slack    +138.4 ps (rast_data[126], SS)              +123.5 ps             +119.5 ps
hold slack     +2.1 ps (scan_in[17], FF)                   +11.0 ps              +7.5 ps (rast_data[11], FF)
power          117.0 mW                                    116.8 mW              116.9 mW
verdict        FAIL                                        OPEN                  PASS
=============  ==========================================  ====================  ============================

The first top layout was not signed off. Run 2 took 34 minutes, most of it
in the DRC deck on 116 windows. The unread inputs were then listed in the
top's configuration with their reason.

Run 3 signed off the third top layout, on the views of lane run 3, after lane
run 4::

  PASS  ir           2 of 2 items passed, 891 s      (0.82% on VDD, 0.78% on VSS)
  OPEN  levels       0 of 1 items passed
        fail blic_lane: build/signoff/blic_lane/report.json says OPEN
  SIGNOFF OPEN blic (not signed off): 28 passed; open: levels

The only open item at the top is the lane's own open mutants row. Cell area
was 2,686.2 um2 and signal wire 145,350 um. The run took 37 minutes.

Run 4 signed off the top rebuilt on the views of the lane on its new core
(die 343.44 x 164.16 um), after lane run 6, with no pending row left::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS blic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Cell area was 2,662.8 um2 and signal wire 153,094 um. The run took 39
minutes, 37 of them in the DRC deck.

Project checks
--------------

``make -k checks`` ran after both runs, on their final netlists, DEF and
parasitics.

=================  ======  ==========================================================
check              result  lines
=================  ======  ==========================================================
check-flat         FAIL    setup SS func -188.6 ps, hold FF func -150.0 ps, up to 329 drivers without parasitics
check-port-clocks  FAIL    clk SS insertion 315.3 ps, 1097 registers within 77.4 ps
check-scan         PASS    lane 4 chains, top with its lanes 20 chains
check-four-state   PASS    RTL and netlist, no unknown output in 1500 core cycles
check-latency      PASS    8 to 8 edges, limit 9
check-layout       PASS    lane 53.91%, channels 9.88 to 10.31 um, SLVT 2.3% of the block
check-ir           FAIL    lane 0.49%, top 0.73%, byte buffers below their specified power
=================  ======  ==========================================================

The three failures stood in ``signoff/pending`` with their causes. The
flat timing session had read the SDC without the tree flagged, the IR split
read the SRAM power from the wrong source, and the port register spread was
set by the framer's clock gates and the lanes' latency
(``port_clocks.rst``). All three pass in the clean rebuild
(``release.rst``). The earlier run of these checks was on
placed layouts without a clock tree or parasitics, so these are their first
figures on routed layouts.

Not checked
-----------

* Both decks sample windows: the lane's on 36 of 96, the top's on 119 of
  595 in the last runs. Other windows were not run.
* The SRAMs are black boxes in DRC and LVS, and their timing and power rest
  on typical-only views, so those figures are estimates.
* The top is timed on the lane's Liberty views, not flat.
