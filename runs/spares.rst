Spare cells and the metal-only revision
=======================================

After release 1.3 the base of both grades carries spare cells at both
levels, and the t4 revision connects them with wires and vias alone. This
record covers the spare stage, the metal-only edit and the attempts that
led to them. Figures are from the working build at commit 1bab896 and the
sign-off runs listed below. The clean build of ``f127066`` signed off every
configuration with these layouts (``release.rst``, Spares, metal-only
revision and lane assertion). The edit's report
counted a gate twice where its output net came back to it, and a later
commit counts each once; the revisions it writes are the same DEFs.

Spare stage
-----------

``flow/spares.tcl`` runs after the routed ECO stage and before fill
(``route/9_spares.odb``). It writes the database it starts from as
``route/8_eco.def``, which the base configurations' ``[frozen]`` table holds
the layout to (ports, pins, pin order, outline, placement and clock tree).
Spares go into free sites only, every cell of the routed design stays where
it was, and only the spares' tie nets are routed, up to M3, with every other
wire held as special wiring (``flow/held_route.tcl``).

* Groups stand on a grid: in the lane every 10 um where most cells nearby
  belong to ``u_template`` or ``u_context`` and every 20 um elsewhere, with
  the coarse points at 15, 35 and 55 um between the SRAM columns; at the top
  every 20 um along the band, none in the 1 GHz capture region and none
  within 4 um of a spaced net's wires.
* A group holds one INVx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO21x1,
  XOR2x1, BUFx2, BUFx4 and HB1xp67 (RVT), with a TIELOx1 for every 24
  inputs. Outputs are open.
* The lane's t4 group holds the cells of release 1.3's all-layer edit of
  its grade (``flow/spares/t4*.txt``, written by
  ``scripts/spare_t4_table.py`` from that edit's report and DEF) and one
  group of every kind beside them.
* A spare takes the nearest site with no signal wire on M1 or M2 within
  three sites beside it and one M2 track across the row edge, and a t4 cell
  within five sites and 1.5 tracks. A tie whose net can't be routed clean
  moves to the next free site.

The top is laid out against views of the routed lane filled without its
spares (``build/blic_lane/plain``), so that the spares leave its layout as
it was. In both grades those views equal release 1.3's byte for byte, and
the top's routed database before spares (``route/8_eco.odb``) equals the
release 1.3 build's.

=============  =========================  =====  ========  ==========  ================
layout         groups                     cells  area um2  leakage nW  utilization
=============  =========================  =====  ========  ==========  ================
lane, 800 MHz  1 t4, 5 fine, 16 coarse      262     25.14        85.8  52.64 to 52.95%
lane, 1 GHz    1 t4, 5 fine, 17 coarse      267     25.66        69.6  53.21 to 53.53%
top, 800 MHz   26 coarse                    286     27.29        30.8
top, 1 GHz     15 coarse                    165     15.75        17.8
=============  =========================  =====  ========  ==========  ================

Leakage is the Liberty's at TT with every input low (``make check-spares``).
The spares add about 25 um2 a lane, not the 38 um2 that the plan estimated,
because the grid rule gives 21 and 22 groups in the lane. The t4 cells stand
0.05 to 4.43 um from their 1.3 places at 800 MHz and 1.94 to 8.59 um at
1 GHz, where the wires on M1 and M2 of the routed base leave fewer clear
sites near the template's SRAM-select cones.

Metal-only revision
-------------------

``flow/eco_lane/eco.tcl`` keeps the way the change is found (next-state
comparison with the patched synthesis) and the cone copy, and then:

* hands each new gate to the nearest free spare of its master, the t4 set
  before the grid;
* ties the inputs of each gate left without a load to the nearest group's
  tie, keeps its output on a net that runs above M3, and leaves the flop of
  pixel -2 in its chain;
* trims the branches of routed nets that led to pins they lost, on M1 to M3
  only (``flow/eco_lane/trim.tcl``), and cuts a second time at the least
  where the first cut left a new line end too near another net;
* routes new nets and nets wholly on M1 to M3 anew, up to M3, with every
  other wire held;
* gives a net that runs above M3 and gained pins one branch, from the new
  pins to one of its old pins, with its old wire held as its own, trying up
  to six old pins;
* stops on an added, removed or moved cell, a net that is not whole, or any
  violation other than a dead end.

Dead ends are allowed, because a cut that stops below M4 leaves the piece
above it hanging. Every net that the edit touched is then traced pin to pin
through its own shapes.

===================================  ==============  ==============
figure                               800 MHz         1 GHz
===================================  ==============  ==============
spares taken into use                17              12
cells retied                         7               7
own figure (limit 300)               24              19
cells added, removed, moved          0, 0, 0         0, 0, 0
nets routed anew, up to M3           43              32
nets trimmed (stubs above M3)        15 (5)          18 (4)
nets given a branch                  15              9
dead ends in the check               8               15
worst slack in the flow, setup/hold  +66.8 / +5.7    +28.8 / +9.2
===================================  ==============  ==============

The flow's slacks are at SS and FF on the router's extraction. Sign-off's
figures follow below.

Trial without the t4 set
------------------------

The same edit with the t4 set left out (``WITHOUT_T4=1``) stops at once in
both grades: ``no free spare of AO331x1_ASAP7_75t_R for a gate of the
change``. The patched synthesis maps the change onto AO331, AO32, OAI22 and
OR2x2 cells, and at 800 MHz also onto OR3, AO332, AND2, AO21 and inverters
in LVT and SLVT. The grid's generic kinds are RVT and hold no AO331, AO32,
AO332, OR2 or OR3. The trial therefore needs the cones mapped again onto
the generic kinds before the spares are taken, which the edit does not do.
No slack, wire length or layer figure of the generic grid alone was made.

Attempts
--------

===  ========================================================  ==============================================
run  change                                                    result
===  ========================================================  ==============================================
1    spares legalized by the placer with every cell locked     4 pins with no access point (DRT-0073), the
                                                               spares under held wires on M2
2    own site search, clear of M1 and M2 wires                 base clean in both grades; 1 GHz revision:
                                                               ``spare_t4_6/A2`` with one free M2 track
3    t4 cells also clear of wires                              branches routed, 1 GHz: 3 line-end
                                                               violations between two branches
4    branches first and alone, then the new nets               800 MHz: ``u_context._002_`` against
                                                               ``eco_net_3`` on one AO331's B pins
5    wider margin for the t4 cells                             800 MHz revision clean; 1 GHz base tie net
                                                               ``spare_11_low`` shorted (margin for all)
6    wider margin for t4 cells only, least cut, tie moves      both bases and both revisions clean
7    sign-off of run 6                                         extraction wrote a net with no pins; gates
                                                               keep outputs on nets above M3
===  ========================================================  ==============================================

Two other faults were found and fixed on the way. Trimming first looked
for pins on M1 only, so a branch to a scan flop's SI pin, which has an M2
shape, could go, and the check found 6 nets not whole. A reservation of M2
over pins still to be routed made the router's check count the
obstructions as shorts, and was dropped.

Sign-off
--------

Sign-off ran on the working build at commit 1bab896 (the layouts of the
table above), one configuration at a time in each of four chains, without
``--record``. Release 1.3's figures, in brackets, are from its release
build.

======================  ========  ===============  ===============  ===========  ==============
configuration           verdict   setup ps         hold ps          drop %       nets rerouted
======================  ========  ===============  ===============  ===========  ==============
blic_lane               PASS      +82.5 (+82.5)    +11.0 (+10.9)    0.49 (0.49)  25
blic_lane_eco           see text  +82.5 (+82.5)    +5.8 (+9.3)      0.49 (0.49)  78
blic_lane_1ghz          PASS      +50.1 (+50.2)    +9.8 (+9.8)      0.61 (0.61)  25
blic_lane_1ghz_eco      see text  +50.2 (+50.1)    +8.9 (+9.2)      0.61 (0.61)  64
blic_1ghz               PASS      +5.1 (+5.1)      +1.8 (+1.8)      0.90 (0.90)
======================  ========  ===============  ===============  ===========  ==============

The 800 MHz top and both revision tops read +151.1 / +8.5 ps and
+5.1 / +1.8 ps in their timing reports, as release 1.3, but their runs had
not ended when this record was written.

* The base lanes pass with the ``[frozen]`` table against the database
  before spares: ports, pins, pin order, outline, placement and clock tree
  unchanged, 262 and 267 cells added, none moved or removed. The rerouted
  nets are the 25 tie nets of each lane. Every base figure is within 0.1 ps
  of release 1.3's.
* The revision lanes pass every check but ``record``: the frozen table's
  ten items (ports, pins, pin order, outline, ``base_layers``, clock tree,
  and the layers M4, M5, V3 and V4) report 0 changes, and equivalence with
  the patched synthesis, the RTL check, LVS and DRC pass. ``record`` fails
  on ``eco_cells``, 0 against the 17 (800 MHz) and 12 (1 GHz) of release
  1.3's record in ``runs/signoff.csv``, which the metal-only edit changes
  by design. A record run writes the new figure.
* The 800 MHz revision's hold slack falls from +9.3 to +5.8 ps. Its worst
  hold path is the scan shift from ``previous_p6_msb``, which the change
  no longer reads, to ``u_template.entry[68]``. The all-layer edit took that
  flop out of its chain, and the metal-only edit keeps it there.

Not run
-------

* In the working build, ``make checks``, ``make traces`` and ``make
  handoff`` on the revisions with spares; the clean build of ``f127066``
  ran them (``release.rst``).
* The trial's remap of the change onto the generic kinds.
