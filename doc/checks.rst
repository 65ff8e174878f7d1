Own checks
==========

The sign-off command judges each level on its own. A few targets fall
between the levels or outside what it measures, so we hold them with short
scripts of our own. ``make checks`` runs all of them on whatever is built,
and each prints one ``PASS`` or ``FAIL`` line with its figure. A check that
cannot read its input (a missing file, a stopped session, a line it cannot
parse) fails. While a check misses, its result line stands in
``signoff/pending`` under a key without a colon.

Every check has a bad input that it must refuse, and ``make checks-refuse``
shows each refusal. The targets live in ``mk/checks.mk``, the command lines
of the timer and the simulator in ``tools/checks.mk``.

Data
----

A level's final netlist, DEF and parasitics are taken from its sign-off run
(``build/signoff/blic_lane`` and ``build/signoff/blic``) once that run exists.
Until then the placed layout in ``build/blic_lane/place`` and
``build/blic/place`` stands in, without parasitics. Parasitics are read only
when both levels are final, and clocks are propagated only when both levels
have a tree. The lane's abstract is the one that the top's configuration
names for ``blic_lane``, and the RTL is the file list of ``design.json``. The
make variables ``CHECK_LANE_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_LANE_DEF``, ``CHECK_TOP_DEF`` and ``CHECK_LANE_LEF`` override the
choice.

Revisions
~~~~~~~~~

The base revision is the default. ``make checks REVISION=eco`` runs the same
checks on the ECO revision, with these inputs:

==================  ==============================================  ======================================
input               base                                            ECO revision
==================  ==============================================  ======================================
sign-off runs       ``build/signoff/blic_lane``, ``blic``           ``build/signoff/blic_lane_eco``,
                                                                    ``blic_eco``
configurations      ``signoff/blic_lane.toml``, ``blic.toml``       ``signoff/blic_lane_eco.toml``,
                                                                    ``blic_eco.toml``
RTL                 ``design.json``                                 ``designs/blic_eco.json`` (the patched
                                                                    copy in ``build/eco/rtl``)
results             ``build/checks``                                ``build/checks/eco``
==================  ==============================================  ======================================

Speed grades
~~~~~~~~~~~~

``make checks GRADE=1ghz`` runs every check on the 1 GHz grade: its sign-off
runs (``build/1ghz/signoff/blic_lane_1ghz`` and ``blic_1ghz``), its
configurations, its placed stand-ins under ``build/1ghz`` and its results in
``build/1ghz/checks``. Flat timing reads the grade's mode constraints
(``constraints/blic_1ghz_func.sdc`` and ``_shift.sdc``), so the port-register
bar follows the period (50 ps on ``clk``). The RTL is shared. ``make checks
REVISION=eco GRADE=1ghz`` judges the grade's ECO revision from
``build/1ghz/signoff/blic_lane_1ghz_eco`` and ``blic_1ghz_eco``, with
``signoff/blic_lane_1ghz_eco.toml`` and ``blic_1ghz_eco.toml``, into
``build/1ghz/checks/eco``. Its RTL is the patched copy that both grades share.

The revision's lane is edited after routing, so it has no placed stand-in,
and the checks that read the layout fail until both of its sign-off runs
exist. The listed RTL files are prerequisites of the four-state and latency
targets, so make builds the patched copy by its own rule before those benches
run.

Checks
------

========================  ============================================================  ======================
target                    holds                                                         input
========================  ============================================================  ======================
``check-flat``            setup at SS and hold at FF, in ``func`` and ``shift``, flat   both netlists, SPEF
``check-port-clocks``     clock arrival at every port register within 5% of the         same sessions
                          period of the mean that its budget counts from and of the
                          shared mean, at SS, TT and FF, with the spread broken
                          down by group
``check-scan``            a random pattern leaves every chain after exactly its         both netlists
                          length, at the lane and through the top's ports
``check-four-state``      no output of the top is unknown after both resets             RTL, both netlists
``check-latency``         at most 9 edges from a beat's acceptance to its first         RTL
                          decision's write-back, for a lane waiting on input
``check-layout``          lane utilization 54% within 2 points, channels between        both DEFs
                          lanes at most 12 um, SLVT at most 32% of cells
``check-ir``              static drop of each level at most 1% and of both together     both sign-off runs and
                          at most 2% on VDD and VSS, every SRAM configured at least     configurations
                          at its specified power
``check-power-groups``    power, count and area by group for the lane, the top's own    both sign-off runs,
                          cells and the block, each level adding up to sign-off's       DEFs and
                          power within 0.1%, and the flops' clocking and load by unit   configurations
``check-spares``          every spare group complete, tied and open, the t4 set at      final DEFs, spare
                          its places, report and DEF alike, the top's keep-outs. In     stage reports, t4
                          the revision, spares used plus cells retied at most 300       table
========================  ============================================================  ======================

``make coupling`` tables the share of coupling capacitance in the load of
each net on the 100 worst setup paths at SS and hold paths at FF of each
level and of the top's nets over 100 um, from the sign-off runs'
extraction, and flags nets over 40% within 20 ps of zero slack
(``runs/coupling.rst``). The table is a record with no bar. It stops on
inputs that it cannot read. The same target then holds the rasterizer's
nets to the rule in Rasterizer coupling below, and fails when a net misses
it. From release 1.3 it is part of ``make checks`` in both grades and both
revisions.

Flat timing
~~~~~~~~~~~

The top's sign-off times each lane by its Liberty view, so paths across a
lane pin are timed against a model. We read both netlists into one timer
session, link the top and read each lane's SPEF under its instance path. The
constraints are the sign-off SDC of the mode. The lanes' SRAMs get the 10%
derate of the lane's own SDC, because the top's SDC derates only its own
SRAM. One session is run for each corner and mode (SS and FF in both modes,
and TT in ``func`` for the port clocks). Setup is judged at SS and hold at
FF. Once parasitics are read, every driver must carry them, or the check
fails. The sessions also write the worst paths through lane pins.

Port delays count from the same reference as in sign-off of the top: the
register nearest the mean clock arrival of the top's own registers, midway
between early and late, at the session's corner. That mean is the latency
that the integration notes publish and that chip integration balances the
rasterizer, link and APB registers against. The SDC's helper would take the
mean over every register of the flat design instead. The lanes' registers
arrive later than the top's own, so on the release 1.2 layouts the whole
block's mean lies 8 to 12 ps after the top's at 800 MHz and 14 to 17 ps
after it at 1 GHz. In the 1 GHz grade that alone took the rasterizer input
from +3.1 to -12.1 ps (design review H-1, ``runs/port_reference.rst``).

The helper sets a reference only once the tree flag is set, and it cannot
leave the lanes out of a flat session. The session therefore reads the SDC
with the flag unset, so that every delay comes in without a reference, and
then sets each delay once more with the top's register as its reference.
No delay that has a reference pin is set twice, because the timer cannot
safely replace one, and a second delay set with ``-add_delay`` would leave
the helper's in place beside it (we tried it, and ``rast_data[95]`` kept
its -12.1 ps). The session writes the constraints as read
(``constraints_read.sdc``) and as timed (``constraints.sdc``), and it stops
unless the timer holds the same delays, one per port and clock edge, each
from the reference of its clock. A port with delays on two clock edges
stops it too.

Lane-pin paths run register to register through both trees, so they need
no reference and are timed as before.

The 32 scan ports that pass straight into the lanes' chains (``scan_in``
and ``scan_out`` 0 to 15) also count from the top's mean, on purpose. Their
registers sit in the lanes and arrive later, so for the inputs the top's
mean is the stricter side for hold. At FF in ``shift`` the lane chains'
``scan_in`` keep 17.0 ps instead of 24.7 ps at 800 MHz and 17.5 ps instead
of 33.3 ps at 1 GHz. For the outputs the top's mean is the stricter side for
setup and the looser one for hold, where ``scan_out`` keeps 89.9 and
104.6 ps.

Each session's ``result.txt`` names the reference register of each clock
with its arrival, the top's own mean and the whole block's mean, and the
verdict prints them. The worst rasterizer input paths go to
``rasterizer_setup.rpt`` and ``rasterizer_hold.rpt``. ``REFERENCE_SHIFT_PS``
counts every delay from that much after its reference, for the refusal
only.

Port-register clocks
~~~~~~~~~~~~~~~~~~~~

A port register is one whose data input a top port or a lane pin reaches, or
whose output reaches one. Scan, clock and reset pins are left out. The late
arrival of the rising clock edge is read at each such register's clock pin.
At each corner every register must lie within 5% of the period (62.5 ps on
``clk`` at 800 MHz and 50 ps at 1 GHz, 500 ps on ``apb_pclk``) of the mean
that its budget counts from:

* a register at a top port, of the mean late arrival of the top's own
  registers, which the top's port delays count from,
* a register on either side of a lane pin, of the mean late arrival of that
  lane's own registers, which the lane's port budgets count from.

A register on both takes the larger offset. The sessions write each level's
mean to ``result.txt`` (``clk_top_mean_arrival_ps``,
``clk_u_lane0_mean_arrival_ps`` and so on). The check also keeps its earlier
reading, against the shared mean of all port registers of both levels, and
holds it to the same limit, so the change is no looser. On the release 1.2
layouts the level means give a smaller figure at SS than the shared mean
(49.7 against 59.1 ps at 800 MHz, 33.4 against 42.3 ps at 1 GHz), because
the framer's port-fed gates lie nearer the top's own mean. At FF in the
1 GHz grade they give a larger one (37.3 against 29.8 ps), set by the
top-side registers of the lane pins against the lanes' later mean. Before
both levels have a tree the check fails, since there is no insertion delay
to judge.

A clock gate whose enable a port or lane pin reaches counts as a port
register, because the port's budget counts from the gate's own clock
arrival. Note that a gate sees the clock a level above the leaves that it
drives, so it arrives early.

Each register is kept with the buses that it meets, and the check prints the
spread by group at each corner before its verdict. The groups are:

* top ports by die edge: west (``rast_*``), east (``link_*``) and south
  (``apb_*``),
* lane pins by lane and by the side of the pin that the register is on, the
  lane's own register (``inside``) or the top's (``top side``). Every lane
  pin lies on the lane's south edge, so the side stands in for an edge,
* clock gates apart from flops within each of these.

For each group the line gives the count, the group's mean and range, and its
earliest and latest register with their offsets from the mean of the
group's level. The lines after the groups give the range of the group
means, the register farthest from its level's mean, the one farthest from
the shared mean, and the spread of the flops alone about their own mean. A
register that meets buses of two groups is listed in both. The
arrivals of every register, with its cell and buses, are in
``flat/CORNER_func/port_arrivals.txt``.

Scan shift
~~~~~~~~~~

The chains are first traced in the netlist from each ``scan_in`` bit to its
``scan_out`` bit, through buffers and inverters. Each chain's length, and
whether it inverts, comes from that trace (SDFH has only ``QN``). At the top
the trace of chains 0 to 15 passes through the lane netlist. The testbench
then holds ``scan_en`` at 1, runs both clocks at the 10 ns shift period,
shifts a random pattern into every chain and compares 256 bits at each
output after exactly the chain's length. The kit's cell models are used with
timing off. The kit models only the regular threshold, so the run uses
renamed copies for the other two.

Four-state outputs
~~~~~~~~~~~~~~~~~~

The testbench resets both domains, releases them, writes ``STRIPE_ROWS`` and
``CTRL`` over APB, reads registers and takes a snapshot, and offers random
beats on three cycles in four with ``link_ready`` high four cycles in five.
For 1,500 core cycles it checks that ``rast_ready``, ``link_valid``,
``link_frame_end``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
never unknown, and ``link_data`` wherever ``link_valid`` is high. The run
must send at least one link word. It runs on the RTL and then on the
netlists, because a register that the RTL resets can lose its reset on the
way.

Latency
~~~~~~~

Stripes are one row long. Each beat is sent only after every lane has made
no decision for 24 cycles, so each lane waits on it. For each lane we count
the rising edges from the one that accepts the beat to the first one after
which ``sts_decision`` of that lane is high, read inside the top. Every lane
must show ``sts_starved`` or ``sts_idle`` when the beat is accepted. 1,024
beats are sent over four stripes, the last two with ``CTRL.CTX_KEEP`` set,
so first words also meet the previous stripe's flush and context store. The
specification gives 8 edges, and the limit is 9.

Layout targets
~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the rows' bounding box, as
the flow does, and leaves fill and decap out. The channels are the gaps
between neighbouring lanes, taken from the lanes' placements and the width
in the lane's abstract. The SLVT share counts logic cells only (taps, fill,
decap and macros aside), for the lane, the top and the whole block with four
lanes.

IR-drop split
~~~~~~~~~~~~~

The drop limit of 2% on each rail is shared out as 1% for the lane and 1%
for the top, because the drops add. The check reads the drop of VDD and of
VSS from the ``ir`` items of each level's ``report.json``, holds each to its
level's 1%, and holds the sum of the two levels on each rail to 2%.

The specification gives 2.0 mW per 256x32, 3.0 mW per 256x64 and 1.0 mW per
64x28 SRAM. The drop analysis takes each SRAM's power from the fakeram
Liberty on the workload and adds the ``power.macro_mw`` entry of its master
from the level's configuration on top. Without an entry, only the Liberty's
figure is used. The entries stand in the locked limits files that the
configurations include: the 256x32 and the 64x28 in the lane's, the 256x64
in the top's. The Liberty's own figure is 2.28 mW per macro (2.15 mW of it is
the clock-pin energy of 1.345 pJ an edge at 800 MHz), so each SRAM is
analysed 2.28 mW above its specified power. That is 11.4 mW more in a lane
and 9.1 mW more for the top's byte buffers, and the drop is high by that
much (DR-10).

In the 1 GHz grade the specified figures scale with the clock, to 2.5, 3.75
and 1.25 mW, and the check holds the entries to those (``--clock-mhz``,
which the make target takes from the grade's period).

The check reads each level's configuration with its includes, as sign-off
does, and a key that two files set to different values fails. The SRAM
masters of a level are those in its run's ``power/instances.tsv``. Every one
must have an entry of at least its specified power, and every master of the
specification must be placed at one of the levels. The check prints the
entry, the Liberty's figure and their sum for each master.

Power by group
~~~~~~~~~~~~~~

We table power, count and area by group for each level, so that two builds
can be compared group by group. Names and power come from each level's
per-instance power table in its sign-off run (``power/instances.tsv``, TT on
the workload), and areas from the level's final DEF with the cell and SRAM
LEFs. Masters are matched first and instance names after, and every placed
instance must fall in exactly one group:

=======================  =====================================================
group                    rule
=======================  =====================================================
SRAMs                    master ``fakeram*``
flops                    master ``DFF*`` or ``SDF*``
clock gates              master ``ICG*``
clock tree buffers       ``clkbuf_*`` and ``sram_clock_buffer_*``
hold buffers             ``hold*``
global-route repair      ``load_slew*``, ``max_length*`` and ``wire*``
rebuffers                ``rebuffer*``
remapped cells           ``remap*``
split and cloned cells   ``split*`` and ``clone*``
port buffers             ``input*`` and ``output*``
scan buffers             ``scan_en_buffer_*`` and ``scan_out_buffer_*``
ECO cells                ``eco_cell_*``, in the revision's lane
spare cells              ``spare_*``, the spares and their tie cells, used or not
combinational logic      a last name part that starts with ``_``, or a ``$``
                         anywhere in the name
=======================  =====================================================

Fill, taps and end caps are counted apart and left out, and they must draw
no power. The clock tree buffers are split into roots behind gates (a
``clkbuf_0_*`` whose input net a clock gate drives in the DEF), leaves
(``clkbuf_leaf_*``) and trunk, which holds the rest and the SRAM clock
buffers. A table of the sinks per buffer follows each level.

The power table holds only the fakeram Liberty's own power for an SRAM
(2.28 mW). Sign-off adds the ``power.macro_mw`` entry of the master on top,
so the SRAM row adds the same entry from the level's configuration and is an
estimate. The block is the top's own cells plus each lane instance at the
lane's figures.

The check fails when an instance matches no group, when the DEF and the
power table do not hold the same instances with the same masters (fill and
taps aside), or when a level's groups and SRAM entries do not add up to
``power_mw`` of its ``report.json`` within 0.1%. The top counts each lane
instance at the lane run's ``power_mw`` for this. No table is written on a
failure. The tables go to ``power_groups.rst`` and ``power_groups.csv`` in
the results folder. ``POWER_BEFORE_LANE`` and ``POWER_BEFORE_TOP``, each a
sign-off folder and a final DEF, add the change of every group against
earlier runs.

The spares are placed after routing and stand apart from the design's
cells in every table. Each level's table is followed by its spares' count,
area and leakage in nW, which the mW columns round away.

The flop table follows each flop's clock pin up through buffers and
inverters. A flop is gated when a clock gate stands on the way and
free-running when the way ends at the clock port, and any other cell on the
way fails the check. Its load rate is the toggle rate of its ``Q`` or ``QN``
pin in sign-off's activity file over the cycle rate of its clock port (half
the port's toggle rate). The rate counts changes, so a flop that loads the
value it already holds counts as holding. Flops are grouped by unit, which
is the leading ``u_*`` part of the instance name.

Spare cells
~~~~~~~~~~~

The base carries spare cells at both levels, placed and tied by the spare
stage after the routed ECO stage. ``make check-spares`` reads each level's
final DEF (``build/blic_lane/final``, ``build/blic/final``), the stage's
report (``route/reports/spares.txt``) and, for the lane, the grade's t4
table in ``flow/spares``. It fails when:

* a ``spare_*`` instance fits no name of its level, or has another master
  than its kind, its t4 line or the tie cell,
* a group lacks one of the ten kinds, holds one twice or has no tie cell, or
  the ``spare_NN`` groups are not numbered from 00 without a gap,
* a spare is in the DEF but not the report or the other way round, or the
  two give another master, place, group or region,
* a t4 line has no spare, or its spare stands more than 10 um from the
  line's place (Manhattan distance of the origins), or a ``spare_t4_K`` has
  no line,
* an input of a spare is open or on a net that no tie cell of its group
  drives, or an output reaches any other pin,
* a tie net reaches anything but inputs of its group's spares, or more than
  24 of them,
* at the top, a spare overlaps the 1 GHz capture region (60, 2) to
  (100, 48) um, or stands less than 4 um from a wire of a net with the rule
  ``wide_spacing``. This is the straight-line distance from the cell's
  outline to the wire's centre line grown by 60 nm, the largest half extent
  of a via.

It prints the groups and the cells of each kind by region, with their area
and their leakage at TT with every input low, taken from the Liberty views
of each threshold. For the lane it prints the utilization with and without
the spares, as ``check-layout`` counts it, and the t4 cells that left their
places. For the top it prints the area of the top's own cells and the
nearest spare to a spaced net.

With ``REVISION=eco`` the same target judges the revision's lane against
the base lane. A spare is used when one of its outputs reaches another pin,
and a cell is retied when an input of a cell that is not a spare has moved
onto a net driven by a spare tie cell. Every spare of the base must be in
the revision with its master, and every spare that is not used must still
be tied in its group with its outputs open. The revision's figure, spares
used plus cells retied, must be at most 300. Sign-off's ``eco_cells``
counts only added and moved cells, which a metal-only edit leaves at zero.

``make inserted-cells`` tables the top's inserted cells by kind and by the
place of their nets (``runs/top_buffering.rst``) from the same DEF as the
other checks, with the spares on a row of their own. The table has no bar,
but a cell whose name fits no kind stops it.

Rasterizer coupling
~~~~~~~~~~~~~~~~~~~

The rasterizer inputs of the 1 GHz grade close with a few picoseconds of
slack, which a neighbour switching in the same cycle can take. We therefore
hold every net of the rasterizer's paths to a coupling rule, in both grades.
The nets are found in the top's SS and FF sessions of ``make coupling``,
which read the sign-off run's netlist, its SPEF of the corner and the
grade's functional SDC. They are:

* every net from the ``rast_data`` and ``rast_valid`` ports to the 129
  registers that they reach (``u_dist.capture_*``), which takes in the port
  nets and the nets between port buffers, hold buffers, rebuffers and gates,
* every data net in front of ``rast_ready``, back to the registers that
  launch it.

Each of the 129 endpoints and ``rast_ready`` also gets its own worst setup
path at SS and worst hold path at FF, and every net on these paths must be
among the nets found.

For each net and check we take the worst path through the net, whatever its
ends, and read the slack and the stage delay from it. The stage runs from
the arrival at the input pin of the net's driver to the arrival at the net's
next pin on the path, so it holds the driver's delay and the wire. A port
net's stage starts at the input external delay, so that it holds the drive
of the SDC's driving cell, and a register's output net starts at the clock
pin. The share is the net's coupling capacitance over its total load, as in
the table. A net meets the rule when

  share x stage < slack

holds for setup at SS and for hold at FF. A neighbour that switches against
the net doubles the coupling part of the load, and one that switches with it
removes that part. To first order the stage then moves by at most share x
stage, which overstates the move because the driver's own delay does not
scale with load.

The check prints ``COUPLING RULE PASS`` or ``FAIL`` with the number of nets
that meet, followed by the misses with the least margin first, and writes
every net to ``coupling_rule.rst`` and ``coupling_rule.csv`` in the coupling
folder. It also fails when an extraction or a net's section in it is
missing, when a session line cannot be parsed, when the inputs reach another
number of endpoints than 129, and when a net has no path through it or its
path no launch time, since the net then has no stage. Scratch sign-off runs
are judged by naming them in ``SIGNOFF_LANE`` and ``SIGNOFF_TOP``, with the
lane views in ``COUPLING_LANE_VIEWS``.

The rule does not cover:

* crosstalk delay. The timer counts coupling as load to ground, and no
  delay change caused by a neighbour is computed,
* glitches on quiet nets,
* switching windows. Every neighbour is taken to switch against the net in
  the same window,
* the slower edge that a disturbed stage hands to the next one,
* the shift mode.

Refusals
--------

==================================  ================================================================
target                              bad input
==================================  ================================================================
``check-flat-refuses``              80 buffers in front of ``u_lane0/pix_valid`` (``bad_netlist.py``)
``check-flat-reference-refuses``    the SS ``func`` session with every port delay counted 20 ps
                                    (1 GHz) or 170 ps (800 MHz) after the top's reference, about
                                    20 ps past the grade's rasterizer setup window, whose worst
                                    setup must then be a rasterizer input
``check-port-clocks-refuses``       the port-clock sessions with level means added, in which the
                                    late lane register lies 65.6 ps after its lane's mean at SS
                                    (48.0 ps from the shared mean) and 75.8 ps after it at FF,
                                    which the breakdown must name
``check-scan-refuses``              one lane flop's ``SE`` tied low (``bad_netlist.py``)
``check-four-state-refuses``        ``link_frame_end`` without its reset (``bad_rtl.py``)
``check-latency-refuses``           two more register stages in front of the lanes (``bad_rtl.py``)
``check-layout-refuses``            a lane DEF at 2% utilization and 75% SLVT, lanes 15 um apart
``check-ir-refuses``                a 64x28 configured at 0.9 mW and a top VSS drop of 1.31%,
                                    both of which must be named
``check-power-groups-refuses``      a small lane and top with an instance of no group, a DEF
                                    instance missing from the power table, a flop clocked through
                                    an AND gate and a top total 1% off sign-off's, each of which
                                    must be named, and no table written
``inserted-cells-refuses``          a small top with a buffer whose name fits no kind
``check-spares-refuses``            a copy of the grade's lane with one spare input on a signal
                                    net, one spare output on a port net, a t4 cell 20 um from its
                                    table place and a report line missing (``bad_spares.py``),
                                    judged as a base and as a revision, a second copy that reties
                                    301 cells, and a small top (``tests/cases/spares``) with a
                                    spare in the capture region and one 2.44 um from a spaced net,
                                    each of which must be named
``coupling-refuses``                a small lane without its SPEF, with a SPEF that has no
                                    coupling capacitors, with a path net that the SPEF lacks and
                                    with an empty path list. For the rasterizer rule, a hold net
                                    of the grade's top whose stage exceeds its slack is given a
                                    zero slack, a path without its launch time, no FF section
                                    and a thousandfold FF coupling (made by ``mk/coupling.mk``),
                                    and the FF extraction is left out
==================================  ================================================================

The bad inputs and their generators are in ``tests/checks``. The two
refusals of the top's port reference make theirs in their make rules. Every
refusal was seen to fail as intended. The refusals that make a faulty copy of a
netlist or the RTL take it from the revision that is judged.

Results
-------

The last run of ``make -k checks`` and ``make -k checks-refuse`` was on the
base revision, from the final netlists, DEF and parasitics of lane run 6 and
top run 4. Every refusal failed as intended.

On the ECO revision only the RTL benches could run, on the patched copy. The
latency was 8 edges for all 4,096 lane measurements and the four-state run
showed no unknown output with 228 link words, both PASS. The checks that
read the revision's layout failed, because its sign-off runs do not exist
yet. The four-state and latency refusals failed as intended on the
revision's RTL as well.

=====================  ==================================================================  ======
check                  figure                                                              result
=====================  ==================================================================  ======
flat timing            setup SS ``func`` +46.9 ps, ``shift`` +933.1 ps, hold FF +11.1 ps   PASS
                       in both modes
port-register clocks   1,097 ``clk`` registers within 77.4 ps at SS, 57.9 at TT, 47.4 at   FAIL
                       FF, limit 62.5 ps. ``apb_pclk`` within 1.6 ps
scan shift, lane       4 chains of 962 to 965 flops, 256 bits each, none wrong             PASS
scan shift, top        20 chains of 636 to 1,048 flops, lane chains included               PASS
four-state, RTL        no unknown output in 1,500 cycles, 234 link words                   PASS
four-state, netlist    no unknown output in 1,500 cycles, 234 link words                   PASS
latency                8 edges for all 4,096 lane measurements                             PASS
lane utilization       53.91% of a 73.06 x 109.62 um core                                  PASS
channels               9.88, 10.31 and 9.88 um                                             PASS
SLVT share             lane 1.8%, top 4.0%, whole block 2.3%                               PASS
IR-drop split          VDD 0.49% + 0.53% = 1.03%, VSS 0.44% + 0.73% = 1.17%, every         PASS
                       SRAM configured at its specified power
=====================  ==================================================================  ======

The port-clock spread comes from the framer's eight clock gates whose enable
``link_ready`` reaches. They see the clock 69 to 77 ps before the mean at SS,
and without them the 1,089 flops lie within 34.1 ps of their own mean. Among
the flops, the lanes' registers at their pins arrive 11 to 23 ps after the
mean (lane 3 latest) and the top's port registers 2 to 14 ps before it::

  top east, clock gates        8   -73.0    8.1  -77.4 u_framer.clockgate$_7 (ICGx1_ASAP7_75t_R), ...
  top west                   131   -13.5    5.1  -16.7 u_dist.capture_data[34]$_DFF_P_ (SDFHx1_ASAP7_75t_R), ...
  u_lane3 pins, inside       111   +23.4   27.0  +7.6 u_lane3/u_input.data_q[27]$_DFF_P_ (SDFHx1_ASAP7_75t_R), ...
  between groups, means from -73.0 (top east, clock gates) to +23.4 (u_lane3 pins, inside), 96.4 ps apart
  without the clock gates, 1089 registers within 34.1 ps of their own mean 315.8 ps

The top's port reference came later. Flat timing and port-register clocks
were run with it on the release 1.2 layouts of both grades, beside the
earlier readings, and are recorded in ``runs/port_reference.rst``.

The power groups came later and were run on their own, on the sign-off runs
of both revisions of the 31c06b9 build, and both passed. The base gives
2.809 mW outside the SRAMs per lane, 3.242 mW for the top's own cells and
14.477 mW of the block's 117.240 mW. The revision, compared with the base
through ``POWER_BEFORE_LANE`` and ``POWER_BEFORE_TOP``, gives 14.467 mW of
117.231 mW, with 18 ECO cells per lane. ``make check-power-groups-refuses``
failed as intended. The release 1.0 tables are kept in
``runs/power_groups_1_0.rst``.

The spare check was first run on the base layouts with spares of both
grades, lane and top, and passed on all four. The leakage is the Liberty's
at TT with every input low. The utilization is the lane's, without and with
the spares.

===============  ==========================  =====  ====  ========  ==========  ===============
layout           groups                      cells  ties  area um2  leakage nW  utilization
===============  ==========================  =====  ====  ========  ==========  ===============
lane, 800 MHz    1 t4, 5 fine, 16 coarse       262    25     25.14        85.8  52.64 to 52.95%
lane, 1 GHz      1 t4, 5 fine, 17 coarse       267    25     25.66        69.6  53.21 to 53.53%
top, 800 MHz     26 coarse                     286    26     27.29        30.8
top, 1 GHz       15 coarse                     165    15     15.75        17.8
===============  ==========================  =====  ====  ========  ==========  ===============

The t4 group holds the edit's 17 cells at 800 MHz, moved by 0.05 to
4.43 um, and its 12 cells at 1 GHz, moved by 1.94 to 8.59 um, because the
stage keeps them clear of the wires on M1 and M2 with a wider margin than
the other spares. The 1 GHz top's nearest spare stands 4.49 um from a
spaced net (``spare_01_xor2`` and ``net480``). ``make check-spares-refuses``
and ``make inserted-cells-refuses`` failed as intended in both grades.

The revision's check was run on the metal-only revisions of both grades
and passed. The 800 MHz revision uses 17 spares and reties 7 cells, 24 of
300, and the 1 GHz revision uses 12 spares and reties 7 cells, 19 of 300.
Every spare not in use is still tied with its outputs open. The power
groups' spare rows, from sign-off runs of an earlier placement of the
spares, held 262 cells and 85.8 nW a lane at 800 MHz and 267 cells and
69.6 nW at 1 GHz, with no internal or switching power, equal to the
check's Liberty figures.
