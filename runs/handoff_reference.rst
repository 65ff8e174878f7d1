Port reference of the hand-off views
====================================

Chip integration balances the rasterizer, link and APB registers against
the mean clock arrival at the top's own registers, at each corner. Sign-off
of the top counts its port budgets from that mean, and the integration
notes publish it. Two hand-off views of release 1.2 stated another
reference (design review, H-2 and H-3). We changed both and added a check
for each, and then gathered the hand-off of both grades again from the
release 1.2 build (clean clone of ``fd90d75``), whose databases, DEFs,
netlists and lane views are byte-equal to the working build's.

Cause
-----

The top's Liberty view is written with the four lanes as macros. Its
minimum and maximum clock tree path tables therefore span the earliest top
register to the latest lane register, and their middle lay 12 to 19 ps
after the top's own mean. Read behind the BUFx4 that sign-off drives the
clock pin with, the 1 GHz SS view gave 279.4 ps where sign-off reports
261.2 ps:

::

  VIEW LATENCY FAIL (clk SS +18.3 ps, clk TT +18.5 ps, apb_pclk TT +1.1 ps, clk FF +18.4 ps off): clk SS 279.4 ps (sign-off 261.2), ...

The hand-off SDC was resolved in one SS session for each mode. Its port
delays counted from the register nearest the SS mean, which at FF is no
longer near the FF mean. Timed at FF, the 1 GHz functional file of
release 1.2 gives:

::

  blic_func.sdc FAIL: setup +70.58 ps (sign-off +68.94), hold +0.14 ps (sign-off +2.75), ...
    reference ... clk u_counters.count[11][29]$_SDFFE_PP0P_/CLK at 149.02 ps (sign-off u_counters.count[0][2]$_SDFFE_PP0P_/CLK at 151.10)
    clk reference -2.08 ps from sign-off's

Fix
---

* The session that writes each corner's top view also measures the mean
  clock arrival at the top's own registers from a sharp edge at the clock
  pin (the lanes and SRAMs are macros there). A short script then shifts
  the four tables of each clock so that the middle of the rising tables at
  the sharpest edge is that mean. The range of the tables is kept.
* Each level's SDC is written once for each corner and mode, in a session
  with that corner alone, as ``LEVEL_CORNER_MODE.sdc``.
* ``make handoff`` drives the handed-off top view's clock pins with the
  constraints' BUFx4 in a timer session and holds the middle of the rising
  latencies to sign-off's mean arrival within 1 ps at SS, TT and FF.
* ``make handoff`` times each written SDC at its corner on the routed
  database, the handed-off SPEF and the lane view of that corner. The
  reference register's clock must arrive within 0.25 ps of sign-off's
  reference, and the worst register and input-path slacks must lie within
  3 ps of sign-off's at the same endpoints.

The first comparison of slacks differed by up to 13 ps in the lane, on
``u_row3.u_ram`` to ``u_template.entry[14]``. The session's timer takes the
inputs of a gate that share a net (``u_template._1605_``, A2 and A3) as
switching together, and sign-off's one at a time. A hook now sets the
session's timer as sign-off's, after which that path reads +82.40 ps against
sign-off's +82.45 ps. Output paths stayed 25 to 36 ps tighter than in
sign-off, because the session's timer takes the reference register's
arrival on the capture side from the other side of the derates, so they
were left out until the change under Output paths below.

Results
-------

We ran ``make handoff`` for the 800 MHz grade (both revisions, 278 s on
one core) and ``make handoff-base GRADE=1ghz`` (129 s), with the hand-off
folders under a scratch folder and every input variable set to the release
1.2 build and its sign-off runs. Figures are from the working tree that
became commit ``c2afbb2``.

==========================  ======================  ======================
figure                      800 MHz, 1.2 / now      1 GHz, 1.2 / now
==========================  ======================  ======================
``clk`` view middle, SS     296.1 / 277.2 ps        279.4 / 261.3 ps
``clk`` view middle, TT     220.5 / 206.1 ps        208.8 / 190.5 ps
``clk`` view middle, FF     179.2 / 167.1 ps        169.5 / 151.3 ps
sign-off latency SS/TT/FF   276.9 / 205.9 / 166.9   261.2 / 190.3 / 151.1
FF SDC ``clk`` reference    +1.64 / +0.04 ps        -2.08 / +0.07 ps
FF ``rast_data`` hold       +18.17 / +16.76 ps      +0.14 / +2.52 ps
sign-off FF input hold      +16.71 ps               +2.75 ps
==========================  ======================  ======================

The reference rows give the written file's ``clk`` reference against
sign-off's at FF. The hold rows give the worst hold of the ``clk`` input
paths in the timer session on the functional FF file.

::

  VIEW LATENCY PASS: clk SS 261.3 ps (sign-off 261.2), apb_pclk SS 154.8 ps (sign-off 154.4), clk TT 190.5 ps (sign-off 190.3), apb_pclk TT 110.3 ps (sign-off 110.0), clk FF 151.3 ps (sign-off 151.1), apb_pclk FF 86.0 ps (sign-off 85.6) (middle of the rising clock tree paths behind sign-off's driver, at most 1.0 ps off)
  HANDOFF SDC PASS: 6 files against blic_1ghz (reference clock within 0.25 ps, slacks within 3.0 ps)
  HANDOFF SDC PASS: 6 files against blic_lane_1ghz (reference clock within 0.25 ps, slacks within 3.0 ps)

At 800 MHz both revisions passed in the same way, with the ``clk`` view
middles 0.2 to 0.3 ps and the ``apb_pclk`` middles 0.5 ps after sign-off.
The largest slack difference was 2.45 ps on the 800 MHz top at TT, where
the written reference is a rasterizer capture register
(``u_dist.capture_data[109]``) and sign-off's a framer register.

Each check was seen to fail. ``make handoff-view-refuses`` wrote the SS view
5 ps late:

::

  VIEW LATENCY FAIL (clk SS +5.2 ps, apb_pclk SS +5.4 ps off): clk SS 266.3 ps (sign-off 261.2), ...

``make handoff-sdc-refuses`` swapped the FF functional file's ``clk``
reference for ``u_buf1.queue_index[4][3]``, 3.00 ps before sign-off's:

::

  blic_FF_func.sdc FAIL: setup +71.95 ps (sign-off +68.94), hold -0.17 ps (sign-off +2.75), ...
    clk reference -2.93 ps from sign-off's

A session without the hook stops with an error, and make refuses the
verdict when the hook file is missing.

Not run
-------

* ``make handoff`` on the working build's own folders. Its sign-off runs
  under ``build/signoff`` and ``build/1ghz/signoff`` predate its layouts
  (their DEF sums differ), and its GDS were streamed again after the
  release build's runs, so the sign-off record refuses them. The release
  1.2 build's runs read the same DEFs and views.
* The 1 GHz ECO revision. ``make handoff GRADE=1ghz`` gathered the base and
  stopped at the revision, because the grade's ECO sign-off runs have no
  report yet.
* The hook ``signoff_timing.tcl`` is not yet in ``tools/``. These runs took
  it from a scratch folder (``HANDOFF_HOOKS``).
* No chip-level tree was built on the shifted views. The check reads the
  tables as a chip tool would, but nothing balanced a chip against them.

Output paths
------------

The SDC check of each written file compared register and input paths but
no output path, because the sessions read every output path tighter than
sign-off. We timed the output ports of all 48 written files of release
1.3 (both grades, both revisions, both levels, three corners and two
modes) with the unchanged session, and found them 4.8 to 39.3 ps tighter.

Cause
~~~~~

Every written output delay counts from a reference register
(``-reference_pin``). Sign-off's timer takes that register's clock arrival
from the data path's own side of the derates, the late arrival for setup
and the early one for hold, and removes no reconvergence pessimism. The
session's timer takes the register as a capture clock, the early arrival
for setup and the late one for hold, and credits back the clock path that
it shares with the launching register. The gap is therefore the
register's early to late spread less that credit, which differs from path
to path. For ``rast_ready`` on the 800 MHz top at SS, an OpenROAD session
on sign-off's database and effective constraints (times in ns) and the
hand-off session (times in ps) give:

::

  sign-off  0.0001    1.5512 ^ u_framer.fifo_entry[3][26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
            0.0000    1.5212   clock reconvergence pessimism
           -0.8100    0.7112   output external delay
                      0.1979   slack (MET)
  session   0.2806 1502.7629 ^ u_framer.fifo_entry[3][8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           14.4017 1487.1646   clock reconvergence pessimism
         -810.0000  677.1646   output external delay
                    163.8314   slack (MET)

Both reference registers arrive at about 301.2 ps on the late side and
252.7 ps on the early side. Sign-off adds the late arrival, and the
session the early one plus 14.4 ps of credit, which leaves it 34.0 ps
short.

Fix
~~~

Rather than compare each written output delay with the one that sign-off
applied, we made the sessions read output delays as sign-off does, so that
one slack comparison covers the port, clock, side, value and reference of
every delay. The session reads the written SDC without its output delays
that name a reference pin, measures each reference register's early and
late arrival, and sets each of those delays again against the ideal clock
edge, less the late arrival for ``-max`` and the early one for ``-min``. An output delay that it cannot
parse stops the session. The verdict now takes all of sign-off's
endpoints and holds every output path to sign-off's slack at its own port
within 3 ps, the tolerance of the register paths.
``make handoff-sdc-output-refuses`` checks that it fails on a bad delay.

Results
~~~~~~~

We ran ``make handoff`` and ``make handoff GRADE=1ghz`` on the working
tree over ``30c91f6``, with every input variable set to the release 1.3
build (clean clone of ``dd80f09``) and its sign-off runs, and the hand-off
folders under a scratch folder. The two runs took 351 s and 464 s, with
four jobs on four cores of a busy machine. All eight SDC verdicts and four view checks
passed, and the four manifests equal those of the release 1.3 hand-off.
The figures before come from the previous session script on the same
written files, timed at the output ports alone.

A path is one output port on one side in one file. The lane has 79
output ports and the top 121, each timed for setup and hold in six files.
A negative difference means the session reads the path tighter than
sign-off.

=================  ============  =================  ================
grade, revision    paths         before, lane/top   after, lane/top
=================  ============  =================  ================
800 MHz, base      948 + 1,452   -26.27 / -39.26    +1.14 / -2.58
800 MHz, ECO       948 + 1,452   -27.50 / -39.26    +0.33 / -2.58
1 GHz, base        948 + 1,452   -24.49 / -30.68    -0.21 / -0.24
1 GHz, ECO         948 + 1,452   -24.50 / -30.68    -0.48 / -0.24
=================  ============  =================  ================

::

  blic_SS_func.sdc ok: ..., outputs setup +193.17 ps (sign-off +193.25, scan_out[15]), outputs hold +106.56 ps (sign-off +106.49, apb_prdata[20]), 242 output paths within 0.26 ps (link_data[51] setup)
  blic_TT_func.sdc ok: ..., outputs setup +252.38 ps (sign-off +254.76, rast_ready), outputs hold +71.11 ps (sign-off +71.06, apb_prdata[20]), 242 output paths within 2.58 ps (link_data[56] setup)

The largest difference after the change is on the 800 MHz top at TT. Its
written ``clk`` reference, ``u_dist.capture_data[109]``, arrives within
0.05 ps of sign-off's ``u_framer.fifo_entry[0][60]`` on the mean, but its
early to late spread is 29.8 ps against 34.7 ps, so its late arrival is
2.4 ps earlier. The input setup paths of that file read 2.45 ps apart for
the same reason. This leaves 0.4 ps of the tolerance.

``make handoff-sdc-output-refuses`` failed as intended in both grades, in
72 s and 68 s. At 800 MHz it reads:

::

  blic_SS_func.sdc FAIL: ..., outputs setup +192.95 ps (sign-off +193.25, scan_out[15]), ..., 242 output paths within 4.91 ps (rast_ready setup)
    rast_ready setup +192.95 ps against sign-off's +197.86 ps

``make handoff-sdc-refuses`` also still fails as intended (54 s). With the
``clk`` reference 2.95 ps early it now also names 86 output paths more
than 3 ps off. A session on a written file with ``-rise`` added to one
output delay stopped with ``unparsed output delay``.

Not run
~~~~~~~

* ``make handoff`` on the working build's own folders. Its lane databases
  had been laid out again after release 1.3, so its sign-off runs no
  longer read them, and the sign-off record refuses them. The release 1.3
  build is unchanged.
* ``make checks-refuse`` as a whole. Only the two SDC refusals were run.
* No chip timer read the written files. How such a timer reads
  ``-reference_pin`` on an output delay is stated in the integration
  notes, not tested.

