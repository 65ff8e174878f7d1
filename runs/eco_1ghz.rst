ECO revision in the 1 GHz grade
===============================

The t4 move is edited into the 1 GHz grade's routed lane by the same script
as at 800 MHz (``flow/eco_lane/``). The grade's revision lives under
``build/1ghz/eco/``: its patched lane is synthesized at 1000 ps, and the edit
and its views read ``constraints/blic_lane_1ghz.sdc`` with the grade's repair
margins (15 ps of setup, 4 ps of hold). The base was the working build's
``build/1ghz/blic_lane/final``, whose layouts equal release 1.2. All runs
below used the flow and configurations of commit ``ceeb939``, on four cores
with four threads, unless another commit is named. The ECO stages were given
the base by its absolute path (``ECO_BASE_LANE``, ``ECO_BASE_SYNTH``,
``ECO_BASE_TOP``), so that make did not judge the base's own rules.

First edit
----------

The patched lane synthesized at 1000 ps to 14,511 cells (14,506 logic cells
and 3,856 flops). The edit found the same four changed register inputs and
the one removed flop as at 800 MHz, and then stopped at its own check::

  Changed register, macro and port pins: 4
  Registers removed: 1 {u_template.previous_p6_msb$_DFFE_PP_}
  Error: eco.tcl, 74 the edited lane differs from the new netlist at 1 ends: {u_template.entry\[128\]$_DFFE_PP_}

The copied cone of ``entry[128]`` took ``u_template._0289_`` for the new
netlist's ``u_template._0229_``, the complement of ``_0228_``. In the
synthesized base ``_0289_`` is that complement (``_1273_`` inverts
``_0288_``), but the grade's routed repair had put an inverter in front of
``_1273_``, so the net of that name now carries ``_0288_`` itself::

  INVx4_ASAP7_75t_R rebuffer532 (.A(\u_template._0288_ ), .Y(net532));
  INVx8_ASAP7_75t_R \u_template._1273_  (.A(net532), .Y(\u_template._0289_ ));

At 800 MHz every net that the edit reuses still carries its synthesized
signal, so the fault had not shown there.

Fix
---

The edit now writes the routed base's own netlist before it changes
anything, and takes a base signal only where that netlist gives it the same
simulated value as the new netlist's signal (``ceeb939``). Otherwise it
copies the new netlist's gate, as before. A correct candidate always passes,
so the 800 MHz edit keeps every choice. In the same change a miss is judged
against the grade's setup margin and the hold margin and repaired with
them, and clock nets are found by their type.

Edit
----

=========================  ==================  =======================
figure                     800 MHz             1 GHz
=========================  ==================  =======================
cells added                17                  12 (two of them SLVT
                                               inverters)
cells removed              8                   8
cells moved, resized       0, 0                0, 0
added and moved            17 (at most 300)    12 (at most 300)
frozen exceptions          8                   8
loadless cells             0                   0
nets routed again          51                  35
edit's worst slack, flow   +66.8 / +10.5 ps    +28.8 / +9.8 ps
(setup / hold)
repair                     none                none
=========================  ==================  =======================

The grade's exceptions are the flop ``previous_p6_msb``, ``u_context._080_``
to ``_083_`` and ``u_template._1784_``, ``_1786_`` and ``_2093_``. The grade's
synthesis numbers the swept gates differently from the 800 MHz synthesis
(``_1842_``, ``_1844_``, ``_2152_``), so the 800 MHz list fails on the grade's
report (3 missing, 3 extra). The edit's worst slacks are within 0.1 ps of
the grade's routed base (+28.8 ps setup at SS, +9.9 ps hold at FF in the
flow), so the edit reached no critical path and no repair ran. The router
mended the edited nets to no marker and the wiring check found no fault.

Checks
------

``make eco-base-check GRADE=1ghz`` wrote the views and both GDS, and the six
base files came out unchanged (``blic_lane.odb``, ``.def``, ``.gds``,
``blic.odb``, ``.def``, ``.gds``: ``OK``). ``make eco-except-check
GRADE=1ghz`` gave ``ECO EXCEPT PASS: 8 cells``, and its refusal on the report
with an extra removed cell gave ``ECO EXCEPT FAIL: 1 missing, 0 extra``.
``make equiv-lane-eco GRADE=1ghz`` proved the edited lane equal to the
patched RTL with ``scan_en`` at 0 (``EQUIVALENT (exit 0)``). ``make traces-eco
GRADE=1ghz`` matched the patched RTL with the patched trial RTL on the
revision's workload, ``8987 edges x 4 lanes match, every port``.

Sign-off
--------

The first lane run, without ``--record``, passed every check but
``record``, because ``runs/signoff.csv`` had no row for the new
configuration. ``make signoff-eco GRADE=1ghz`` then ran both levels with the
record::

  SIGNOFF PASS blic_lane_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's levels check read the lane's run (``blic_lane_1ghz_eco/report.json
says PASS``). Its frozen table found no change of ports, netlist, clock tree
or logic against the grade's base top, and the lane's table none of ports,
pins, pin order, outline, placement or clock tree beyond the eight excepted
cells. Sign-off proved the edited lane equal to the patched synthesis (3,856
of 3,856 registers, 75 of 75 outputs, 209 of 209 macro inputs) and counted
65 nets with changed wiring.

Figures of the 800 MHz revision are those of release 1.2 (``release.rst``).

=============================  ==============  ==============  ==============  ==============
figure                         lane, 800 MHz   lane, 1 GHz     top, 800 MHz    top, 1 GHz
=============================  ==============  ==============  ==============  ==============
setup slack, SS                +82.5 ps        +50.1 ps        +151.2 ps       +3.2 ps
hold slack, FF                 +9.3 ps         +9.2 ps         +8.5 ps         +2.7 ps
power at TT, workload          22.89 mW        28.58 mW        114.97 mW       143.52 mW
frozen items changed           0               0               0               0
ECO cells (added and moved)    17              12              none            none
=============================  ==============  ==============  ==============  ==============

The grade's base signed off in release 1.2 at +50.2 / +9.8 ps and 28.58 mW
(lane) and +3.2 / +2.7 ps and 143.53 mW (top). The revision moved the
lane's slacks by 0.1 and 0.6 ps and left the top's rasterizer window as it
was (``rast_data[95]`` for setup, ``rast_data[103]`` for hold). The lane's
worst setup path runs from ``u_row3.u_ram/rd_out[18]`` into
``u_template.entry[85]``, and its worst hold path at FF from
``u_decision.seq_current_msb[5]`` to the scan input of ``seq_above_msb[5]``.
The static drop is 0.61% and 0.55% (VDD, VSS) in the lane and 0.66% and
0.90% at the top. The mutant draws catch 26 of 30 and 20 of 20 in the lane
and 28 of 30 and 16 of 20 at the top, on the revision's cases.

``make checks REVISION=eco GRADE=1ghz`` on these runs, with the flat check
of ``0b87053``::

  FLAT TIMING PASS: setup SS func +3.1 ps, setup SS shift +741.8 ps, hold FF func +2.5 ps, hold FF shift +2.5 ps (extracted parasitics, propagated clocks)
  PORT CLOCKS PASS: clk SS 1100 registers within 33.4 ps of their level's mean and 42.3 ps of the shared mean; ...
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 53.21% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: top channels 9.88, 10.31, 9.88 um, limit 12
  LAYOUT TARGETS PASS: SLVT lane 7.7% of 15959 cells, top 17.9% of 14052, whole block 9.6%, limit 32%
  IR SPLIT PASS: VDD lane 0.61% + top 0.66% = 1.27%, VSS lane 0.55% + top 0.90% = 1.45% (each level at most 1%, sum at most 2%)
  POWER GROUPS PASS: lane 28.581 mW, 3.231 of it outside SRAMs; top's own cells 2.918 mW outside SRAMs; block 143.522 mW, 15.842 of it outside SRAMs; every level within 0.1% of sign-off

``make handoff-eco GRADE=1ghz`` (hand-off rules of ``8ed0335``, inputs by
absolute path as above) gathered the revision into
``build/1ghz/handoff/eco``::

  sign-off record: blic_lane_1ghz_eco PASS, 2 inputs match the run
  gds check: blic places 4 copies of blic_lane, equal to build/1ghz/handoff/eco/blic_lane/blic_lane.gds (516113 items)
  sign-off record: blic_1ghz_eco PASS, 7 inputs match the run
  VIEW LATENCY PASS: clk SS 261.3 ps (sign-off 261.2), ...
  HANDOFF SDC PASS: 6 files against blic_lane_1ghz_eco (reference clock within 0.25 ps, slacks within 3.0 ps)
  HANDOFF SDC PASS: 6 files against blic_1ghz_eco (reference clock within 0.25 ps, slacks within 3.0 ps)

The picture ``lane_1ghz_eco_routed.png`` is ``make eco-picture GRADE=1ghz``
(``scripts/layout_picture.tcl``) of the edited lane's DEF.

The 800 MHz edit
----------------

We edited the 800 MHz revision again with the changed script into
``build/eco_ref`` (``ECO_DIR=build/eco_ref``), from the patched lane
synthesized afresh at 1250 ps, which came out equal to the one in
``build/eco``. The DEF has the same sha256 (``27a221f34ba1``) and the report
the same cells (17 added, 8 removed, none moved or resized). Its views
written with the new views SDC, which now sets the period, equal the
earlier ones byte for byte. At ``8ed0335``, whose flow files for the grade's
rasterizer nets are inputs of the edit too, both edits gave the same DEFs
again (``27a221f34ba1`` at 800 MHz, ``e513866895fe`` at 1 GHz).

Release 1.3
-----------

The release build (clean clone of ``dd80f09``, ``release.rst``) ran
``make signoff GRADE=1ghz`` as one target beside ``make signoff`` of the
800 MHz grade, then both with ``RELEASE=1``. The grade's edit gave the same
DEF (``e513866895fe``) and cells (12 added, 8 removed, none moved or
resized) on the grade's new top, ``blic_lane_1ghz_eco`` and
``blic_1ghz_eco`` ended ``SIGNOFF PASS`` in both targets, and the record
runs wrote their rows into ``signoff.csv``. The items below that were not
run before were run there, but for ``make traces-base`` and ``make
checks-refuse`` in the grade.

Not run before the release
--------------------------

- ``make signoff GRADE=1ghz`` as one target, and the release bars
  (``RELEASE=1``) on the grade's revision. The parts were run one at a time.
- The record rows that the runs wrote into ``runs/signoff.csv`` were taken
  out again and not committed, because the release's record runs write them.
  Until then a run of these configurations without ``--record`` fails its
  ``record`` check.
- Both grades side by side from one checkout. Only the rules were checked
  to write under their own grade's folder, and the shared RTL copy to
  change no file whose contents stay the same.
- ``make traces-base`` and ``make checks-refuse`` in the grade, which the
  revision does not change.
- The top's ECO runs again in the release, after the change to the grade's
  top that is under way.
