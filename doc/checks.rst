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
have a tree. The make variables ``CHECK_LANE_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_LANE_DEF`` and ``CHECK_TOP_DEF`` override the choice.

Checks
------

========================  ============================================================  ======================
target                    holds                                                         input
========================  ============================================================  ======================
``check-flat``            setup at SS and hold at FF, in ``func`` and ``shift``, flat   both netlists, SPEF
``check-port-clocks``     clock arrival at every port register within 5% of the         same sessions
                          period of that clock's mean, at SS, TT and FF
``check-scan``            a random pattern leaves every chain after exactly its         both netlists
                          length, at the lane and through the top's ports
``check-four-state``      no output of the top is unknown after both resets             RTL, both netlists
``check-latency``         at most 9 edges from a beat's acceptance to its first         RTL
                          decision's write-back, for a lane waiting on input
``check-layout``          lane utilization 54% within 2 points, channels between        both DEFs
                          lanes at most 12 um, SLVT at most 32% of cells
``check-ir``              static drop of the lane at most 1% and of the top at most     both sign-off runs
                          1%, with the SRAM power that the analysis used
========================  ============================================================  ======================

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

Port-register clocks
~~~~~~~~~~~~~~~~~~~~

A port register is one whose data input a top port or a lane pin reaches, or
whose output reaches one. Scan, clock and reset pins are left out. The late
arrival of the rising clock edge is read at each such register's clock pin,
and every register must lie within 5% of the period of the mean arrival of
its clock (62.5 ps on ``clk``, 500 ps on ``apb_pclk``), at each corner. The
top's registers and the lanes' registers share one mean, because the budgets
on both sides of a lane pin count from it. Before both levels have a tree
the check fails, since there is no insertion delay to judge.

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

The drop limit of 2% is shared out as 1% for the lane and 1% for the top,
because the drops add. The check reads each level's ``ir_drop_pct`` from its
sign-off report and the power of each SRAM from ``power/instances.tsv``. The
specification gives 2.0 mW per 256x32, 3.0 mW per 256x64 and 1.0 mW per
64x28. Sign-off adds these to the fakeram Liberty's own clock-pin energy
(about 2.15 mW per macro at 800 MHz), so the line states the power that each
SRAM was analysed at and how far it lies above the specified figure. The
check fails when any SRAM was analysed below its specified power, because the
drop would then be optimistic. The column names of ``instances.tsv`` are
taken from its header (a master or cell column and a total column). A file
without them fails.

Refusals
--------

=============================  ================================================================
target                         bad input
=============================  ================================================================
``check-flat-refuses``         80 buffers in front of ``u_lane0/pix_valid`` (``bad_netlist.py``)
``check-port-clocks-refuses``  sessions with 71.5 ps of port-register offset at FF
``check-scan-refuses``         one lane flop's ``SE`` tied low (``bad_netlist.py``)
``check-four-state-refuses``   ``link_frame_end`` without its reset (``bad_rtl.py``)
``check-latency-refuses``      two more register stages in front of the lanes (``bad_rtl.py``)
``check-layout-refuses``       a lane DEF at 2% utilization and 75% SLVT, lanes 15 um apart
``check-ir-refuses``           a top drop of 1.31% and a 64x28 analysed at 0.9 mW
=============================  ================================================================

The bad inputs and their generators are in ``tests/checks``. Every refusal
was seen to fail as intended.

Results
-------

The last run used the placed netlist and DEF of each level and the RTL as
committed. The top's netlist predates the framer's frame-end reset and the
flow's move of the inferred clock gates' test enables onto ``scan_en``. No sign-off run of either level existed, so there were
no parasitics and no clock tree.

=====================  ==================================================================  ======
check                  figure                                                              result
=====================  ==================================================================  ======
flat timing            setup SS ``func`` +129.5 ps, ``shift`` +988.8 ps, hold FF -11.3 ps    FAIL
                       in both modes (ideal clocks, no parasitics)
port-register clocks   no clock tree                                                       FAIL
scan shift, lane       4 chains of 962 to 965 flops, 256 bits each, none wrong             PASS
scan shift, top        lane chains pass, chains 16 to 19 (636 to 1,046 flops) unknown       FAIL
four-state, RTL        no unknown output in 1,500 cycles, 234 link words                   PASS
four-state, netlist    ``link_frame_end`` unknown in 143 samples                           FAIL
latency                8 edges for all 4,096 lane measurements                             PASS
lane utilization       54.97% of a 70.85 x 106.38 um core                                  PASS
channels               9.94, 9.94 and 10.37 um                                             PASS
SLVT share             lane 2.1%, top 2.4%, whole block 2.1%                               PASS
IR-drop split          no sign-off run to read                                             FAIL
=====================  ==================================================================  ======

The hold miss is at the APB inputs and ``scan_in[16]`` with ideal clocks and
a zero input delay, which the top alone shows as well. The top's chains 16
to 19 fail because 53 clock gates that synthesis inferred have their test
enable tied low in that netlist, so the banks behind them take no shift
clock. The netlist's unknown ``link_frame_end`` is the missing reset that the
RTL has since gained. Both come from the top netlist being older than those
fixes. The routed lane of an interim run passed the scan shift and had a
utilization of 57.6%, outside the target.
