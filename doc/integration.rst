Integration notes
=================

BLIC is delivered as one hardened block, ``blic``, that contains four placed
copies of the lane partition ``blic_lane``. The chip carries eight such
blocks, one per blanker link group. Ports and registers are specified in
``interface.rst``, and the floorplan inside the block in ``floorplan.rst``.
Figures below are those of release 1.1 and name the run they come from.
Release 1.1 was built from a clean clone of commit ``fa8af5f`` and signed
off in the lane run and the top run of that clean build. Its clock trees,
power and inserted cells differ from release 1.0 (``runs/recovery_1_1.rst``),
whose runs at ``b2ea19c`` are recorded in ``runs/release.rst``. The
outline, pins and supply straps did not change, and the ``PINS`` sections
of both levels' final DEFs are equal to those of release 1.0.

The same build then signed off the revision and gathered the hand-off of
both revisions (``runs/release.rst``).

Release 1.2 adds the 1 GHz grade, a drop-in part with the same outline,
pins, supply straps and lane placements (section 1 GHz grade below). It
changed no RTL. In the 800 MHz grade only the top's scan flop sizes moved
(66 of 3,779 stay above the smallest size, against 228), and its figures
below stay those of release 1.1 except where this note says otherwise. The
release 1.2 build, a clean clone of ``fd90d75``, signed off all four
800 MHz configurations again, with the top's setup at +151.2 ps (1.1:
+153.7 ps) and the 800 MHz port-register spread at 59.1 ps (1.1: 58.1 ps).

Release 1.3 changed no RTL and no 800 MHz layout: the clean build of
``dd80f09`` gave the 800 MHz grade's lane, top and revision lane the same
DEF as release 1.2, byte for byte, and the same sign-off figures. It gives
both grades one port reference in the flat check, the views and the
hand-off SDC (sections Clock latency and Constraints by corner below),
spaces the 1 GHz grade's rasterizer nets, and builds the ECO revision in
both grades. The 1 GHz grade is signed off from release 1.3
(``runs/release.rst``, Release 1.3).

Placing the block
-----------------

The block is 343.44 x 164.16 um. It routes signals on M2 to M7 and has supply
straps on M6 and M7 over its whole area, so the chip routes over it on M8 and
M9 only. Its LEF marks M1 to M7 as occupied.

* All eight copies are placed in orientation N.
* Each origin lies on a 0.192 um grid in both directions, a common multiple
  of the M4 and M5 pitch (0.048 um) and the M6 and M7 pitch (0.064 um). With
  the kit's track offsets every signal pin then sits on a chip track of its
  layer.
* We have not tried mirrored copies. Mirroring about either axis moves the
  pins 0.024 um off the M4 and M5 tracks, so such a copy would need its
  origin shifted by that much.
* The rasterizer bus uses 810 ps of the 1.25 ns cycle outside the block and
  the link 450 ps. Each copy should therefore stand with its west edge toward
  its rasterizer feed and its east edge toward its link.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the block's edge. The pin
order is the table ``blic_pins.csv`` of the hand-off, which lists every pin
shape with its side, its place along the side, layer and centre.

=====  =====  =====  ==============================================  ================
side   pins   layer  ports                                           span (um)
=====  =====  =====  ==============================================  ================
west   130    M4     ``rast_data[127:0]``, ``rast_valid``,           y 1.26 to 50.89
                     ``rast_ready``
east   67     M4     ``link_data[63:0]``, ``link_valid``,            y 1.45 to 50.70
                     ``link_frame_end``, ``link_ready``
south  126    M5     ``scan_in``, ``scan_out``, APB, ``clk``,        x 2.51 to 227.92
                     ``rst_n``, ``scan_en`` (west to east)
north  0
=====  =====  =====  ==============================================  ================

Within the top the lane has 123 signal pins, all on its south edge on M5
(``blic_lane_pins.csv``), with the pixel pins at the west end and the code
pins at the east end.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are pins of 63 M7 straps each, 0.544 um wide and
162.02 um long (y 1.07 to 163.09), at a pitch of 5.4 um, the ``VSS`` strap
0.672 um west of each ``VDD`` strap. The chip must drop vias from M8 onto
every strap, because the block's drop was analysed with an ideal supply on
all of them. Inside the block the top joins each lane's M5 straps (14 per
net) from M6.

The static drop limit of 2% is shared as 1% for the lane and 1% for the top,
because the drops add. The chip's own drop to the M7 straps comes on top of
these figures.

=======  =====  ===============  ===============  ======================================
level    limit  ``VDD`` drop     ``VSS`` drop     run
=======  =====  ===============  ===============  ======================================
lane     1%     0.49% (3.45 mV)  0.44% (3.08 mV)  lane run, clean build of ``fa8af5f``
top      1%     0.53% (3.68 mV)  0.72% (5.07 mV)  top run, clean build of ``fa8af5f``
both     2%     1.02%            1.16%            IR split check, clean build of
                                                  ``fa8af5f``
=======  =====  ===============  ===============  ======================================

The sums are those of the project's check on the clean build of
``fa8af5f``::

  IR SPLIT PASS: VDD lane 0.49% + top 0.53% = 1.02%, VSS lane 0.44% + top 0.72% = 1.16% (each level at most 1%, sum at most 2%)

The block draws 114.98 mW at TT on the sustained workload (top run of the
clean build of ``fa8af5f``). Each lane counts in it with the 22.89 mW of
the lane run of that build. That is 2.26 mW less than release 1.0 drew
(117.24 mW). The saving lies outside the SRAMs, mostly in the clock
trees and the top's flops (``runs/power_groups_1_1.rst``). SRAM power comes
from the fakeram Liberty and the specified figures, so power and drop are
estimates.

Clocks and port budgets
-----------------------

``clk`` runs at 800 MHz and ``apb_pclk`` at 100 MHz. The two are
asynchronous, and every crossing inside the block goes through a
``blic_sync`` synchronizer or is held stable under a synchronized handshake.
No path runs between two copies of the block.

Port budgets count from the mean clock arrival at the top's own registers
at each corner, not from the clock pin and not from the lanes' registers.
The chip must deliver the clock to its own registers that talk to the block
later than to the block's clock pin by this latency. Sign-off measured it
with a BUFx4 driving the clock pin. Every hand-off view states the same
reference (section Timing views).

==========  ======  ======  ======  ==============================================
clock       SS      TT      FF      run (ps)
==========  ======  ======  ======  ==============================================
clk         277.5   206.3   167.2   top run, clean build of ``fa8af5f``
apb_pclk    152.0   108.8   85.0    top run, clean build of ``fa8af5f``
clk, lane   178.3   130.8   104.1   lane run, clean build of ``fa8af5f``, at the
                                    lane pin
==========  ======  ======  ======  ==============================================

Release 1.1 rebuilt both clock trees with the clock gates as leaves, and
the top's tree no longer carries the latency that the framer's port-fed
gates had asked of it. ``clk`` therefore reaches the top's registers
45.9 ps earlier at SS than in release 1.0 (323.4 ps), ``apb_pclk`` 9.7 ps
earlier (161.7 ps), and the lane's latency from its pin is 13.0 ps
shorter (191.3 ps). Chip-level clock balancing must use the figures of
this table, not those of release 1.0.

Sign-off's skew at the ``clk`` port registers at SS is 15.3 ps at the top
(top run, clean build of ``fa8af5f``) and 11.0 ps in the lane (lane run of
that build), against 33.4 and 5.4 ps in release 1.0. The limit is 62.5 ps.
The Liberty views give the clock insertion as minimum and maximum clock
tree path tables. The lane's SS view of the clean build of ``fa8af5f``,
which its top run read, gives 172.6 to 210.3 ps for ``clk`` with the
sharpest input edge (179.5 to 209.9 ps in release 1.0). The top's views are
shifted so that the middle of their rising tables is the top's own mean,
and the figures are given under Timing views.

==================  ============  ===========  ===========  ============
ports               clock         input max    output max   ``shift``
==================  ============  ===========  ===========  ============
rasterizer          ``clk``       810 ps       810 ps       5.0 ns
blanker link        ``clk``       450 ps       450 ps       5.0 ns
APB                 ``apb_pclk``  4.5 ns       4.5 ns       5.0 ns
``scan_in[16]``,    ``apb_pclk``  625 ps       625 ps       5.0 ns
``scan_out[16]``
other scan ports    ``clk``       625 ps       625 ps       5.0 ns
==================  ============  ===========  ===========  ============

Minimum input and output delays are 0. The budgets assume a BUFx4 driving
each input and 5 fF on each output. ``rst_n`` and ``apb_presetn`` have no
budget at the chip. Inside the block their wires to the synchronizers are
held to one cycle of the mode.

Resets
------

Each reset is asynchronous, active low, and can be asserted alone. It is
synchronized into its own domain by two flip-flops, which release on the
second rising edge after the input rises. Every other flip-flop resets
synchronously, so the clock must run while its reset is held.

=================  ===============  ===================================================
reset              clock            sequence at the chip
=================  ===============  ===================================================
``rst_n``          ``clk``          Hold low with ``clk`` running. ``rast_ready`` and
                                    ``link_valid`` fall together with ``rst_n`` and stay
                                    low through the reset; reset their receivers with
                                    ``rst_n`` or synchronize that edge
                                    (``interface.rst``, Top ports).
                                    After release the rasterizer restarts at beat 0 of a
                                    stripe's first row, and ``rast_ready`` stays low
                                    until the configuration has reached the core.
``apb_presetn``    ``apb_pclk``     Hold low with ``apb_pclk`` running. ``apb_pready``
                                    is low while the input is low and until the
                                    synchronizer releases. ``CTRL`` and ``STRIPE_ROWS``
                                    return to their reset values, and the core applies
                                    them at its next stripe.
=================  ===============  ===================================================

At power-up the testbench holds ``rst_n`` low for 24 ``clk`` cycles and
``apb_presetn`` until the next falling edge of ``apb_pclk`` after that, with
both clocks running. A pulse of any length, even one with no rising edge of
its clock inside it, fully resets its domain. What each domain
sees of the other's reset is specified in ``interface.rst``.

Test
----

Scan is full, with 20 chains. ``scan_en`` at 1 shifts, with both clocks at
10 ns. Clock gates are ICG cells whose test enable is ``scan_en``. The
lanes' chains pass through the top to its ports without a flop of the top,
and no chain mixes clocks. The scan flops have only an inverted output, so
some chains invert.

============  ==============  ============  =====  ==========
chains        level           clock         flops  inverted
============  ==============  ============  =====  ==========
4k to 4k+2    lane ``k``      ``clk``       965    yes
4k+3          lane ``k``      ``clk``       962    no
16            top             ``apb_pclk``  636    no
17, 18        top             ``clk``       1,048  no
19            top             ``clk``       1,047  yes
============  ==============  ============  =====  ==========

The lengths were traced with ``scripts/checks/scan_chains.py`` on the final
netlists of the clean build of ``fa8af5f``, and they equal those of release
1.0. The synchronizers' eight
flops in ``u_cdc`` and the reset synchronizers are in no chain.

Timing views
------------

Each level has a Liberty view at SS, TT and FF, written from the routed
layout in a session with that corner alone and from the flow's SDC without
its driving cells. The top's views read the lane's view of the same corner
and the top's SPEF of the hand-off. A view holds the port arcs and the clock
tree path tables, not the paths between registers, which sign-off judged
inside the block.

* The writer leaves out exceptions given with ``-to`` or ``-through``. In
  these constraints they are the crossings between ``clk`` and
  ``apb_pclk``, which are paths between registers, so the port arcs should
  not change. We have not compared the views with a run that keeps them.
* The kit has one set of extraction rules, so the SS, TT and FF SPEF of a
  level are the same file. They come from the sign-off run, which sets the
  cut resistances itself. The lane's views were written from the flow's own
  extraction.
* The fakeram views exist at the typical corner only. They stand in at every
  corner with a 10% derate, so every figure that rests on a path through an
  SRAM is an estimate, and so are power and drop.
* Sign-off times the top through the lane's Liberty. Flat timing across
  both levels is the project's own check (``make check-flat``). It counts
  the top's port delays from the same reference as sign-off: at each corner
  every port delay is tied to the top register nearest the mean clock
  arrival of the top's own registers, not to the block's mean, which the
  lanes' registers set 8 to 17 ps later. Lane-pin paths are timed register
  to register through both trees and need no reference. The 32 scan ports
  of the lane chains (``scan_in`` and ``scan_out`` 0 to 15) count from the
  top's mean too, which is the stricter side for ``scan_in`` hold. On the
  release 1.2 layouts (``runs/port_reference.rst``, check of ``0b87053``)
  it reads +69.7 / +8.5 ps in the 800 MHz grade, and +3.1 / +2.5 ps in the
  1 GHz grade against sign-off's +3.2 / +2.7 ps, where the block's mean had
  given -12.1 ps::

    FLAT TIMING PASS: setup SS func +3.1 ps, setup SS shift +741.8 ps, hold FF func +2.5 ps, hold FF shift +2.5 ps (extracted parasitics, propagated clocks)

* The 1,100 ``clk`` port registers of both levels together spread 58.1 ps
  at SS on the clean build of ``fa8af5f``. That is within the 62.5 ps that
  5% of the period allows, so the check passes, but with 4.4 ps to spare
  where release 1.0 spread 42.3 ps. The framer's eleven remaining port-fed
  clock gates set the early end, 50 to 58 ps ahead of the mean.
  ``signoff/pending`` has no row for this check::

    PORT CLOCKS PASS: clk SS insertion 310.4 ps, 1100 registers within 58.1 ps; clk TT insertion 232.2 ps, 1100 registers within 43.4 ps; clk FF insertion 188.9 ps, 1100 registers within 34.7 ps; apb_pclk SS insertion 164.0 ps, 58 registers within 34.9 ps; apb_pclk TT insertion 118.2 ps, 58 registers within 24.8 ps; apb_pclk FF insertion 92.1 ps, 58 registers within 19.1 ps (limit 5% of each period, extracted parasitics, propagated clocks)

  The check counts the registers at the top's ports and at the lanes' pins
  flat, so its insertion is not the sign-off latency in the table above.
  From release 1.3 each register is also held to the mean of its own level
  (the top's for the top's ports, the lane's for the lane pins), and must
  meet the limit against both means. On the release 1.2 layouts the
  per-level spread at SS is 49.7 ps at 800 MHz and 33.4 ps at 1 GHz, against
  59.1 and 42.3 ps from the shared mean (``runs/port_reference.rst``).

Clock tree paths of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's view is written with the lanes as macros, so its minimum and
maximum clock tree paths run from the earliest top register to the latest
lane register. Their middle lies 12 to 19 ps after the top's own mean, and a
chip tree that balanced the block there would clock the rasterizer's
registers late against a window of a few picoseconds. The hand-off
therefore shifts the four ``clk`` tables of each corner's view so that the
middle of the rising tables at the sharpest input edge is the mean clock
arrival at the top's own registers, measured in the session that writes
the view, with the clock pin driven by a sharp edge. The ``apb_pclk``
tables are shifted the same way. Both falling tables move with the rising
ones. The range of the tables, and so the skew between top and lanes, is
kept.

A chip tool that drives the clock pin as sign-off did reads the tables at
the pin's edge and adds its driver's delay, and then sees sign-off's
latency. ``make handoff`` checks this. A timer session drives the
handed-off view's clock pins with the BUFx4 of the constraints, and the
middle of the rising clock latencies that it reports must lie within 1 ps
of the mean clock arrival in the top's sign-off report, at SS, TT and FF.
``make handoff-view-refuses`` writes the SS view 5 ps late and expects the
check to name ``clk``.

The figures are those of the hand-off sessions of commit ``c2afbb2``
on the release 1.2 build (clean clone of ``fd90d75``), whose layouts equal
the working build's, against that build's sign-off runs ``blic`` and
``blic_1ghz``.

==========  ======  ============  ============  ===========  =============
grade       corner  ``clk`` view  ``clk``       view, 1.2    top's mean at
                    middle        sign-off      hand-off     a sharp edge
==========  ======  ============  ============  ===========  =============
800 MHz     SS      277.2 ps      276.9 ps      296.1 ps     267.4 ps
800 MHz     TT      206.1 ps      205.9 ps      220.5 ps     199.7 ps
800 MHz     FF      167.1 ps      166.9 ps      179.2 ps     162.6 ps
1 GHz       SS      261.3 ps      261.2 ps      279.4 ps     251.5 ps
1 GHz       TT      190.5 ps      190.3 ps      208.8 ps     184.1 ps
1 GHz       FF      151.3 ps      151.1 ps      169.5 ps     146.8 ps
==========  ======  ============  ============  ===========  =============

In the release 1.3 build (clean clone of ``dd80f09``) the check passed in
both revisions of both grades. The 800 MHz grade read the figures above.
The 1 GHz grade's top, laid out again with its rasterizer nets spaced, read
259.9, 189.3 and 150.4 ps at SS, TT and FF against sign-off's 259.7, 189.2
and 150.2 ps, and ``apb_pclk`` 154.8, 110.3 and 86.0 ps against 154.4,
110.0 and 85.6 ps.

The view middles are read behind the BUFx4, so they include its delay and
the slower edge at the pin, about 10 ps at SS. The last column is the
tables' middle at the sharpest edge. ``apb_pclk`` reads within 0.5 ps of
sign-off at every corner of both grades (152.5, 109.2 and 85.5 ps at
800 MHz, 154.8, 110.3 and 86.0 ps at 1 GHz). The lane's view is shifted to
its pin registers, on the mean of its rising and falling tables.

Constraints by corner
~~~~~~~~~~~~~~~~~~~~~

Each level's SDC is written from the routed layout once for each corner
and mode, in a session with that corner alone, as ``LEVEL_CORNER_MODE.sdc``
(for example ``blic_FF_func.sdc``). Every port delay is tied by
``-reference_pin`` to the register whose clock arrives nearest the mean at
that corner, so the file needs no helper procedures. Another register is
nearest at each corner, and in the 1 GHz grade the rasterizer's capture
registers stand 16.7 ps ahead of the mean at SS and 8.2 ps after it at FF
(design review, H-3), so a file must be used at its own corner only.

``make handoff`` times each written file at its corner on the routed
database, the handed-off SPEF and the lane view of that corner, and holds
it to sign-off's run of the level:

* The reference register's clock must arrive within 0.25 ps of the
  reference that sign-off resolved at that corner and mode, for every
  clock. On the release 1.2 layouts the two agree within 0.12 ps.
* The worst setup and hold slack to registers, and the worst setup and
  hold slack of the input paths of each clock, must lie within 3 ps of
  sign-off's at the same endpoints. The timer of these sessions and
  sign-off's differ by up to 2.5 ps on input paths, so this part finds
  constraints that are missing or changed, and the reference check finds a
  reference register that is off.
* Every output path must lie within 3 ps of sign-off's slack at its own
  port. Sign-off counts an output delay from the reference register's late
  clock arrival for setup and its early one for hold, with no
  reconvergence pessimism removed. The session's timer reads the reference
  as a capture clock, so the session sets each output delay against the
  ideal clock edge, less that arrival. On release 1.3 the output paths
  then agree within 2.6 ps.

A chip timer that also reads ``-reference_pin`` on an output delay as a
capture clock finds the block's output paths tighter than sign-off did, by
the spread between the reference register's early and late clock arrival,
less the clock path that it shares with the launching register. On release
1.3 that is up to 39 ps at SS at the top and 28 ps in the lane.

``make handoff-sdc-refuses`` swaps the ``clk`` reference of the top's FF
functional file for the register that arrives 3 ps before sign-off's, and
expects the check to name it. On the 1 GHz top that file gives
``rast_data`` hold -0.17 ps where sign-off has +2.75 ps.

``make handoff-sdc-output-refuses`` writes the ``-max`` delay of
``rast_ready`` in the top's SS functional file 5 ps long and expects the
check to name the port. On the 1 GHz top it reads +53.36 ps where sign-off
has +58.34 ps.

=======  ======  =====================================  =========  ==========
grade    corner  ``clk`` reference of ``blic``          arrival    sign-off's
=======  ======  =====================================  =========  ==========
800 MHz  SS      ``u_framer.fifo_entry[3][8]``          277.03 ps  276.91 ps
800 MHz  TT      ``u_dist.capture_data[109]``           205.98 ps  205.93 ps
800 MHz  FF      ``u_framer.fifo_entry[1][38]``         166.96 ps  166.92 ps
1 GHz    SS      ``u_counters.count[11][29]``           261.16 ps  261.16 ps
1 GHz    TT      ``u_buf2.queue_index[5][4]``           190.37 ps  190.30 ps
1 GHz    FF      ``u_buf2.queue_index[6][3]``           151.17 ps  151.10 ps
=======  ======  =====================================  =========  ==========

The table's registers are those of the release 1.2 layouts. In the release
1.3 build the check passed for all six files of each level in both
revisions of both grades (``runs/release.rst``, Release 1.3); the 1 GHz
top there is a new layout, and its reference registers are the ones its
files name.

The release 1.2 hand-off had one file per mode, resolved at SS. Timed at
FF, its 1 GHz functional file counts from a register 2.08 ps ahead of the
FF mean and gives ``rast_data`` hold +0.14 ps against sign-off's +2.75 ps.

Revisions
---------

Two revisions are delivered. The base ships. The ECO revision moves context
template bit ``t4`` from ``(x-2, y)`` to ``(x+2, y-1)`` (``spec.rst``,
Contexts), which codes diagonal mask edges better. It may be used only
together with a blanker decoder built for its template, because no field of
a frame tells the revisions apart. All eight copies take one revision.

===========================  ==========================  ==========================
view                         base                        ECO revision
===========================  ==========================  ==========================
lane GDS, netlist, SPEF      routed base lane            base lane rewired by the
                                                         lane ECO script
lane LEF, Liberty            from the base lane          from the patched lane
top DEF, netlist, SPEF       base                        base, unchanged
top GDS                      base DEF with base lane     base DEF with patched lane
top LEF, Liberty             base top, base lane views   base top, patched lane
                                                         views
pins, outline, supply        same                        same
===========================  ==========================  ==========================

Spare cells
-----------

After release 1.3 both levels carry spare cells, and the ECO revision is a
metal-only edit that uses them. The masks of the base cells, filler, M4,
M5, V3 and V4 serve both revisions, and the revision changes only M1 to M3
and V1 and V2 of the lane.

* A spare group holds one INVx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO21x1,
  XOR2x1, BUFx2, BUFx4 and HB1xp67 with their inputs tied low and their
  outputs open. Groups stand every 10 um over the template and context
  units and every 20 um elsewhere in the lane, and every 20 um along the
  top's band, away from the 1 GHz rasterizer capture region and its spaced
  nets. All instance names begin with ``spare_``.
* The lane also holds the t4 set, the cells of the pending t4 change of its
  grade, which the revision uses.
* There are no spare flops, because every flop must sit in a scan chain. A
  later change that needs a register must use one that the change itself
  frees, or be made as an all-layer edit.
* Spares are counted apart from the design's cells in the power and
  inserted-cell tables, and ``make check-spares`` lists them by region and
  kind with their area and leakage.

Hand-off views
--------------

``make handoff`` gathers both revisions, or ``make handoff-base`` and
``make handoff-eco`` one each, into ``build/handoff/base/`` and
``build/handoff/eco/``. Each holds a folder per level and
``manifest.sha256``, which ``sha256sum -c`` checks.

===========================  =====================================================
file                         content
===========================  =====================================================
``LEVEL.gds``                layout, the top merged with its four lanes
``LEVEL.lef``                abstract with pins and obstructions
``LEVEL_SS.lib`` (TT, FF)    timing view of the corner
``LEVEL.v``                  final netlist without fill
``LEVEL_SS.spef`` (TT, FF)   parasitics of the corner
``LEVEL_SS_func.sdc``        constraints of each corner and mode, resolved on
(TT, FF, ``shift``)          the routed layout
``LEVEL_pins.csv``           pin order
``LEVEL_signoff.txt``        verdict, inputs and figures of the sign-off run
===========================  =====================================================

Every input is a make variable, ``HANDOFF_BASE_*`` and ``HANDOFF_ECO_*`` for
the lane's final and abstract folders, its sign-off run, the top's final
folder, its GDS and its sign-off run. They default to the grade's build
folder, and the ECO revision's to the grade's ``eco`` folder and its
``_eco`` sign-off runs. The ECO revision's top folder defaults to the
base's. A missing input stops the target. While gathering, make also
checks five things:

* The pin table is written from the final DEF and kept only when the LEF,
  which the router writes from the database, has the same pins, sides,
  layers and places. ``make handoff-check-refuses`` swaps two rasterizer pins
  in a copy of the table and expects the check to name them.
* The top's GDS must place four copies of a lane cell that equals the lane's
  own GDS shape for shape, so a revision can't ship the other's lane.
* Each file must be one that a sign-off run read, by its sha256 in
  ``report.json``: the lane's DEF and GDS in the lane's run, and the top's
  DEF and GDS with the lane's GDS, LEF and Liberty in the top's run. A file
  rebuilt after its run stops the target. The verdict is copied, not judged.
* The top's Liberty views must read sign-off's clock latency at every
  corner (section Clock tree paths of the top).
* Each written SDC must resolve sign-off's reference register and slacks at
  its own corner (section Constraints by corner). Its sessions need the
  hook ``signoff_timing.tcl`` (``tools/``), and stop without it.

We first gathered the base from the earlier layout of commit ``8e38ab4``
and its two sign-off runs, both at PASS. Every step passed: the pin tables
hold 325 pins at the top and 125 in the lane, and both agree with their LEF.
The target took 2.5 minutes on one core, and a second build gave the same
manifest. Each check was also seen to fail: on the swapped pins, on a trial
top GDS of the revision held against the base lane, and on the top's files
held against the lane's sign-off run. For release 1.0, ``make signoff`` on
the clean rebuild of ``b2ea19c`` then gathered both revisions from its four
sign-off runs, all at PASS. Both
top GDS place four equal copies of their own lane (516,967 and 517,294
items), both pin tables agree with their LEF (323 signal pins at the top,
123 in the lane, and two supply pins each), and every file matched the run
that read it. ASAP7 has one set of extraction rules, so the SPEF files of
the three corners are equal.

For release 1.1 the same target ran in ``make signoff`` on the clean build
of ``fa8af5f``. Both top GDS place four equal copies of their own lane
(515,339 and 515,593 items), both pin tables agree with their LEF with the
same pins as in release 1.0, and every file matched the run that read it.
The figures of release 1.1 in this note were read from the report of each
sign-off run of that build and from the project's check lines.

1 GHz grade
-----------

The 1 GHz grade runs ``clk`` at 1.0 ns and is otherwise placed, supplied
and connected as the 800 MHz grade: outline, pin order, sides and layers,
straps, lane placements and orientation are the same, and the ``PINS``
sections of both levels' final DEFs equal the 800 MHz grade's. Its hand-off
is gathered by ``make handoff GRADE=1ghz`` into ``build/1ghz/handoff/base/``
under the same file names, and its ECO revision into
``build/1ghz/handoff/eco/`` from the grade's own ECO runs. Figures below
come from the release 1.3 build (clean clone of ``dd80f09``), lane run
``blic_lane_1ghz`` and top run ``blic_1ghz``, and the 800 MHz figures beside
them from the same build's ``blic_lane`` and ``blic``.

Release 1.2 did not sign the grade off. Its flat timing check missed
setup on the rasterizer inputs by 12.1 ps because it counted the port delays
from the block's mean (``runs/port_reference.rst``), and the rasterizer input
nets carried enough coupling to use up their few picoseconds of slack
(``runs/coupling.rst``). In the release 1.3 build the flat check passes at
+5.1 / +1.9 ps (setup SS / hold FF) and every one of the 643 rasterizer
nets meets the coupling rule. Every net of the rasterizer paths
is routed with twice the layers' spacing on M2 and M3 and four times on M4
to M7, so the chip's wiring near the west pins does not change their
coupling.

===============================  =====================  =====================
figure                           800 MHz (release 1.3)  1 GHz (release 1.3)
===============================  =====================  =====================
``clk`` latency at the top, SS   276.9 ps               259.7 ps
``clk`` latency at the top, TT   205.9 ps               189.2 ps
``clk`` latency at the top, FF   166.9 ps               150.2 ps
``apb_pclk`` latency, SS         152.0 ps               154.4 ps
lane ``clk`` latency, SS         178.3 ps               159.8 ps
port skew at the top, SS         14.9 ps                18.4 ps
block power, TT, workload        114.98 mW              143.52 mW
static drop, top VSS             0.72%                  0.90%
static drop, lane VDD            0.49%                  0.61%
===============================  =====================  =====================

The grade's port budgets are those of the 800 MHz grade in absolute time
for the rasterizer (810 ps), the link (450 ps) and APB (4.5 ns). The other
scan ports of ``clk`` and the functional budget of ``scan_en`` take half
the period, 500 ps. The rasterizer's 810 ps leave the block 190 ps of the
1.0 ns cycle, so the chip must not add to the rasterizer's delay. The
drop analysis counts the SRAMs at 2.5, 3.75 and 1.25 mW (the specified
figures scaled to 1 GHz), and the top's ``VSS`` drop of 0.90% leaves 0.1%
of its 1%.

In the grade the leaf clock gates are LVT, the rasterizer capture registers
take their clock through nine RVT buffers and stand 60 to 100 um east of
the west pins, and the top's repair buffers are SLVT. The SLVT share of the
block is 9.6% (limit 32%).

Both grades deliver the ECO revision, made by the same edit of each grade's
own routed lane, with the top's layout unchanged and the revision's lane
merged in. The figures of both grades come from the revision runs of the
release 1.3 build (``runs/release.rst``; the grade's edit is described in
``runs/eco_1ghz.rst``).

==================================  =====================  ==========================
figure                              800 MHz                1 GHz
==================================  =====================  ==========================
ECO cells added / removed / moved   17 / 8 / 0             12 / 8 / 0
frozen items changed, lane and top  0, 0                   0, 0
lane setup SS / hold FF             +82.5 / +9.3 ps        +50.1 / +9.2 ps
top setup SS / hold FF              +151.2 / +8.5 ps       +5.1 / +1.8 ps
power at TT, lane / block           22.89 / 114.97 mW      28.58 / 143.51 mW
hand-off folder                     ``build/handoff/eco``  ``build/1ghz/handoff/eco``
==================================  =====================  ==========================

The revision's pins, outline, lane placements and clock tree are those of
its grade's base, and so are its top clock latencies.
