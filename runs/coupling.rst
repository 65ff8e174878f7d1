Crosstalk exposure
==================

The router's cures for nets that a switching neighbour could disturb are
turned off at both levels, and neither sign-off nor our own checks look at
coupling. We measured how much of the load of each critical net is coupling
capacitance to other nets, on release 1.1: the lane and top sign-off runs of
the clean build of ``fa8af5f``. The tables below were written by ``make
coupling`` (``scripts/coupling.py`` and ``scripts/coupling_paths.tcl``) at
commit ``b7a19cf``, in 26 s on two cores::

  make coupling SIGNOFF_LANE=/var/cache/blic/release11/build/signoff/blic_lane \
    SIGNOFF_TOP=/var/cache/blic/release11/build/signoff/blic \
    COUPLING_LANE_VIEWS=/var/cache/blic/release11/build/blic_lane/abstract \
    COUPLING_SOURCE="release 1.1, the sign-off runs of the clean build of fa8af5f"

The full table of 1,646 rows goes to ``build/checks/coupling/coupling.csv``,
which is not kept in the repository.

Method
------

- Each level is timed in one session of the router's timer for each corner,
  from the run's layout netlist, its SPEF of that corner and the grade's
  functional SDC (``blic_lane_func.sdc``, ``blic_func.sdc``). At the top the
  lanes are the release's own lane views at SS and FF. The sessions give the
  same paths with the constraints of ``fa8af5f``.
- The 100 worst setup paths at SS and the 100 worst hold paths at FF are
  kept, one to an endpoint. Every net on their data paths is tabled with the
  worst of these paths through it.
- Every top net with over 100 um of routed wire in the final DEF is tabled
  with the worst setup path at SS and the worst hold path at FF through it.
  There are 168, from 100 to 207 um. Nine are clock nets and three belong to
  the ``scan_en`` tree, which the functional SDC holds at 0, so these twelve
  have no slack.
- Coupling is the sum of a net's coupling capacitors in the SPEF. The total
  is the SPEF's total for the net (wire to ground and coupling) plus the pin
  loads that the timer sees, which include the SDC's 5 fF on output ports.
  The extraction carries no pin loads, and without them a net of 0.1 fF of
  wire reads as 80% coupling.
- Lengths are the routed segments of the final DEF. They add up to the
  router's own totals after the routed ECO stage, 108,495 um for the lane
  and 149,197 um for the top.
- The SS and FF parasitics of these runs are one extraction (the files are
  equal), so the setup and hold shares of a net differ by their pin loads
  alone.

Threshold
---------

The timer treats a coupling capacitor as a load to ground. A neighbour that
switches the other way doubles its effect and one that switches the same
way removes it, so the load of a stage can move by its share either way, and
so can the part of the stage delay that the load sets. On the worst setup
paths at SS a stage (a cell and the wire it drives) takes 33 ps at the
median, and 62 ps (lane) or 46 ps (top) at the 90th percentile. A 50 ps
stage at 40% can therefore move by 20 ps on its own, which is the whole
window. We flag a net when its share is over 40% and the worst path through
it has less than 20 ps of slack. Hold stages at FF are shorter (16 ps at the
median at the top), so the rule is cautious for hold.

Results
-------

==============  ====  ========  =======  ===========  =========  ==============  ======================
category        nets  over 40%  flagged  worst share  its slack  its net         stage ps, median / 90%
==============  ====  ========  =======  ===========  =========  ==============  ======================
lane setup      555   19        0        63.4%        +73.5      _1366_          33.2 / 62.1
lane hold       100   0         0        25.2%        +13.6      u_coder._1749_  -
top setup       519   59        0        77.7%        +153.3     rast_data[121]  33.7 / 45.7
top hold        136   1         1        47.6%        +11.6      net1047         15.7 / 19.6
top long setup  168   125       0        80.2%        +904.5     _1957_          -
top long hold   168   126       0        80.2%        +75.5      _1957_          -
==============  ====  ========  =======  ===========  =========  ==============  ======================

- Lane, setup. 19 of 555 nets are over 40% and none is flagged, because the
  lane's worst path has +69.7 ps. The five most exposed are the read nets of
  ``u_row3``'s SRAM into the template (54 to 63%, 75 to 83 um), on the five
  worst lane paths (+69.7 to +85.7 ps). On the worst path ``_1370_`` carries
  7.64 of 13.12 fF as coupling. Its stage is 12.0 ps of wire (439.0 to
  451.0 ps), because the fakeram's read delay does not depend on its load,
  so a neighbour can move it by about 7 ps plus the slower edge at the next
  gate. The other 19 nets of that path are at 14% or less. The remaining 14
  nets over 40% lie on paths into the context store's write data (13, +99.4
  to +124.8 ps) and into the coder's state (+123.8 ps).
- Lane, hold. No net is over 40% (the worst is 25.2%). All 100 paths are
  single hops from a register's output to the next register's scan input,
  at +10.9 to +13.6 ps.
- Top, setup. 59 of 519 nets are over 40% and none is flagged. 54 of them
  lie on the rasterizer inputs from ``rast_data`` into
  ``u_dist.capture_data`` (+152.0 to +192.6 ps), the others on ``rast_valid``,
  ``rast_ready`` and three lane scan outputs. The rasterizer bus is the most
  exposed part of the block. On the worst top path ``rast_data[126]`` has
  72.4% over 18.0 ps of wire from the pin, and ``net1113`` has 68.3% over a
  stage of 85.7 ps (``rebuffer1113`` to ``hold2925``). Share times stage adds
  up to about 74 ps on that path, an upper bound because it also scales the
  cells' own delay, and it stays inside the +152.0 ps at 800 MHz.
- Top, hold. One net is flagged. ``net1047`` runs 71 um from
  ``u_buf3.input_data[63]`` to the buffer SRAM's ``wd_in[63]`` with 6.23 of
  13.09 fF as coupling (47.6%), on a path of +11.6 ps. Its stage is 13.3 ps
  (``rebuffer1047`` to ``hold2401``), so a neighbour switching with it can
  take at most about 6 ps off, and the path keeps about 5 ps. The other 135
  nets are at 38% or less.
- Top, long nets. 125 of the 168 are over 40% in setup and 126 in hold (54%
  at the median). None is flagged. The smallest slacks among them are
  +247.3 ps in setup (``scan_in[15]`` into ``u_lane3``) and +35.1 ps in hold
  (between two of the framer's ``link_data`` registers). Two long nets into ``u_buf2``'s SRAM have hold
  slacks of +18.3 and +19.4 ps, at 31% and 37%. The nine clock nets carry 8%
  to 18%.

At 1 GHz the worst paths of both levels lose 250 ps of slack unless closure
changes them. The rasterizer inputs (up to 78% on the worst top paths) and
the read nets of ``u_row3``'s SRAM (54 to 63% on the worst lane paths) were
then expected to matter first (release 1.2 below).

Not checked
-----------

- The share measures exposure. No crosstalk delay or glitch was computed,
  and the flag does not ask whether neighbours can switch in the same window.
- Only the functional mode was timed. Clock tree nets are tabled only among
  the top's long nets, and the lane's long nets are not listed.
- The fakeram views are typical only, so the slacks through the SRAMs and
  the pin loads of their inputs are estimates.

Release 1.2
-----------

The same command ran on the sign-off runs of the release 1.2 build (clean
clone of ``fd90d75``), for the 800 MHz grade and, with ``GRADE=1ghz``, for
the 1 GHz grade (``build/r12/800`` and ``build/r12/1ghz`` in the working
build, not kept)::

  800 MHz  COUPLING: top setup: 517 nets, 56 over 40%, 0 flagged
           COUPLING: top hold: 131 nets, 2 over 40%, 2 flagged
  1 GHz    COUPLING: lane setup: 488 nets, 13 over 40%, 0 flagged
           COUPLING: top setup: 476 nets, 10 over 40%, 9 flagged
           COUPLING: top hold: 407 nets, 6 over 40%, 6 flagged

==============  =======================  =======================
category        800 MHz, nets / over     1 GHz, nets / over
                40% / flagged            40% / flagged
==============  =======================  =======================
lane setup      555 / 19 / 0             488 / 13 / 0
lane hold       100 / 0 / 0              100 / 0 / 0
top setup       517 / 56 / 0             476 / 10 / 9
top hold        131 / 2 / 2              407 / 6 / 6
top long nets   173 / 129 (setup) / 0    154 / 121 (setup) / 0
==============  =======================  =======================

The 800 MHz grade reads as release 1.1 did. Its two flagged nets feed
``u_buf3``'s SRAM write data on hold paths of +10.5 and +11.5 ps
(``u_buf3._0038_`` at 44.1% and ``net1047`` at 56.9%). A neighbour can take
at most about 7 ps off ``net1047``'s 13 ps stage, which leaves about 4 ps,
so neither was given spacing.

In the 1 GHz grade every flagged net lies on the rasterizer inputs, which
are closed to a few picoseconds. Nine nets carry 40 to 54% coupling on
setup paths of +3.3 to +7.9 ps, and four of them the same on hold paths of
+5.3 to +11.3 ps. Most are the nets from the rasterizer port buffers across
the 60 um to the capture registers, stages of 21 to 23 ps at SS, so a
neighbour switching against them could take 9 to 12 ps, more than their
slack. These nets need spacing or a shield before the grade can count as
robust. That was found on the release build and was not applied, so the
exposure stays open with the grade's other miss.

After the release build we tried the cure on the grade's working build (the
release layout). With ``top(spaced_registers)`` set to ``u_dist.capture_*``
in the grade, the global-route stage gives twice the layers' spacing to the
544 nets into the capture registers' data pins (``flow/global_route.tcl``,
SPACED NETS, off in both grades as released). Sign-off then read
+2.0 / +2.9 ps (setup SS / hold FF) and the table::

  COUPLING: top setup: 515 nets, 4 over 40%, 4 flagged
  COUPLING: top hold: 336 nets, 4 over 40%, 4 flagged

The flags fell from 9 and 6 to 4 and 4, at 41 to 49%. Most of those left
are nets that the routed repair made later for new hold buffers, which get
no rule, and port nets at the pins. The rule would therefore also have to
be given in the routed repair stage, and that was not tried. The lane's worst paths,
the read nets of ``u_row3``'s SRAM at 49 to 63%, keep 36 ps or more.

Release 1.3, the rule
---------------------

Finding H-4 of the design review (grade sign-off review) asks that every net
of the rasterizer window carry less coupling than its slack can take up.
``make coupling`` now checks this in both grades, with the rule and its
limits given in Own checks, Rasterizer coupling. We ran it at
commit ``25c7d5b`` on the working build, whose sign-off netlists, SPEFs and
lane views are byte-equal to those of the release 1.2 build, on one core::

  make coupling COUPLING_CPUS=14 CHECK_THREADS=1
  make coupling GRADE=1ghz COUPLING_CPUS=14 CHECK_THREADS=1

Each run took under a minute (51 s and 57 s) with all its sessions, and the
older tables came out equal to those of release 1.2::

  800 MHz  COUPLING RULE PASS: 661 of 661 rasterizer nets meet share x stage < slack (setup SS, hold FF)
  1 GHz    COUPLING RULE FAIL: 577 of 596 rasterizer nets meet share x stage < slack (setup SS, hold FF)

=======  ========  ====  =================  ======  ================
grade    check     nets  endpoint slack ps  misses  least margin ps
=======  ========  ====  =================  ======  ================
800 MHz  setup SS  661   +151.2 to +209.2   0       +106.4 (net1113)
800 MHz  hold FF   661   +23.0 to +45.2     0       +10.7 (net1113)
1 GHz    setup SS  596   +3.1 to +24.1      18      -5.5 (net936)
1 GHz    hold FF   596   +2.5 to +14.0      1       -0.3 (net848)
=======  ========  ====  =================  ======  ================

The sessions read the 1 GHz window at +3.1 / +2.5 ps, where sign-off reads
+3.2 / +2.7 ps. These are the nets of the 1 GHz grade that miss the rule,
before any cure:

======  ===========================  =====  =====  ========  ================  ========  ==================
net     kind                         check  share  stage ps  share x stage ps  slack ps  path from
======  ===========================  =====  =====  ========  ================  ========  ==================
net936  port buffer to logic         setup  43.8%  22.6      9.9               +4.4      ``rast_valid``
net831  port buffer to capture flop  setup  54.1%  21.7      11.7              +6.4      ``rast_data[120]``
net827  port buffer to capture flop  setup  40.3%  21.0      8.5               +3.3      ``rast_data[117]``
net833  port buffer to capture flop  setup  40.6%  21.7      8.8               +6.0      ``rast_data[122]``
net819  port buffer to hold buffer   setup  36.2%  21.0      7.6               +5.2      ``rast_data[10]``
net823  port buffer to hold buffer   setup  40.9%  21.4      8.7               +6.5      ``rast_data[113]``
net817  port buffer to capture flop  setup  37.5%  21.2      7.9               +5.8      ``rast_data[108]``
net834  port buffer to capture flop  setup  31.9%  20.3      6.5               +4.5      ``rast_data[123]``
net826  port buffer to capture flop  setup  26.7%  19.5      5.2               +3.5      ``rast_data[116]``
net837  port buffer to capture flop  setup  39.3%  22.1      8.7               +7.1      ``rast_data[126]``
net912  port buffer to hold buffer   setup  28.3%  20.6      5.8               +4.3      ``rast_data[79]``
net921  port buffer to hold buffer   setup  37.8%  20.8      7.8               +6.6      ``rast_data[87]``
net835  port buffer to hold buffer   setup  35.4%  22.5      8.0               +7.2      ``rast_data[124]``
net842  port buffer to hold buffer   setup  34.1%  18.4      6.3               +5.5      ``rast_data[15]``
net825  port buffer to hold buffer   setup  33.9%  19.5      6.6               +5.9      ``rast_data[115]``
net836  port buffer to hold buffer   setup  22.8%  22.4      5.1               +4.6      ``rast_data[125]``
net848  port buffer to capture flop  hold   37.8%  11.3      4.3               +4.0      ``rast_data[20]``
net880  port buffer to hold buffer   setup  29.5%  20.8      6.1               +6.0      ``rast_data[4]``
net809  port buffer to hold buffer   setup  27.8%  20.8      5.8               +5.7      ``rast_data[100]``
======  ===========================  =====  =====  ========  ================  ========  ==================

- Every miss is the output wire of a port buffer (``input*``, BUFx6f SLVT),
  which in this layout mostly follows the hold chain at the pin and drives
  the wire across to the capture registers (seven setup nets and net848), to
  a hold buffer on the way (ten nets) or, for ``rast_valid``, to the capture
  register's reset gate (net936). These stages take 18.4 to 22.6 ps at SS,
  at shares of 22.8 to 54.1%.
- No port net misses. Their stages are 4.2 to 10.0 ps at SS, and the closest
  is ``rast_data[117]`` at 40.5% of 7.8 ps, which is 3.1 ps against +3.3 ps.
  The hold buffer chains keep at least 1.4 ps (net2024 at FF), and the four
  nets in front of ``rast_ready`` at least 22.6 ps.
- The one hold miss, net848 (``rast_data[20]``), carries 37.8% on an 11.3 ps
  stage at FF against +4.0 ps. Hold stages at FF are about half as long as
  at SS, so hold misses only where the slack is this small.
- Of the nine setup nets that the 40% / 20 ps flag of release 1.2 marked,
  five miss the rule (net823, net827, net831, net833, net936). The other four
  meet it: three port nets (``rast_data[57]``, ``[117]`` and ``[121]``) with
  stages of about 8 ps, and net889 on a path of +19.5 ps. None of the six
  flagged hold nets misses, because their FF stages are 3.2 to 11.7 ps. The
  rule adds thirteen setup nets below 40% (22.8 to 39.3%) and net848.

In the 800 MHz grade every net meets. The least margin is +10.7 ps at FF on
net1113 (``rast_data[126]``), which carries 66.4% on a 36.3 ps stage from a
rebuffer to a hold buffer. The two hold nets into ``u_buf3``'s SRAM are not
on rasterizer paths, so the rule does not judge them.

``make coupling-refuses`` passed in both grades at the same commit (60 s and
53 s). Its hold net was net1113 at 800 MHz and net1961 at 1 GHz, and the
zero slack, the removed launch time, the removed FF section, the raised
coupling and the missing FF extraction each failed with their expected
line, for example::

  COUPLING RULE:   hold net1961 (hold buffer to hold buffer) share 98.1% x stage 13.5 ps = 13.3 ps, slack +2.5 ps

The spacing trial of release 1.2 was not judged by the rule. The slacks are
the timer's own reading of the sign-off netlist and SPEF, and no crosstalk
delay, glitch or switching window was computed.

Flagged net (release 1.1)
-------------------------

=======  =====  ====  ========  =====  ===========  =================================================================
net      level  kind  slack ps  share  coupling fF  path
=======  =====  ====  ========  =====  ===========  =================================================================
net1047  top    hold  +11.6     47.6%  6.23         u_buf3.input_data[63]$_DFF_P_/QN to u_buf3.u_sram.u_ram/wd_in[63]
=======  =====  ====  ========  =====  ===========  =================================================================

Worst 20 by share (release 1.1)
-------------------------------

Lane, setup at SS:

======================  ========  =========  ========  ===========  =====  ====
net                     slack ps  length um  total fF  coupling fF  share  flag
======================  ========  =========  ========  ===========  =====  ====
_1366_                  +73.5     75.5       14.55     9.22         63.4%
_1357_                  +85.7     78.9       14.91     9.01         60.4%
_1370_                  +69.7     76.6       13.12     7.64         58.3%
_1354_                  +83.9     83.2       14.06     7.79         55.4%
_1361_                  +70.3     82.7       13.51     7.26         53.7%
u_coder.u_store._0456_  +99.4     22.9       3.96      2.10         53.1%
u_coder.u_store._0897_  +111.6    13.2       3.27      1.73         53.0%
u_coder.u_store._0380_  +124.8    21.1       3.45      1.79         51.9%
u_coder.u_store._1225_  +107.5    19.7       3.56      1.84         51.7%
u_coder.u_store._0305_  +117.0    20.4       3.44      1.58         46.0%
u_coder.u_store._0332_  +117.7    12.5       2.40      1.09         45.5%
u_coder.u_store._0644_  +116.1    23.2       3.66      1.66         45.3%
u_coder.u_store._1147_  +108.8    20.6       3.30      1.49         45.2%
u_coder._3843_          +123.8    13.6       2.64      1.18         44.9%
u_coder.u_store._0607_  +124.3    21.1       3.67      1.64         44.7%
u_coder.u_store._0454_  +99.4     5.2        1.16      0.48         41.4%
u_coder.u_store._1032_  +105.1    25.2       3.83      1.58         41.1%
u_coder.u_store._0868_  +117.8    29.0       5.54      2.28         41.1%
u_coder.u_store._0908_  +111.6    19.3       3.18      1.28         40.3%
u_coder._3865_          +119.3    7.6        1.59      0.61         38.5%
======================  ========  =========  ========  ===========  =====  ====

Lane, hold at FF:

=================  ========  =========  ========  ===========  =====  ====
net                slack ps  length um  total fF  coupling fF  share  flag
=================  ========  =========  ========  ===========  =====  ====
u_coder._1749_     +13.6     5.6        2.37      0.60         25.2%
_0863_             +13.1     9.5        2.16      0.46         21.3%
u_coder._1030_     +13.1     3.7        2.05      0.44         21.2%
u_coder._1310_     +13.0     4.6        2.22      0.47         20.9%
u_coder._0281_     +13.3     4.0        2.14      0.44         20.6%
u_coder._1616_     +12.9     4.0        2.19      0.43         19.5%
u_coder._1745_     +12.8     6.1        2.28      0.44         19.1%
u_template._0031_  +13.6     8.1        2.68      0.48         17.8%
_0791_             +13.0     3.6        1.56      0.27         17.5%
u_template._0134_  +13.6     2.7        1.24      0.20         16.2%
u_coder._1595_     +13.5     4.5        2.04      0.30         14.8%
u_coder._1649_     +12.3     2.9        1.95      0.29         14.7%
u_coder._1371_     +13.2     4.3        2.09      0.31         14.7%
u_coder._0011_     +13.6     5.3        1.64      0.24         14.6%
u_coder._0829_     +13.1     3.8        2.00      0.29         14.3%
u_template._0137_  +12.7     3.6        1.27      0.18         14.0%
_1005_             +13.4     2.8        1.77      0.24         13.4%
u_coder._0923_     +13.2     4.0        2.08      0.28         13.3%
u_coder._1593_     +12.6     2.5        1.78      0.23         13.0%
u_coder._1650_     +12.6     2.8        1.92      0.25         12.8%
=================  ========  =========  ========  ===========  =====  ====

Top, setup at SS:

==============  ========  =========  ========  ===========  =====  ====
net             slack ps  length um  total fF  coupling fF  share  flag
==============  ========  =========  ========  ===========  =====  ====
rast_data[121]  +153.3    90.8       19.75     15.35        77.7%
net1253         +190.3    57.9       12.05     9.24         76.7%
net1167         +191.4    80.5       17.03     12.70        74.6%
rast_data[118]  +168.3    88.8       17.18     12.56        73.1%
rast_data[92]   +190.3    43.4       9.11      6.65         73.0%
rast_data[126]  +152.0    93.1       18.64     13.49        72.4%
net1244         +178.5    66.6       13.50     9.72         72.0%
rast_data[94]   +159.8    83.8       15.45     11.02        71.3%
net1221         +181.6    40.3       7.76      5.46         70.4%
net1110         +168.3    46.7       11.89     8.29         69.8%
rast_data[120]  +191.4    30.0       6.38      4.42         69.4%
net1202         +175.5    43.6       7.87      5.43         69.0%
net1213         +192.6    47.6       8.44      5.80         68.7%
net1113         +152.0    62.3       14.74     10.07        68.3%
net1214         +191.1    52.2       9.77      6.51         66.7%
net1209         +174.9    53.6       9.83      6.48         65.9%
net1109         +152.5    50.8       10.38     6.82         65.7%
net1208         +176.8    40.4       8.14      5.29         65.0%
net1106         +177.3    28.3       6.31      4.08         64.7%
net4            +158.4    68.6       13.17     8.38         63.6%
==============  ========  =========  ========  ===========  =====  ====

Top, hold at FF:

===================  ========  =========  ========  ===========  =====  ====
net                  slack ps  length um  total fF  coupling fF  share  flag
===================  ========  =========  ========  ===========  =====  ====
net1047              +11.6     71.2       13.09     6.23         47.6%  yes
u_buf3._0041_        +11.2     19.4       3.95      1.51         38.1%
u_buf3._0061_        +11.7     8.8        2.41      0.91         38.0%
u_buf3._0067_        +11.7     10.0       2.39      0.81         33.9%
u_buf3._0071_        +11.4     10.9       2.46      0.77         31.2%
u_buf3._0062_        +10.8     5.8        1.88      0.57         30.4%
u_buf2._0080_        +10.7     2.2        1.46      0.37         25.3%
u_buf3._0036_        +11.5     9.5        2.30      0.57         24.8%
net2072              +11.0     1.3        0.77      0.18         24.1%
u_buf2._0062_        +11.6     2.9        1.53      0.37         23.8%
net2057              +10.4     1.6        0.81      0.18         22.3%
_0956_               +12.0     7.3        1.95      0.43         22.2%
u_buf2._0055_        +10.6     1.9        1.35      0.29         21.3%
u_framer._0298_      +10.8     2.2        1.40      0.29         21.0%
net2054              +10.8     2.1        0.87      0.18         20.6%
net2056              +11.9     1.6        0.82      0.17         20.6%
net2063              +11.6     1.5        0.78      0.16         20.4%
u_buf2.u_sram._062_  +11.9     11.6       7.09      1.41         20.0%
u_buf2.u_sram._065_  +10.8     9.5        6.70      1.30         19.3%
net2055              +10.8     1.1        0.72      0.13         17.8%
===================  ========  =========  ========  ===========  =====  ====

Top, nets over 100 um (setup at SS, hold at FF):

===============  ========  =======  =========  ========  ===========  =====  ====
net              setup ps  hold ps  length um  total fF  coupling fF  share  flag
===============  ========  =======  =========  ========  ===========  =====  ====
_1957_           +904.5    +75.5    114.3      29.24     23.46        80.2%
net2276          +496.0    +222.6   104.3      27.22     21.76        79.9%
_1958_           +913.5    +71.1    116.5      28.28     22.24        78.7%
net1582          +425.9    +111.6   110.2      23.72     18.45        77.8%
net2270          +470.5    +105.6   107.9      25.67     19.74        76.9%
net2330          +435.1    +122.4   113.7      23.52     17.80        75.7%
net1566          +444.6    +111.5   108.0      23.33     17.62        75.6%
net175           +412.4    +44.8    113.6      26.57     19.96        75.1%
u_framer._1871_  +472.6    +219.1   104.9      22.76     17.07        75.0%
net2265          +455.4    +113.4   111.4      25.61     19.02        74.3%
net1488          +411.9    +105.6   114.0      25.30     18.54        73.3%
net121           +437.0    +60.2    107.2      24.21     17.70        73.1%
net1583          +425.7    +110.1   118.1      23.09     16.84        72.9%
net2275          +519.7    +212.6   115.5      25.59     18.64        72.8%
_1983_           +922.6    +65.4    106.2      25.29     18.42        72.8%
_1936_           +934.0    +60.4    110.7      24.72     18.00        72.8%
_1984_           +915.8    +71.8    114.4      28.06     20.37        72.6%
net1584          +379.0    +121.4   116.3      24.54     17.80        72.5%
net1575          +398.8    +223.9   101.3      24.55     17.72        72.2%
net1581          +409.7    +128.1   119.2      24.75     17.76        71.8%
===============  ========  =======  =========  ========  ===========  =====  ====

Release 1.3, spacing the rasterizer nets
----------------------------------------

The misses above are all wires of 35 to 45 um that a port buffer drives
across the west band, mostly on M4. In the release 1.2 extraction net827
carries 2.4 of 5.4 fF as coupling, and half of that goes to two long top
nets (``_1946_``, ``_1957_``) that run beside it over the band, the rest to
the bus's own neighbours and a clock leaf. Neither spacing trial of 1.2
applied the rule to the port nets or to nets that the routed repair split
off, and the release left all nets at the layers' own spacing.

We gave every net of the rasterizer paths a wider spacing at global route
(``flow/global_route.tcl``, ``space_nets`` in ``flow/common.tcl``): the nets
into the capture registers' data pins, the port nets, and the nets in front
of ``rast_ready``, 545 in all. Nets that the repairs split off keep the rule
(647 after the routed repair), and a net that the routed repair made without
it would be routed again with it. Before routing, the stage counts the
horizontal tracks at the densest cut of the spaced nets::

  Track supply: M4 has 999 free tracks across x = 10.0 um, y 1.8 to 49.7 um
  Track supply: M6 has 429 free tracks across x = 10.0 um, y 1.8 to 49.7 um
  Track demand: 131 spaced nets cross there, about 393 tracks on one layer

Each attempt was laid out from the same placement in a scratch clone of the
working tree and judged on sign-off's slack of ``blic_1ghz``
(``signoff run signoff/blic_1ghz.toml --only slack``) and on the rule, run
with ``make coupling GRADE=1ghz SIGNOFF_TOP=...`` on that run's extraction.
The rasterizer window is that of the whole block, since no other path of
the top comes within 20 ps.

===  ===============================================  =================  ==========  ============================
run  change                                           setup / hold ps    rule        least margin, setup / hold
===  ===============================================  =================  ==========  ============================
1.2  release 1.2, layers' own spacing                 +3.2 / +2.7        577 of 596  -5.5 / -0.3 ps
1    twice the spacing on M2 to M7                    +3.2 / +2.8        646 of 659  -3.2 / +0.4 ps
2    twice on M2 and M3, four times on M4 to M7       +2.1 / +7.5        667 of 668  -2.2 / +7.7 ps
3    run 2, port margins counted from the reference   -0.5 / +1.8        not run     --
     offset at each corner, hold margin 5 ps
4    run 2, port hold margin 7 ps                     +3.9 / +2.2        598 of 598  +0.4 / +1.0 ps
5    run 2, port hold margin 8 ps (kept)              +5.1 / +1.8        643 of 643  +3.9 / +1.1 ps
6    run 2, port setup margin -8 ps, hold margin 6    -2.3 / +5.1        628 of 637  -1.0 / +3.5 ps
===  ===============================================  =================  ==========  ============================

- Run 1 cleared the hold miss, but the bus's spaced neighbours still took
  1.0 fF of net826's 5.0 fF at twice the spacing, and thirteen setup nets
  missed.
- Run 2 cut the long wires to 19 to 23% and left one setup miss (net837,
  23.0% of 22.2 ps against +2.9 ps). The wires were lighter, so the routed
  repair put a hold buffer behind the port buffer on many bits, and setup
  fell to +2.1 ps while hold rose to +7.5 ps.
- Run 3 tested whether the flow's one reference register for both corners
  set the balance. The offsets it measured against the mean of the top's
  registers were under 0.2 ps at both corners, so the reference is not the
  cause. The offset code was dropped.
- The cause is in the routed repair. On ``rast_data[117]`` of run 5 the flow
  read setup +21.3 ps and hold -0.4 ps, against sign-off's +22.5 and
  +1.8 ps. The repair adds no hold delay to a path whose setup slack is at
  its aim (15 ps plus the 6 ps port setup margin), so that path kept the
  smallest hold. On other bits (``rast_data[8]``, ``[53]``) it traded setup
  down to +6 ps for a hold buffer. Lowering the setup aim in run 6 let the
  flow read some paths up to 9 ps better than sign-off did, and setup
  failed.
- Run 5 is kept: every rasterizer net meets the rule with at least 3.9 ps
  (setup) and 1.1 ps (hold) to spare, and setup rose from +3.2 to +5.1 ps.
  Hold at FF is +1.8 ps, 0.9 ps below release 1.2's +2.7 ps, so the aim of
  a window no smaller than 1.2's on both sides is missed on the hold side.

The 800 MHz grade takes no spacing, and its layouts rebuilt with this flow
equal release 1.2's byte for byte (top DEF ``720affc10415``, lane DEF
``94606f85d28a``). Crosstalk delay and noise are still not analysed, and
the rule does not ask whether neighbours switch in the same window.

Release 1.3, the release build
------------------------------

``make checks`` of the release 1.3 build (clean clone of ``dd80f09``,
``runs/release.rst``) ran the same tables and the rule on each grade's
sign-off extraction. Before is release 1.2's build (section Release 1.2),
after is release 1.3's. The 800 MHz layouts are the same in both, byte for
byte, and so are its tables.

================  ===================  ===================  ===================  ===================
category          800 MHz, 1.2         800 MHz, 1.3         1 GHz, 1.2           1 GHz, 1.3
                  nets / over 40% /    nets / over 40% /    nets / over 40% /    nets / over 40% /
                  flagged              flagged              flagged              flagged
================  ===================  ===================  ===================  ===================
lane setup        555 / 19 / 0         555 / 19 / 0         488 / 13 / 0         488 / 13 / 0
lane hold         100 / 0 / 0          100 / 0 / 0          100 / 0 / 0          100 / 0 / 0
top setup         517 / 56 / 0         517 / 56 / 0         476 / 10 / 9         506 / 0 / 0
top hold          131 / 2 / 2          131 / 2 / 2          407 / 6 / 6          372 / 0 / 0
top long, setup   173 / 129 / 0        173 / 129 / 0        154 / 121 / 0        140 / 101 / 0
================  ===================  ===================  ===================  ===================

The rule on the rasterizer nets::

  800 MHz  COUPLING RULE PASS: 661 of 661 rasterizer nets meet share x stage < slack (setup SS, hold FF)
  1 GHz    COUPLING RULE PASS: 643 of 643 rasterizer nets meet share x stage < slack (setup SS, hold FF)

In the 1 GHz grade the worst share on the top's worst setup paths fell to
24.7% (``net935``, +8.9 ps) and on its hold paths to 29.7%
(``u_buf2._0077_``, +11.9 ps), and no top net on them is over 40%. The
rule's least margin is +3.9 ps for setup (``net935``) and +1.1 ps for hold
(``net827``, 7.5% of a 10.6 ps stage at FF against +1.9 ps). In the
800 MHz grade the least margins are +106.4 and +10.7 ps (``net1113``), and
the two flagged hold nets into ``u_buf3``'s SRAM stay with their bound of
about 4 ps (section Release 1.2). The grade's revision reads the same
tables but for one lane setup net fewer (487). The long top nets over 40%
lie on paths with 96 ps or more of slack at 1 GHz.
