Port reference of the flat timing check
=======================================

Sign-off of the top counts every port delay from the register nearest the
mean clock arrival of the top's own registers, with the lanes as macros.
Our flat check read the same SDC in one session with both levels, where the
SDC's helper averages all 18,605 registers of the block. The lanes' 15,448
registers arrive later than the top's 3,157, so the block's mean lay 14 to
17 ps after the top's in the 1 GHz grade and 8 to 12 ps after it at
800 MHz. In the 1 GHz grade the check read -12.1 ps on ``rast_data[95]``
into ``u_dist.capture_data[95]`` where sign-off reads +3.2 ps (design review
H-1). The three attempts on the top's tree in ``speed_grade.rst`` (runs 13
to 15) worked on the layout for what was a fault of the check.

Fix
---

The session now reads the SDC with the tree flag unset, so every port delay
comes in without a reference, and then sets each delay once with the top's
register nearest the top's own mean (midway between early and late) at the
session's corner (``0b87053``). It writes the constraints as read and as
timed and stops unless the timer holds the same delays, one per port and
clock edge, each from that register. Lane-pin paths are timed as before.
The port-register check now holds each register to the mean late arrival of
the level that its budget counts from, the top's own registers for a top
port and the lane's own registers for a lane pin, and keeps the shared mean
of all port registers as a second bar.

Before the change we tried setting the new reference over the helper's with
``-add_delay``. The timer then held two delays on each port and
``rast_data[95]`` stayed at -12.1 ps. Replacing a delay that has a
reference pin is unsafe in the timer, so the change never does it. With the
tree flag left set, the session stops on the first delay that it reads::

  set_input_delay on apb_paddr[0] was read with the reference u_cdc.snapshot_apb[121]$_DFF_P_/CLK

The worst rasterizer setup path at SS in the 1 GHz grade, before and after
(``rasterizer_setup.rpt``), differs only in where the input delay starts::

   2.3  298.9 ^ u_lane3/u_coder.u_table.g_context[48].state[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 810.0 1108.9 v input external delay
       -12.1   slack (VIOLATED)

   0.6  283.6 ^ u_counters.count[11][29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
 810.0 1093.6 v input external delay
         3.1   slack (MET)

Sign-off chose ``u_counters.count[11][30]`` at SS, 0.01 ps from ours.

Runs
----

Both readings come from the same layouts, the working build, whose sign-off
runs of both grades are the release 1.2 runs byte for byte (``report.json``,
final netlists and the extraction of every corner). The earlier reading is
the check of ``38097da``, taken from a copy of that commit with only the two
lines that report the rasterizer window added. It read the release 1.2
sign-off folders by path, which hold the same files::

  make -k check-flat check-port-clocks CPUS=12,13 CHECK_DIR=build/checks_ref/block_800 \
    SIGNOFF_TOP=/var/cache/blic/release12/build/signoff/blic \
    SIGNOFF_LANE=/var/cache/blic/release12/build/signoff/blic_lane
  make -k check-flat check-port-clocks GRADE=1ghz CPUS=12,13 CHECK_DIR=build/checks_ref/block_1ghz \
    SIGNOFF_TOP=/var/cache/blic/release12/build/1ghz/signoff/blic_1ghz \
    SIGNOFF_LANE=/var/cache/blic/release12/build/1ghz/signoff/blic_lane_1ghz

The new reading is the check of ``0b87053`` on the working build::

  make check-flat check-port-clocks CPUS=12,13 CHECK_DIR=build/checks_ref/800
  make check-flat check-port-clocks GRADE=1ghz CPUS=12,13 CHECK_DIR=build/checks_ref/1ghz
  make check-flat-refuses check-flat-reference-refuses check-port-clocks-refuses CPUS=12,13 CHECK_DIR=build/checks_ref/800
  make check-flat-refuses check-flat-reference-refuses check-port-clocks-refuses GRADE=1ghz CPUS=12,13 \
    CHECK_DIR=build/checks_ref/1ghz

Results
-------

Slacks and offsets are in ps. The reference columns give the mean that the
port delays count from, and sign-off's figures are those of the top
(``report.json``).

====================================  ========  ========  ========  ========  ================
figure                                800 MHz   800 MHz   1 GHz     1 GHz     sign-off,
                                      block     top       block     top       800 MHz / 1 GHz
====================================  ========  ========  ========  ========  ================
``clk`` reference at SS               288.6     277.0     275.0     261.2     276.9 / 261.2
``clk`` reference at FF               175.4     167.0     168.4     151.2
worst setup, SS ``func``              +69.7     +69.7     -12.1     +3.1      +151.2 / +3.2
worst hold, FF ``func``               +8.5      +8.5      +6.2      +2.5      +8.5 / +2.7
rasterizer setup, SS                  +138.5    +151.2    -12.1     +3.1
rasterizer hold, FF                   +30.8     +23.0     +18.3     +2.5
lane ``scan_in`` hold, FF ``shift``   +24.7     +17.0     +33.3     +17.5
lane ``scan_out`` hold, FF ``shift``  +80.7     +89.9     +85.8     +104.6
port registers, SS, shared mean       59.1      59.1      42.3      42.3
port registers, SS, level means                 49.7                33.4
port registers, FF, shared mean       35.4      35.4      29.8      29.8
port registers, FF, level means                 26.9                37.3
flat timing                           PASS      PASS      FAIL      PASS
port-register clocks                  PASS      PASS      PASS      PASS
====================================  ========  ========  ========  ========  ================

The 1 GHz grade's flat check now reads what sign-off reads, +3.1 / +2.5 ps
against +3.2 / +2.7 ps (setup SS / hold FF), and passes. At TT it reads
+47.0 / +5.2 ps against sign-off's +47.3 / +5.4 ps. At 800 MHz the worst
paths lie in the lanes and in the APB block, so the verdict's figures did
not move. Its rasterizer setup at SS gained 12.7 ps and now equals
sign-off's worst setup of the top, and its rasterizer hold at FF lost
7.8 ps. Register-to-register paths, the lane-pin paths among them, do not
depend on the port delays and are unchanged. The worst paths that the
sessions report through lane pins are the lane chains' scan ports.

The lane chains' ``scan_in`` lose 8 to 16 ps of hold, which is why the top's
mean is the stricter side for them, and their ``scan_out`` gain 9 to 19 ps.
The
scan port figures come from a scratch session that sourced each version of
the check and reported the 16 lane chains' ports. They are not part of the
check's output.

Against the level means the port-register figure at SS fell from 59.1 to
49.7 ps at 800 MHz and from 42.3 to 33.4 ps at 1 GHz, because the framer's
port-fed gates lie about 9 ps nearer the top's own mean than the shared
one. At FF in the 1 GHz grade it rose from 29.8 to 37.3 ps, set by
``u_dist.ctl_ctx_keep[1]`` against the mean of lane 1, which arrives
29.5 ps after the top's. Since both bars now hold, the check is no looser
than before at any corner.

The refusals failed as intended in both grades::

  FLAT TIMING FAIL: setup SS func -16.9 ps, hold SS func +24.0 ps (extracted parasitics, propagated clocks)
  FLAT TIMING FAIL: setup SS func -18.8 ps, hold SS func -87.3 ps (extracted parasitics, propagated clocks)
  PORT CLOCKS FAIL: clk SS 6 registers within 65.6 ps of their level's mean and 48.0 ps of the shared mean; ...

The first is the 1 GHz grade with the reference 20 ps late and the second
the 800 MHz grade with it 170 ps late, each with the rasterizer input as its
worst setup path. A 20 ps move cannot fail the 800 MHz grade, whose
rasterizer window is 151 ps wide. ``check-flat-refuses`` failed as before.

Release 1.3
-----------

The release 1.3 build (clean clone of ``dd80f09``, ``release.rst``) ran the
changed check in ``make checks`` of both grades and revisions. The 1 GHz
top is a new layout there (spaced rasterizer nets, ``coupling.rst``), so
the block-wide reading was taken again on it: the check of ``38097da`` in a
scratch clone, on the release build's sign-off folders of the grade's base
after its release-bar runs::

  make -k check-flat check-port-clocks GRADE=1ghz CPUS=0,1 CHECK_DIR=<scratch> \
    SIGNOFF_TOP=/work/release13/build/1ghz/signoff/blic_1ghz \
    SIGNOFF_LANE=/work/release13/build/1ghz/signoff/blic_lane_1ghz

========================================  ===================  ===================  ================
1 GHz grade, release 1.3 layout           block-wide mean      top's own mean       sign-off
                                          (``38097da``)        (``dd80f09``)        ``blic_1ghz``
========================================  ===================  ===================  ================
worst setup, SS ``func``                  -13.1 ps             +5.1 ps              +5.1 ps
worst hold, FF ``func``                   +5.6 ps              +1.9 ps              +1.8 ps
port registers, SS, shared mean           43.0 ps              43.0 ps
port registers, SS, level means                                33.6 ps
port registers, FF, shared / level means  30.1 ps              30.1 / 36.9 ps
flat timing                               FAIL                 PASS
========================================  ===================  ===================  ================

The block-wide reading misses by about as much as on the 1.2 layout
(-12.1 ps), since the lanes did not change, and the top's own reading
follows sign-off within 0.1 ps. The 800 MHz layouts of release 1.3 equal
release 1.2's byte for byte, so the table in Results holds for them; the
release build's check read +69.7 / +8.5 ps, as there.

With the changed check passing in the release build, ``grade-flat-timing``
left ``signoff/pending``.

Not run before the release
--------------------------

- No release build ran the changed check, so ``grade-flat-timing`` stays
  in ``signoff/pending`` until one passes it.
- The other checks and their refusals were not run, and neither was the
  ECO revision of either grade.
- The placed stand-ins, which have no tree, were not run. There the check
  sets no reference and times from the ideal clock as before.
- The trial with ``-add_delay`` and the scan port figures came from scratch
  sessions, not from the check.
