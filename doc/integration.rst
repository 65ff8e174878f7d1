Integration notes
=================

BLIC is delivered as one hardened block, ``blic``, that contains four placed
copies of the lane partition ``blic_lane``. The chip carries eight such
blocks, one per blanker link group. These notes cover what the chip team
needs to place, connect, time and test it. Ports and registers are specified
in ``interface.rst``.

Placement and pins
------------------

* The outline is a rectangle about twice as wide as tall, with the
  rasterizer pins on the west edge, the blanker link pins on the east edge,
  and APB, clocks, resets and scan on the south edge.
* The block routes on M1 to M7. M8 and above are free for the chip, and the
  block's supply is taken from its M7 straps.
* The rasterizer's bus uses 810 ps of the 1.25 ns cycle outside the block, so
  its first registers stand right behind the west pins. The link's budget is
  450 ps each way, and APB's is 4.5 ns on ``apb_pclk``.

Clocks and resets
-----------------

* ``clk`` runs at 800 MHz and ``apb_pclk`` at 100 MHz. The two are
  asynchronous, and every crossing inside the block goes through
  ``blic_sync`` synchronizers or is held stable under a synchronized
  handshake.
* ``rst_n`` and ``apb_presetn`` are asynchronous, active low, and can be
  asserted alone. What each does is specified in ``interface.rst``. The
  rasterizer must restart at beat 0 of a stripe's first row after a core
  reset.
* Port budgets count from the mean clock arrival at the block's registers,
  which the block's timing views state.

Test
----

* Scan is full, with 20 chains: chains 0 to 15 belong to the lanes (four
  each), and chains 16 to 19 to the top. ``scan_en`` at 1 shifts, and scan
  shift runs at 100 MHz with both clocks at 10 ns.
* Clock gates are ICG cells whose test enable is ``scan_en``.

Hand-off views
--------------

``make signoff-layout`` builds both levels from the RTL to GDS. For each
level it leaves the GDS, the final DEF, netlist and SPEF (one RC set serves
every ASAP7 corner) under ``build/<level>/final/``, and for the lane the LEF and the
Liberty of the SS, TT and FF corners under ``build/blic_lane/abstract/``.
The SDC of each mode is in ``constraints/``, and the pin order is the one in
the final DEF. A hand-off target that gathers these views into one folder is
not written yet, and the ECO revision is not built. Figures that rest on the
fakeram views, which have a typical Liberty only, are estimates.
