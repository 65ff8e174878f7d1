Revision layout: the t4 move on the routed lane
===============================================

The revision moves template bit ``t4`` to ``(x+2, y-1)`` by editing the
routed base lane, not by laying it out again. ``make eco-lane`` synthesizes
the patched copy of the RTL with the base's script, compares it with the
base's synthesized netlist, and edits the base's final database in one
session of the router (``flow/eco_lane/eco.tcl``). The views, the lane GDS
and the top GDS follow with ``make eco-views eco-gds``. The top is not laid
out again: its DEF is a copy of the base's, streamed with the revision's
lane.

On the rebuilt base
-------------------

In the clean rebuild (``release.rst``) the same script edited the base
rebuilt with the closure flow. The changed registers were the same four
register inputs and the one removed flop. Synthesis of the base maps the old
cones to the same cells as before, but the rebuilt base's hold repair no
longer put a buffer on the scan path out of ``previous_p6_msb``, so the
frozen table's exceptions lost ``hold1342``:

============  =====  ==================================================
change        count  cells
============  =====  ==================================================
added         18     ``eco_cell_1`` to ``eco_cell_18``
removed       8      ``u_template.previous_p6_msb``, ``u_template._1842_``,
                     ``_1844_``, ``_2152_``, ``u_context._080_`` to
                     ``_083_``
resized       0
moved         0
============  =====  ==================================================

Added and moved cells come to 18, against the limit of 300, and no cell is
left without a load. Sign-off counts 81 nets with changed wiring. The whole
sign-off run of the revision's lane passed, with every frozen item
unchanged::

  frozen placement pass 0 changes
  frozen clock_tree pass 0 changes
  goals eco_cells pass 18 (at most 300)
  equiv registers pass 3856 of 3856 registers' next states proved equal to the synthesised netlist
  SIGNOFF PASS blic_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its setup slack is +44.6 ps at SS and its hold slack +10.3 ps at FF, against
+44.6 and +10.2 ps in the base. The runs below the next heading were made
first, on the earlier base.

Earlier base
------------

These runs used a copy of the base's build at 8e38ab4, given to make as
``ECO_BASE_LANE``, ``ECO_BASE_SYNTH`` and ``ECO_BASE_TOP``, on three cores
with three threads.

How the edit finds the change
-----------------------------

Synthesis maps the patched lane afresh, so most cones change their
structure even where the logic is the same (the code register's cones, for
one). The edit therefore compares registers by their next state, simulated
on 1,024 random patterns that both netlists share at registers, macros and
ports, with clock gates counted as enables. Four register inputs differ,
and one register is gone::

  Changed register, macro and port pins: 4
    u_context.dec_ctx\[4\]$_DFF_P_/D
    u_template.entry\[128\]$_DFFE_PP_/D
    u_template.entry\[207\]$_DFFE_PP_/D
    u_template.entry\[49\]$_DFFE_PP_/D
  Registers added: 0
  Registers removed: 1 {u_template.previous_p6_msb$_DFFE_PP_}

The three ``entry`` bits are ``current_msb[0]`` of the three queue entries
(bit 49 of each 79-bit entry). Their cones and that of ``dec_ctx[4]`` were
copied from the new netlist, reusing every base cell that still computes a
needed signal. ``previous_p6_msb`` left its scan chain (chain 2 now holds
964 flops), and the gates that only it and the old cones fed were swept.

Cells
-----

============  =====  ==================================================
change        count  cells
============  =====  ==================================================
added         13     ``eco_cell_1`` to ``eco_cell_13`` (four OAI22, three
                     AO32, two OR2, AO331, OR3, two AND2)
removed       9      ``u_template.previous_p6_msb``, its gate
                     ``u_template._1842_``, the old queue muxes
                     ``u_template._1844_`` and ``_2152_``, the old t4
                     select ``u_context._080_`` to ``_083_``, and
                     ``hold1342`` (the hold buffer on the scan path out of
                     the removed flop)
resized       0
moved         0
============  =====  ==================================================

Added and moved cells come to 13, against the limit of 300. After the edit
no cell is left without a load (``loadless_cells 0``). Sign-off's own
figures agree (``cells_added=13 cells_removed=9 cells_resized=0
cells_moved=0``) and count 73 nets with changed wiring.

The new cells were legalized with every other cell locked (0.0 um average
displacement, 2.3 um at most). The router took the 41 nets that the edit
touched from 14 markers to none in four passes, and the wiring check found
no fault::

  Markers left after the route: 0
  [INFO DRT-9905] check_wiring: 0 faults.

The edit's own timing after extraction was unchanged, so no repair ran.
The whole stage took 20 s.

Timing
------

Sign-off figures of the base's whole run and of the revision's ``logic`` and
``timing`` groups:

===================  ==========  ==========
figure               base        revision
===================  ==========  ==========
setup slack, SS      +48.1 ps    +48.1 ps
setup slack, TT      +184.0 ps   +183.9 ps
setup slack, FF      +251.8 ps   +251.9 ps
hold slack, FF       +11.1 ps    +11.2 ps
hold slack, SS       +37.1 ps    +37.1 ps
clock skew           25.0 ps     24.9 ps
port skew            12.5 ps     12.5 ps
timed endpoints      16,652      16,648
===================  ==========  ==========

Runs
----

============================================  ==============================  =======
run                                           result                          time
============================================  ==============================  =======
edit stage alone (one router session)         13 added, 9 removed             20 s
``make eco-views eco-gds``                    views and both GDS written      90 s
``make eco-base-check`` (edit, views and      six base files ``OK``           73 s
GDS again)
``make equiv-lane-eco``                       ``EQUIVALENT (exit 0)``         97 s
lane sign-off, ``--only logic,timing``        14 passed, ``PARTIAL``          703 s
lane sign-off, ``--only frozen,goals``        frozen PASS, ``eco_cells=13``   70 s
                                              passes
top sign-off, ``--only levels,frozen``        frozen PASS, levels FAIL        49 s
``make eco-except-check``                     ``ECO EXCEPT PASS: 9 cells``
============================================  ==============================  =======

The lane runs were ``signoff run signoff/blic_lane_eco.toml`` and the top
run ``signoff run signoff/blic_eco.toml``, each with its own ``--out``
folder. The lane run passed size, structure, frozen, equiv, crossings, rtl,
parasitics, electrical, slack, corners, exceptions, constrained, clocks and
sdc. Its frozen check starts from the base lane's final DEF and keeps ports,
pins, pin order, outline, placement and clock tree, except for the nine
removed cells.

The goals run failed only on the outline goal, whose figure
(``die_area_um2``) comes from a group that it did not run.

The top's levels check fails because no whole run of the revision's lane has
judged its GDS::

  FAIL  levels       0 of 1 items passed, 0 s
          fail blic_lane: no run of its own has judged this GDS; see 'signoff help levels'

First attempt
-------------

The first edit read the SRAMs' output buses, which synthesis writes as
concatenations, as undriven nets. The simulated values then took the
row-above bit as a constant, and the three ``entry`` bits reused a base
signal without it. Sign-off's equivalence check found it::

  fail registers: 3 of 3856 registers' next states differ from the synthesised netlist:
    u_template.entry[128], u_template.entry[207], u_template.entry[49]

We made the netlist reader take buses bit by bit and stop at any net that
has no driver, and the edit now simulates its own result against the new
netlist before placement. On that first netlist the new check stops with
the same three registers, and ``make equiv-lane-eco`` fails after 11
minutes with no proof::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Other checks seen to fail
-------------------------

- The exception check refuses the edit's report with one removed cell more
  (``ECO EXCEPT FAIL: 1 missing, 0 extra``, ``make
  eco-except-check-refuses``).
- The base sums fail on a copy of the base lane GDS with one byte added
  (``FAILED``, exit 1).
- A trial patch with one extra register (``keep_held`` in ``blic_context``)
  was edited in too. The new flop went onto leaf ``clknet_leaf_51_clk`` and
  into the chain behind ``u_context.dec_last``, and the exception check then
  reports it as missing from the table.

Not run
-------

- No whole sign-off run of either level. The lane's bench, gate-level
  simulation, coverage, mutants, placement, routing, antenna, power, IR
  drop, DRC and LVS were not run on the revision, and the top's levels check
  fails until the lane has a whole run.
- The top's timing on the revision's lane views was not run.
- The top's frozen table starts from the base top's final netlist and keeps
  ports, netlist, clock tree and logic. Sign-off refuses the base DEF as a
  start because the revision's DEF is a byte copy of it, and it cannot read
  the router's database (schema 0.139 against 0.129). Placement, wires, pins
  and outline of the top rest on the copy and on ``make eco-base-check``.
- The views were written with ``flow/abstract.tcl`` as it stood in the work
  tree at the time of the run.
