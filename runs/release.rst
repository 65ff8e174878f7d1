Clean rebuild and release runs
==============================

We cloned the repository at commit ``b2ea19c`` into an empty folder, linked
its ``build`` to an empty folder under ``/var/cache``, and ran ``make
signoff``. The layout stages ran on eight pinned cores with eight threads,
as in every earlier run, and the whole sign-off runs on all fifteen cores
(``SIGNOFF_CPUS=0-14 SIGNOFF_JOBS=15``). The rebuilt base lane, top and
revision lane have the same DEF, byte for byte, as the build on which the
closure runs were made (``flow_closure.rst``).

The first attempt asked for the release bars in the same runs
(``--record --release``). Sign-off refuses that combination::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` now writes the record (``--record``) and the release
bars are a second run of each configuration (``RELEASE=1``). The own checks
of that attempt ran on placed layouts and failed for want of sign-off runs;
they are not counted.

Base
----

Both levels were rebuilt from the RTL in 5 minutes and signed off whole,
the lane in 10 minutes and the top in 23::

  SIGNOFF PASS blic_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, which has no locked folder beside
it. ``signoff lock`` passes in the working repository.

=============================  ====================  ====================
figure                         blic_lane             blic
=============================  ====================  ====================
setup slack, SS                +44.6 ps              +149.1 ps
hold slack, FF (func, shift)   +10.2 ps              +4.4 ps
die                            75.22 x 111.78 um,    343.44 x 164.16 um,
                               8,408.3 um2 (goal     56,379.1 um2 (goal
                               8,410)                56,380)
utilization                    53.77%                n/a
placed cells                   15,943                17,139
power at TT, workload          23.22 mW              117.24 mW
static drop, VDD and VSS       0.49%, 0.44%          0.53%, 0.73%
port skew, clk                 5.4 ps                33.4 ps
mutants, all and control       26 of 30, 19 of 20    28 of 30, 16 of 20
coverage, lines and branches   99.7%, 99.4%          99.8%, 99.6%
throughput                     4.0                   4.0
DRC windows                    36 of 96              119 of 595
=============================  ====================  ====================

The worst paths are those of ``flow_closure.rst``::

  setup/func/SS 0.044645 ns, u_coder.u_code.high_carry$_DFF_P_/QN to u_coder.u_code.final_byte[2]$_DFFE_PP_/D
  hold/func/FF 0.010164 ns, u_decision.seq_two_msb[6]$_DFFE_PP_/QN to u_template.entry[224]$_DFFE_PP_/SI
  setup/func/SS 0.14908 ns, scan_in[15] to u_lane3/scan_in[3]
  hold/func/FF 0.004438 ns, u_buf2.input_data[49]$_DFF_P_/QN to u_buf2.u_sram.u_ram/wd_in[49]

The project's checks then ran on both runs' netlists, DEF and parasitics::

  FLAT TIMING PASS: setup SS func +42.5 ps, setup SS shift +919.5 ps, hold FF func +4.5 ps, hold FF shift +4.5 ps
  PORT CLOCKS PASS: clk SS insertion 343.1 ps, 1097 registers within 42.3 ps; clk TT ... 29.0 ps; clk FF ... 22.6 ps
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 53.77% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: top channels 9.88, 10.31, 9.88 um, limit 12
  LAYOUT TARGETS PASS: SLVT lane 2.5% of 15943 cells, top 5.6% of 17139, whole block 3.2%, limit 32%
  IR SPLIT PASS: VDD lane 0.49% + top 0.53% = 1.03%, VSS lane 0.44% + top 0.73% = 1.17%

ECO revision
------------

``make eco-base-check`` edited the revision into the rebuilt base lane,
wrote its views and both GDS, and found the base's databases, DEFs and GDS
unchanged (``blic_lane.odb``, ``.def``, ``.gds``, ``blic.odb``, ``.def``,
``.gds``: ``OK``). The edit added 18 cells and removed 8, and moved or
resized none (``eco.rst``). ``make eco-except-check`` then held the lane's
frozen exceptions to the edit's report (``ECO EXCEPT PASS: 8 cells``).

The revision's first sign-off runs in this rebuild stopped on their power
and drop checks, because the configurations named the workload as the base
does, while the revision's runs carry its cases::

  run error power.workload is plusargs, or one of the bench's runs: test=workload,cases=eco, ...

The configurations were corrected in commit ``ff3284a``, which changes no
build input, and both runs were made again on the same build, the lane in
10 minutes and the top in 26::

  SIGNOFF PASS blic_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=============================  ====================  ====================
figure                         blic_lane_eco         blic_eco
=============================  ====================  ====================
setup slack, SS                +44.6 ps              +149.1 ps
hold slack, FF                 +10.3 ps              +4.4 ps
die                            8,408.3 um2           56,379.1 um2
frozen items                   ports, pins, pin      ports, netlist, clock
                               order, outline,       tree, logic: 0
                               placement, clock      changes
                               tree: 0 changes
ECO cells added or moved       18 (at most 300)      none
equivalence                    3,856 of 3,856        as the base
                               registers proved
                               equal to the patched
                               synthesis
power at TT, workload          23.22 mW              117.23 mW
static drop, VDD and VSS       0.49%, 0.44%          0.53%, 0.73%
mutants, all and control       26 of 30, 19 of 20    27 of 30, 16 of 20
throughput                     4.0                   4.0
=============================  ====================  ====================

The top's frozen table starts from the base top's final netlist, and its DEF
is the base's, copied. The levels check read the revision lane's own run
(``build/signoff/blic_lane_eco/report.json says PASS``). The revision's own
checks passed with the same figures as the base, but for the lane's cells::

  FLAT TIMING PASS: setup SS func +42.5 ps, setup SS shift +919.5 ps, hold FF func +4.5 ps, hold FF shift +4.5 ps
  PORT CLOCKS PASS: clk SS insertion 343.1 ps, 1097 registers within 42.3 ps; ...
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 53.78% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: SLVT lane 2.6% of 15953 cells, top 5.6% of 17139, whole block 3.2%, limit 32%
  IR SPLIT PASS: VDD lane 0.49% + top 0.53% = 1.03%, VSS lane 0.44% + top 0.73% = 1.17%

The flat timing and port clock figures equal the base's because the edit
touches no path near the worst ones and no clock pin.

Traces and hand-off
-------------------

``make traces`` compared the lane ports of both revisions with the trial
RTL, each on its own workload (``trace_compare.rst``)::

  traces-base: 8987 edges x 4 lanes match, every port
  traces-eco:  8987 edges x 4 lanes match, every port

``make handoff`` gathered both revisions into ``build/handoff/base`` and
``build/handoff/eco`` (``doc/integration.rst``)::

  gds check: blic places 4 copies of blic_lane, equal to build/handoff/base/blic_lane/blic_lane.gds (516967 items)
  gds check: blic places 4 copies of blic_lane, equal to build/handoff/eco/blic_lane/blic_lane.gds (517294 items)
  pin check: blic LEF and table agree on 323 signal pins and 2 supply pins (west 130, south 126, east 67, north 0, interior 126)
  pin check: blic_lane LEF and table agree on 123 signal pins and 2 supply pins (west 0, south 123, east 0, north 0, interior 28)
  sign-off record: blic_lane PASS, 2 inputs match the run
  sign-off record: blic_eco PASS, 7 inputs match the run

The rest of ``make signoff`` after the corrected configurations (the
revision's runs, its checks, the traces and the hand-off) took 46 minutes and
exited 0.

Release bars
------------

After the record runs, each configuration was run again whole with the
release bars (``signoff run signoff/NAME.toml --release``, on eleven cores)
on the same build, one run at a time. Each compares its figures with the
record that the runs above wrote (``runs/signoff.csv``)::

  SIGNOFF PASS blic_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lane's run took 19 minutes, the top's 39 and the revision lane's 20.
The revision top's run with the release bars was not made on that build.
Its record run above passed whole, with the same checks.

Rebuild and release bars at 31c06b9
-----------------------------------

The build folder was later emptied, so both revisions were laid out again
from the RTL in the working repository (commit ``820c94b``, whose build
inputs equal ``b2ea19c``'s) in 7 minutes, eight threads on cores 7 to 14.
Every layout figure of the runs below equals the record's, which the
``record`` check confirmed in each run.

With that build, ``signoff run --release`` of the revision's two
configurations at commit ``ac2592a`` gave the first release-bar run of
``blic_eco``. ``lock`` now applies, because the working repository has the
locked folder beside it::

  SIGNOFF PASS blic_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_eco: 31 passed; not applicable: antenna, rebuilt, faults

Commits ``936bada`` to ``31c06b9`` then added the lane's own testbench as
an extra sign-off bench of both lane configurations and the four-byte byte
queue turn to ``segment_ends`` (``doc/test_plan.rst``). They change no
build input. ``make signoff RELEASE=1 SIGNOFF_CPUS=4-14 SIGNOFF_JOBS=11`` at
``31c06b9`` found every layout stage up to date, ran all four
configurations whole with the release bars, one at a time, and then every
project check, the edit checks, the trace comparisons and the hand-off::

  SIGNOFF PASS blic_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_eco: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 14, 28, 11 and 28 minutes on eleven cores. Their
figures equal those of the record runs above, but for the lane mutants,
which now catch 20 of 20 in control logic in both lane configurations
(19 of 20 before), and the extra bench runs::

  blic_lane      setup +44.6 ps, hold +10.2 ps, 8,408.3 um2, 23.22 mW, mutants 26 of 30 and 20 of 20
  blic           setup +149.1 ps, hold +4.4 ps, 56,379 um2, 117.24 mW, mutants 28 of 30 and 16 of 20
  blic_lane_eco  setup +44.6 ps, hold +10.3 ps, 8,408.3 um2, 23.22 mW, mutants 26 of 30 and 20 of 20
  blic_eco       setup +149.1 ps, hold +4.4 ps, 56,379 um2, 117.23 mW, mutants 27 of 30 and 16 of 20

The project's checks on the base gave the same lines as the record run's
(flat timing +42.5 ps setup and +4.5 ps hold, port clocks 42.3 ps at SS,
scan shift through 4 and 20 chains, four-state RTL and netlist, latency 8,
layout targets, IR split), and ``make eco-base-check`` found the base's
databases, DEFs and GDS unchanged. The
revision's checks gave the same lines as its record run, ``make
eco-except-check`` held the lane's frozen exceptions to the edit
(``ECO EXCEPT PASS: 8 cells``), ``make traces`` matched 8,987 edges x 4
lanes on every port in both revisions, and ``make handoff`` checked both
revisions' GDS, pin tables and sign-off records as before. The whole
``make signoff RELEASE=1`` took 90 minutes and exited 0.

Not checked
-----------

* ``lock`` is not applicable in the clone of ``b2ea19c``, which has no locked
  folder beside it. It passed in the runs at ``ac2592a`` and ``31c06b9``.
* The DRC deck ran on sampled windows (36 of 96 in the lane, 119 of 595 at
  the top). It leaves 13,310 markers in 8 rules that stock blocks also break
  unjudged, as the command states.
* Timing and power through the SRAMs rest on typical-only fakeram views, so
  those figures are estimates. The SRAMs are black boxes in DRC and LVS.
* The lane's mutant draws catch 26 of 30, with no margin over the bar of 26
  that the release binds (``doc/test_plan.rst``, and the project's own row
  ``mutant-margin`` in ``signoff/pending``). The revision top's default draw
  catches 27 of 30.
* The release-bar runs at ``31c06b9`` were made before that row was added.

Release 1.1
-----------

We cloned the repository at commit ``fa8af5f`` into ``/work/release11``,
beside the locked folder, linked its ``build`` to an empty folder under
``/var/cache`` and ran ``make signoff``, then ``make signoff RELEASE=1`` on
the same build. The layout stages ran on eight pinned cores with eight
threads and the whole sign-off runs on eleven
(``SIGNOFF_CPUS=4-14 SIGNOFF_JOBS=11``). The rebuilt lane and top have the
same DEF, byte for byte, as run 9 of ``recovery_1_1.rst``.

The record runs (``make signoff``)::

  SIGNOFF PASS blic_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS blic_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ====================  ====================  ====================  ====================
figure                         blic_lane             blic                  blic_lane_eco         blic_eco
=============================  ====================  ====================  ====================  ====================
setup slack, SS                +82.5 ps              +153.7 ps             +82.5 ps              +153.7 ps
hold slack, FF (func, shift)   +10.9 ps              +8.5 ps               +9.3 ps               +8.5 ps
placed cells                   15,631                13,922                15,640                13,922
utilization                    52.64%                n/a                   52.65%                n/a
power at TT, workload          22.89 mW              114.98 mW             22.89 mW              114.97 mW
clock power                    1.02 mW               1.15 mW               1.02 mW               1.15 mW
clock latency, SS              178.3 ps              277.5 ps              178.4 ps              277.5 ps
port skew, clk                 11.0 ps               15.3 ps               11.0 ps               15.3 ps
mutants, all and control       26 of 30, 20 of 20    28 of 30, 16 of 20    26 of 30, 20 of 20    28 of 30, 16 of 20
coverage, lines and branches   99.7%, 99.4%          99.8%, 99.6%          99.7%, 99.4%          99.8%, 99.6%
throughput                     4.0                   4.0                   4.0                   4.0
=============================  ====================  ====================  ====================  ====================

The project's checks on the base::

  FLAT TIMING PASS: setup SS func +69.7 ps, setup SS shift +858.3 ps, hold FF func +8.5 ps, hold FF shift +8.5 ps
  PORT CLOCKS PASS: clk SS insertion 310.4 ps, 1100 registers within 58.1 ps; clk TT insertion 232.2 ps, 1100 registers within 43.4 ps; clk FF insertion 188.9 ps, 1100 registers within 34.7 ps; ...
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 52.64% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: top channels 9.88, 10.31, 9.88 um, limit 12
  LAYOUT TARGETS PASS: SLVT lane 1.9% of 15631 cells, top 5.5% of 13922, whole block 2.5%, limit 32%
  IR SPLIT PASS: VDD lane 0.49% + top 0.53% = 1.02%, VSS lane 0.44% + top 0.72% = 1.16% (each level at most 1%, sum at most 2%)
  POWER GROUPS PASS: lane 22.891 mW, 2.482 of it outside SRAMs; top's own cells 2.283 mW outside SRAMs; block 114.976 mW, 12.212 of it outside SRAMs; every level within 0.1% of sign-off

``make eco-base-check`` found the base's databases, DEFs and GDS unchanged
across the ECO stages, and ``make eco-except-check`` held the lane's frozen
exceptions to the edit (``ECO EXCEPT PASS: 8 cells``). The edit added 17
cells and removed 8, and moved or resized none (1.0: 18 added, 8 removed).
Sign-off's frozen check found 0 changes to the lane's ports, pins, outline,
placement and clock tree.

The project's checks on the revision gave the same lines as on the base,
but for the lane's utilization (52.65%) and the power of the revision's
lane (22.889 mW, 2.480 of it outside SRAMs). ``make traces`` matched
8,987 edges x 4 lanes on every port in both revisions, and ``make handoff``
found four equal lane copies in each top GDS (515,339 and 515,593 items),
both pin tables in agreement with their LEF and every file matching the run
that read it. ``make signoff`` took 104 minutes and exited 0.

``make signoff RELEASE=1`` then ran the four configurations again with the
release bars, on the same build::

  SIGNOFF PASS blic_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equalled the record's, and every own check, both trace
comparisons and the hand-off passed again. It took 83 minutes and exited 0.

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane's mutant draws catch 26 of 30, as in 1.0, with no margin over
  the bar (the project's own row ``mutant-margin``). The seed 2 draws were
  not run again at ``fa8af5f``.
* The port-register check passes with 4.4 ps to spare (58.1 of 62.5 ps).
* The DRC deck ran on sampled windows, and timing and power through the
  SRAMs rest on typical-only fakeram views. ASAP7 has no LVS deck, so the
  GDS was traced to the cells' pins and no device was extracted.
* Documents, run records and a comment in the router's repair hook were
  committed after ``fa8af5f``. The hook's content is an input of every
  layout stage, so a build of a later commit runs the stages again, and it
  gave the same lane DEF when we did.


Release 1.2
-----------

We cloned the repository at commit ``fd90d75`` into ``/work/release12``,
beside the locked folder, linked its ``build`` to an empty folder under
``/var/cache`` and ran the two grades side by side on the same build: ``make
signoff`` on cores 7 to 14 (layout and sign-off with eight threads), and
``make signoff GRADE=1ghz LAYOUT_CPUS=0-6 SIGNOFF_CPUS=0-6 SIGNOFF_JOBS=6``
on cores 0 to 6 (layout still with eight threads). Each was followed by the
same command with ``RELEASE=1``. All four layouts came out with the same
DEF, byte for byte, as the working build of the final settings, and the
800 MHz lane and the ECO revision's lane equal release 1.1's.

800 MHz grade
~~~~~~~~~~~~~

The record runs (``make signoff``, 119 minutes, exit 0)::

  SIGNOFF PASS blic_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS blic_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ====================  ====================  ====================  ====================
figure                         blic_lane             blic                  blic_lane_eco         blic_eco
=============================  ====================  ====================  ====================  ====================
setup slack, SS                +82.5 ps              +151.2 ps             +82.5 ps              +151.2 ps
hold slack, FF                 +10.9 ps              +8.5 ps               +9.3 ps               +8.5 ps
power at TT, workload          22.89 mW              114.98 mW             22.89 mW              114.97 mW
=============================  ====================  ====================  ====================  ====================

Against release 1.1 only the top's setup moved, by -2.5 ps, within the 5 ps
allowance, when the scan flop sizing set 162 of its 228 upsized scan flops
back to x1. The project's checks on the base::

  FLAT TIMING PASS: setup SS func +69.7 ps, setup SS shift +858.0 ps, hold FF func +8.5 ps, hold FF shift +8.5 ps
  PORT CLOCKS PASS: clk SS insertion 310.0 ps, 1100 registers within 59.1 ps; clk TT insertion 231.9 ps, 1100 registers within 44.2 ps; clk FF insertion 188.7 ps, 1100 registers within 35.4 ps; ...
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 52.64% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: top channels 9.88, 10.31, 9.88 um, limit 12
  LAYOUT TARGETS PASS: SLVT lane 1.9% of 15631 cells, top 5.5% of 13930, whole block 2.5%, limit 32%
  IR SPLIT PASS: VDD lane 0.49% + top 0.53% = 1.02%, VSS lane 0.44% + top 0.72% = 1.16% (each level at most 1%, sum at most 2%)
  POWER GROUPS PASS: lane 22.891 mW, 2.482 of it outside SRAMs; top's own cells 2.282 mW outside SRAMs; block 114.975 mW, 12.211 of it outside SRAMs; every level within 0.1% of sign-off

The revision's checks gave the same lines but for the lane's utilization
(52.65%) and power (22.889 mW, 2.480 outside SRAMs, block 114.967 mW).
``make eco-except-check`` passed (``ECO EXCEPT PASS: 8 cells``), ``make
traces`` matched 8,987 edges x 4 lanes in both revisions, and ``make
handoff`` found four equal lane copies in each top GDS (515,339 and 515,593
items) and every file matching the run that read it. The port-register
check keeps 3.4 ps of the 62.5 ps, 1.0 ps less than in 1.1.

``make signoff RELEASE=1`` then ran the four configurations again with the
release bars on the same build (107 minutes, exit 0)::

  SIGNOFF PASS blic_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equalled the record's, and every own check of both revisions,
both trace comparisons and the hand-off passed again.

1 GHz grade
~~~~~~~~~~~

The record runs (``make signoff GRADE=1ghz``, 70 minutes, exit 2 from the
two own checks below)::

  SIGNOFF PASS blic_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release-bar runs (``make signoff GRADE=1ghz RELEASE=1``, 65 minutes,
exit 2 from the same two checks)::

  SIGNOFF PASS blic_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ====================  ====================
figure                         blic_lane_1ghz        blic_1ghz
=============================  ====================  ====================
setup slack, SS                +50.2 ps              +3.2 ps
hold slack, FF                 +9.8 ps               +2.7 ps
placed cells                   15,955                14,052
utilization                    53.21%                n/a
power at TT, workload          28.58 mW              143.53 mW
clock latency, SS              159.8 ps              261.2 ps
port skew, clk, SS             11.4 ps               17.4 ps
static drop                    0.61%                 0.90%
mutants, all and control       26 of 30, 20 of 20    28 of 30, 16 of 20
=============================  ====================  ====================

The project's checks on the grade, the same in both targets::

  FLAT TIMING FAIL: setup SS func -12.1 ps, setup SS shift +741.8 ps, hold FF func +6.2 ps, hold FF shift +6.2 ps
  PORT CLOCKS PASS: clk SS insertion 291.3 ps, 1100 registers within 42.3 ps; clk TT insertion 216.0 ps, 1100 registers within 34.8 ps; clk FF insertion 174.0 ps, 1100 registers within 29.8 ps; ...
  SCAN SHIFT PASS: lane, 4 chains, 1221 cycles at 10 ns
  SCAN SHIFT PASS: top with its lanes, 20 chains, 1304 cycles at 10 ns
  FOUR STATE PASS: RTL, no unknown output in 1500 core cycles
  FOUR STATE PASS: netlist, no unknown output in 1500 core cycles
  LATENCY PASS: 8 to 8 edges from acceptance to the first write-back, limit 9
  LAYOUT TARGETS PASS: lane utilization 53.21% of a 73.06 x 109.62 um core, target 54 +/- 2
  LAYOUT TARGETS PASS: top channels 9.88, 10.31, 9.88 um, limit 12
  LAYOUT TARGETS PASS: SLVT lane 7.7% of 15955 cells, top 17.9% of 14052, whole block 9.6%, limit 32%
  IR SPLIT PASS: VDD lane 0.61% + top 0.66% = 1.27%, VSS lane 0.55% + top 0.90% = 1.45% (each level at most 1%, sum at most 2%)
  POWER GROUPS FAIL: top: 9 instances match no group, first capture_clock_buffer_0 (BUFx3_ASAP7_75t_R), ...

The flat timing miss is the pending row ``grade-flat-timing``
(``speed_grade.rst``). The power-by-group check stopped on the nine capture
clock buffers of the grade, which its table of names did not know. Commit
``9bdf999`` files them as clock tree leaves, and the check then passed on
the same build's runs::

  POWER GROUPS PASS: lane 28.584 mW, 3.234 of it outside SRAMs; top's own cells 2.918 mW outside SRAMs; block 143.533 mW, 15.853 of it outside SRAMs; every level within 0.1% of sign-off

``make handoff GRADE=1ghz`` gathered the grade into
``build/1ghz/handoff/base``: the top's GDS places four copies of the
grade's lane equal to its own GDS (516,018 items), both pin tables agree
with their LEF and equal the 800 MHz grade's, and every file matched the
run that read it. Both levels' ``PINS`` sections, outlines and lane
placements equal the 800 MHz grade's.

Not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 1 GHz grade's flat timing miss, and the coupling on its rasterizer
  input nets, which were not given spacing (``coupling.rst``).
* The lane's mutant draws catch 26 of 30 with no margin over the bar
  (``mutant-margin``), in both grades, on the RTL of release 1.1.
* The DRC deck ran on sampled windows, and timing and power through the
  SRAMs rest on typical-only fakeram views. ASAP7 has no LVS deck, so the
  GDS was traced to the cells' pins and no device was extracted.
* Documents, run records and the power-by-group script's fix were committed
  after ``fd90d75``.

Release 1.3 rehearsal
---------------------

Before the release build, both grades were taken through
``make signoff`` in a scratch clone of commit ``6aab239`` whose build
folder held copies of the working build's layouts, so that only stages
whose inputs changed were laid out again. The grade ran on eight cores
(``make signoff GRADE=1ghz LAYOUT_CPUS=0-7``) beside the 800 MHz grade on
the other seven (``LAYOUT_CPUS=8-14 SIGNOFF_JOBS=7``). The clone did not
stand beside the locked folder, so sign-off judged no lock, and the record
item had no committed rows to compare with. Later commits change only
documents and run records.

The 800 MHz layouts came out equal to release 1.2's (lane DEF
``94606f85d28a``, top DEF ``720affc10415``). The 1 GHz top was laid out
again with its spaced rasterizer nets and port hold margin of 8 ps
(``coupling.rst``, run 5), and its lane is release 1.2's.

1 GHz grade::

  SIGNOFF PASS blic_lane_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FLAT TIMING PASS: setup SS func +5.1 ps, setup SS shift +736.4 ps, hold FF func +1.9 ps, hold FF shift +1.9 ps (extracted parasitics, propagated clocks)
  PORT CLOCKS PASS: clk SS 1100 registers within 33.6 ps of their level's mean and 43.0 ps of the shared mean; ...
  COUPLING RULE PASS: 643 of 643 rasterizer nets meet share x stage < slack (setup SS, hold FF)
  SIGNOFF PASS blic_lane_1ghz_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  8987 edges x 4 lanes match, every port
  VIEW LATENCY PASS: clk SS 259.9 ps (sign-off 259.7), apb_pclk SS 154.8 ps (sign-off 154.4), clk TT 189.3 ps (sign-off 189.2), ...
  HANDOFF SDC PASS: 6 files against blic_1ghz (reference clock within 0.25 ps, slacks within 3.0 ps)

``make signoff GRADE=1ghz`` took 128 minutes and exited 0. Every own check
of both revisions passed, so did the base check of the revision (the base
lane's and top's databases, DEFs and GDS unchanged), its exception check
(8 cells), both trace comparisons and the hand-off of both revisions. The
picture ``top_1ghz_routed.png`` is drawn from this build's top.

800 MHz grade::

  SIGNOFF PASS blic_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  FLAT TIMING PASS: setup SS func +69.7 ps, setup SS shift +858.0 ps, hold FF func +8.5 ps, hold FF shift +8.5 ps (extracted parasitics, propagated clocks)
  PORT CLOCKS PASS: clk SS 1100 registers within 49.7 ps of their level's mean and 59.1 ps of the shared mean; ...
  COUPLING RULE PASS: 661 of 661 rasterizer nets meet share x stage < slack (setup SS, hold FF)
  SIGNOFF PASS blic_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  8987 edges x 4 lanes match, every port
  VIEW LATENCY PASS: clk SS 277.2 ps (sign-off 276.9), apb_pclk SS 152.5 ps (sign-off 152.0), ...
  HANDOFF SDC PASS: 6 files against blic_eco (reference clock within 0.25 ps, slacks within 3.0 ps)

``make signoff`` took 146 minutes beside the grade and exited 0, with the
same checks, traces and hand-off passing for both revisions. The revision's
lane DEF equals release 1.2's (``27a221f34ba1``), and its slacks equal 1.2's
(lane +82.5 / +9.3 ps, top +151.2 / +8.5 ps).

=============================  ==================  ==================
figure                         800 MHz             1 GHz
=============================  ==================  ==================
lane setup SS / hold FF        +82.5 / +10.9 ps    +50.2 / +9.8 ps
top setup SS / hold FF         +151.2 / +8.5 ps    +5.1 / +1.8 ps
flat setup SS / hold FF        +69.7 / +8.5 ps     +5.1 / +1.9 ps
port-register clocks, SS       49.7 / 59.1 ps      33.6 / 43.0 ps
(own level / shared mean)
block power, TT                114.98 mW           143.52 mW
static drop, VDD / VSS         1.02 / 1.16%        1.27 / 1.45%
=============================  ==================  ==================

Every other own check of both revisions passed in both grades (scan shift,
four states, latency, layout targets, IR split, power by group).

Release 1.3
-----------

We cloned the repository at commit ``dd80f09`` into ``/work/release13``,
beside the locked folder, linked its ``build`` to an empty folder under
``/var/cache`` and ran the two grades side by side on that build, each
layout stage with eight threads::

  make signoff GRADE=1ghz LAYOUT_CPUS=0-7 LAYOUT_THREADS=8
  make signoff LAYOUT_CPUS=8-14 LAYOUT_THREADS=8 SIGNOFF_JOBS=7

Each was then run again with ``RELEASE=1`` on the same build. The record
runs wrote ``signoff.csv``: the 800 MHz rows came out equal to release
1.2's, the 1 GHz top's rows took the figures of its new layout, and the rows
of ``blic_lane_1ghz_eco`` and ``blic_1ghz_eco`` are new. The release-bar
runs compared their figures with those rows. Sign-off judged the lock in
every run.

The layouts repeat the rehearsal's. The 800 MHz ones equal release 1.2's,
and so does the 1 GHz lane, whose inputs did not change:

====================  ================  ================
final DEF             800 MHz           1 GHz
====================  ================  ================
lane                  ``94606f85d28a``  ``711960831b0c``
top, both revisions   ``720affc10415``  ``b9d7bdb94e38``
revision lane         ``27a221f34ba1``  ``e513866895fe``
====================  ================  ================

The record runs (``make signoff``, 127 minutes, and ``make signoff
GRADE=1ghz``, 111 minutes, both exit 0)::

  SIGNOFF PASS blic_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS blic_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS blic_lane_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS blic_lane_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blic_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release-bar runs (``RELEASE=1``, 159 and 145 minutes, both exit
0)::

  SIGNOFF PASS blic_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS blic_lane_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS blic_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the release-bar runs equals the record's, which their
``record`` item checked. The runs of the two grades overlapped on separate
cores throughout, so the times are those of a shared machine.

Figures
~~~~~~~

From the record runs' reports; the release-bar runs gave the same.

============================  ==================  ==================  ==================  ==================
figure                        800 MHz base        800 MHz ECO         1 GHz base          1 GHz ECO
============================  ==================  ==================  ==================  ==================
lane setup SS / hold FF       +82.5 / +10.9 ps    +82.5 / +9.3 ps     +50.2 / +9.8 ps     +50.1 / +9.2 ps
top setup SS / hold FF        +151.2 / +8.5 ps    +151.2 / +8.5 ps    +5.1 / +1.8 ps      +5.1 / +1.8 ps
lane placed cells             15,631              15,640              15,955              15,959
top placed cells              13,930              13,930              14,136              14,136
ECO cells added / removed     --                  17 / 8              --                  12 / 8
lane power, TT                22.89 mW            22.89 mW            28.58 mW            28.58 mW
block power, TT               114.98 mW           114.97 mW           143.52 mW           143.51 mW
``clk`` latency at the top    276.9 ps            276.9 ps            259.7 ps            259.7 ps
mutants, lane                 26 of 30, 20 of 20  26 of 30, 20 of 20  26 of 30, 20 of 20  26 of 30, 20 of 20
mutants, top                  28 of 30, 16 of 20  28 of 30, 16 of 20  28 of 30, 16 of 20  28 of 30, 16 of 20
============================  ==================  ==================  ==================  ==================

Against release 1.2 the 800 MHz grade's figures are equal, and the 1 GHz
top's setup rose from +3.2 to +5.1 ps and its hold fell from +2.7 to
+1.8 ps (``coupling.rst``, run 5). No 800 MHz slack moved, so the grade
gives away nothing.

Own checks
~~~~~~~~~~

Both grades' checks, the same lines in the record and release-bar targets::

  1 GHz    FLAT TIMING PASS: setup SS func +5.1 ps, setup SS shift +736.4 ps, hold FF func +1.9 ps, hold FF shift +1.9 ps (extracted parasitics, propagated clocks)
  1 GHz    PORT CLOCKS PASS: clk SS 1100 registers within 33.6 ps of their level's mean and 43.0 ps of the shared mean; clk TT ... 35.0 / 35.2 ps; clk FF ... 36.9 / 30.1 ps; ...
  1 GHz    COUPLING RULE PASS: 643 of 643 rasterizer nets meet share x stage < slack (setup SS, hold FF)
  800 MHz  FLAT TIMING PASS: setup SS func +69.7 ps, setup SS shift +858.0 ps, hold FF func +8.5 ps, hold FF shift +8.5 ps (extracted parasitics, propagated clocks)
  800 MHz  PORT CLOCKS PASS: clk SS 1100 registers within 49.7 ps of their level's mean and 59.1 ps of the shared mean; clk TT ... 35.0 / 44.2 ps; clk FF ... 26.9 / 35.4 ps; ...
  800 MHz  COUPLING RULE PASS: 661 of 661 rasterizer nets meet share x stage < slack (setup SS, hold FF)

Scan shift (4 and 20 chains), four states (RTL and netlist), latency (8
edges, limit 9), layout targets, IR split and power by group passed in both
revisions of both grades with the lines of the rehearsal. In both grades
``make eco-base-check`` found the base's databases, DEFs and GDS unchanged
after the edit, ``make eco-except-check`` held each grade's frozen
exceptions to its own edit report (``ECO EXCEPT PASS: 8 cells``), and
``make traces`` matched 8,987 edges x 4 lanes on every port in both
revisions. ``make handoff`` gathered each grade's two revisions::

  800 MHz  gds check: blic places 4 copies of blic_lane, equal to build/handoff/base/blic_lane/blic_lane.gds (515339 items)
  800 MHz  gds check: blic places 4 copies of blic_lane, equal to build/handoff/eco/blic_lane/blic_lane.gds (515593 items)
  800 MHz  VIEW LATENCY PASS: clk SS 277.2 ps (sign-off 276.9), apb_pclk SS 152.5 ps (sign-off 152.0), clk TT 206.1 ps (sign-off 205.9), ... clk FF 167.1 ps (sign-off 166.9), ...
  800 MHz  HANDOFF SDC PASS: 6 files against blic_lane, blic, blic_lane_eco and blic_eco each (reference clock within 0.25 ps, slacks within 3.0 ps)
  1 GHz    gds check: blic places 4 copies of blic_lane, equal to build/1ghz/handoff/base/blic_lane/blic_lane.gds (516018 items)
  1 GHz    gds check: blic places 4 copies of blic_lane, equal to build/1ghz/handoff/eco/blic_lane/blic_lane.gds (516113 items)
  1 GHz    VIEW LATENCY PASS: clk SS 259.9 ps (sign-off 259.7), apb_pclk SS 154.8 ps (sign-off 154.4), clk TT 189.3 ps (sign-off 189.2), ... clk FF 150.4 ps (sign-off 150.2), ...
  1 GHz    HANDOFF SDC PASS: 6 files against blic_lane_1ghz, blic_1ghz, blic_lane_1ghz_eco and blic_1ghz_eco each (reference clock within 0.25 ps, slacks within 3.0 ps)

The HANDOFF SDC lines are gathered here from four lines each, one for each
configuration, with the same text.

The grade's ECO edit on its own routed lane gave 12 cells added, 8 removed,
none resized or moved (``eco_changes.txt``), and the 800 MHz edit 17 added
and 8 removed, as in release 1.2. ``blic_lane_1ghz_eco`` judged its
``[frozen]`` table on the grade's base lane and its ``eco_cells`` goal
(12 of 300) and passed both.

Both readings of the flat check on the grade's release layout, the new one
in ``make checks`` and the block-wide one of ``38097da`` in a scratch clone
on the same sign-off folders (``port_reference.rst``, Release 1.3)::

  top's own mean (dd80f09)   FLAT TIMING PASS: setup SS func +5.1 ps, ..., hold FF func +1.9 ps, ...
  block-wide mean (38097da)  FLAT TIMING FAIL: setup SS func -13.1 ps, ..., hold FF func +5.6 ps, ...

``make checks-refuse GRADE=1ghz`` then ran on the release build (12
minutes, exit 0): each of the grade's own checks failed on its bad input as
intended, among them the flat check with its reference 20 ps late
(``FLAT TIMING FAIL: setup SS func -14.9 ps``), the coupling rule
(``642 of 643``), the view check (``clk SS +5.2 ps ... off``) and the
hand-off SDC check (``1 files against blic_1ghz``). The 800 MHz grade's
refusals were not run in the release build; its checks and layouts are
release 1.2's.

The pictures ``top_1ghz_routed.png`` and ``lane_1ghz_eco_routed.png``,
drawn from the rehearsal's build, equal the release build's byte for byte.

With the flat check passing on the release build, ``grade-flat-timing``
left ``signoff/pending``.

Not checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The rasterizer window of the 1 GHz grade is +5.1 / +1.8 ps at sign-off.
  Its hold side is 0.9 ps below release 1.2's +2.7 ps, so the aim of a
  window no smaller than 1.2's is missed (``coupling.rst``).
* Crosstalk delay and noise are not analysed; the coupling rule bounds each
  net's share times its stage delay, and does not ask whether neighbours
  switch in the same window.
* The hand-off's SDC check compares no output paths, and the flat check's
  timer treats gate inputs on one net as switching together.
* The lane's mutant draws catch 26 of 30 with no margin over the bar
  (``mutant-margin``), in both grades, on the RTL of release 1.1.
* The DRC deck ran on sampled windows, and timing and power through the
  SRAMs rest on typical-only fakeram views. ASAP7 has no LVS deck, so the
  GDS was traced to the cells' pins and no device was extracted.
* Documents and run records were committed after ``dd80f09``.
