RTL freeze
==========

The RTL is frozen as it stands in commit ``e123fee`` (tag ``trial-rtl``),
the RTL of the trial netlist. The files under ``rtl/`` last changed in commit
``0806a35``, before both levels were first placed, and the first full pass
to GDS and sign-off called for no RTL change: its faults were in the clock
tree, the port buffers, the GDS stream, the bench and the sign-off
configuration, and were fixed there.

From here on an RTL change needs a reason from a report, a review or a
failing test, and its lane port traces must match the frozen RTL cycle for
cycle on the sustained workload (``make traces``, which compares every lane
port at every clock edge of the ``workload`` run with commit ``e123fee``).

Release 1.1
-----------

Release 1.1 changes three registers of the top, with the power tables of
release 1.0 as the reason (``runs/power_groups_1_0.rst``): the event
counters of ``blic_lane_counters`` load only when they step and their byte
counts only with a write, and the framer's item word loads only for a
header or a read word. Each register held its value in over 97% of cycles
on a free-running clock, and now sits behind a clock gate that synthesis
infers. No lane file changed. The lane port traces still match ``e123fee``
on every edge of the workload in both revisions (``make traces``), and
sign-off proves the top's netlist equal to the changed RTL.

Lane latency assertion
----------------------

The lane's latency assertion (``blic_lane.sv``, LATENCY) checks a word that
reaches an empty pipeline only when no edge from the one that took the word
to the check samples the reset. A core reset pulse with no rising edge of
``clk`` inside it reaches the lane as a reset sampled on exactly two edges
(the lane unit bench's ``short_reset`` stripe, ``test_plan.rst``). No
assertion is synthesized, but synthesis optimises the lane's logic together
with an assertion's enable, so an ``ifdef SYNTHESIS`` gives it the check
without the reset terms of edges 1, 2 and 4, and every simulator the whole
check. The synthesized netlists of both levels, both revisions and both
grades are therefore byte for byte those of release 1.3
(``runs/release.rst``).

Outline
-------

The outline follows from the 54% lane utilization, the channels and the
band (``floorplan.rst``):

=================  ====================  =====================================
item               size (um)             derivation
=================  ====================  =====================================
lane core          73.06 x 109.62        4,325 um2 after routing at 54%, 1.5 aspect
lane outline       75.22 x 111.78        core and a 1.08 um ring
die                343.44 x 164.16       four lanes, three 10 um channels, two
                                         5 um edge strips, a 50 um band, ring
=================  ====================  =====================================

ECO revision
------------

The ECO revision moves template bit ``t4`` from ``(x-2, y)`` to
``(x+2, y-1)`` (``spec.rst``, Contexts). It leaves ``rtl/`` and the frozen
scripts as they are, so that make still rebuilds the base database. The
change is held in two patches, which make applies to copies under
``build/eco/``:

==========================  ==================================================
patch                       change
==========================  ==================================================
``eco/template_t4.patch``   ``blic_template`` and ``blic_context`` (``make
                            eco-rtl`` writes ``build/eco/rtl/``)
``eco/lane_vectors.patch``  the lane unit bench's vector generator asks the
                            model for the revision (``make eco-unit``)
==========================  ==================================================

A patch that does not apply without fuzz stops make. The RTL patch removes
the register ``previous_p6_msb`` of ``blic_template`` and its gate, and adds
no register. Every other register keeps its name, because the revision's
frozen-logic check holds the routed lane's registers to their names.

``designs/blic_eco.json`` and ``designs/blic_lane_eco.json`` list the patched
copies, and their bench runs read the revision's cases in
``tests/cases/eco/``, which ``tests/gen_cases.py --revision eco`` writes. Run
``make eco-rtl`` before a sign-off run on them, because the copies are not
committed.

Both speed grades have the revision. The RTL is one for both, so the two
grades read the same patched copy in ``build/eco/rtl/``. Either grade's make
may write it while the other reads it, so the rule patches in a private
folder and renames only changed files into place. Everything else of a
grade's revision lies in that grade's build folder:

=====================  ==============================  ==================================
item                   800 MHz                         1 GHz (``GRADE=1ghz``)
=====================  ==============================  ==================================
routed base lane       ``build/blic_lane/final``       ``build/1ghz/blic_lane/final``
revision's folders     ``build/eco/``                  ``build/1ghz/eco/``
patched lane netlist   synthesized at 1250 ps          synthesized at 1000 ps
edit and views         ``blic_lane.sdc``, margins of   ``blic_lane_1ghz.sdc``, margins of
                       the 800 MHz grade               the 1 GHz grade
configurations         ``blic_lane_eco.toml``,         ``blic_lane_1ghz_eco.toml``,
                       ``blic_eco.toml``               ``blic_1ghz_eco.toml``
=====================  ==============================  ==================================

The edit is the same script in both grades. After release 1.3 it is a
metal-only edit of the routed base lane with its spare cells
(``runs/spares.rst``). The new gates of the patched synthesis are handed to
spares of the same master, the grade's t4 set first, and gates that the
change leaves without a load stay in place with their inputs tied. Only
wires and vias on M1 to M3 change. Each lane configuration's frozen table
holds ``base_layers``, the clock tree, ports, pins, pin order and outline
and the layers M4, M5, V3 and V4, and lists no exception. ``make
eco-except-check`` holds the edit's report to that empty list, and ``make
check-spares REVISION=eco`` holds the spares used plus the cells retied to
300. The all-layer edit of releases 1.0 to 1.3 is rebuilt from release
1.3's commit.

Trace rule for the revision
---------------------------

The revision's code ports differ from the trial RTL wherever the two ``t4``
pixels differ, from the first row of a stripe on (the run decision of word
255 in row 0 has context ``0b110000`` in the base and ``0b100000`` in the
revision). A comparison with the unpatched trial RTL therefore says nothing,
and the trial RTL can't even pass the revision's cases. We compare the
revision with the trial RTL under the same patch, both on the revision's
workload. A later change to ``rtl/`` or to the patch must keep that match.

``make traces`` runs both comparisons, and fails if either fails:

==========  ===================================  ======================================  ==============================
comparison  subject                              reference                               cases
==========  ===================================  ======================================  ==============================
base        ``HEAD``                             ``e123fee``                             ``tests/cases/workload``
revision    ``HEAD`` with ``template_t4.patch``  ``e123fee`` with ``template_t4.patch``  ``tests/cases/eco/workload``
==========  ===================================  ======================================  ==============================

The RTL and so the traces are the same in both grades. ``make traces
GRADE=1ghz`` makes the same comparisons into ``build/1ghz/trace/``, so that a
release of both grades side by side does not share a folder.
