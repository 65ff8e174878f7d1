Lane through placement
======================

This is the first run of ``blic_lane`` from the full synthesized netlist
through detailed placement (``make lane-place``). It sets the lane's outline
for the top and checks that the two coder loops close at SS before the clock
tree.

.. image:: lane_placed.png
   :width: 300

Floorplan
---------

The core is sized from the netlist, not from the plan's estimate. Synthesis
gave 2,252 um2 of cells. The scan swap adds 281 um2 (each DFFHQN becomes an
SDFH), the taps 46 um2 and the five SRAMs 1,492 um2. At 54% this asks for
7,537 um2, drawn at a height of 1.5 times the width:

================  ===============  ==================
item              plan estimate    this run
================  ===============  ==================
cells after scan  about 2,900 um2  2,533 um2 (2,651 placed)
core              74 x 110 um      70.85 x 106.38 um
lane outline      (none)           73.01 x 108.54 um
utilization       54%              54.97% placed
================  ===============  ==================

The four row SRAMs stand flush with the long edges, two a side, pins turned
to the centre (FN on the west, N on the east), with the context SRAM on the
east edge under them. No row came out shorter than 14 um, so the lane needed
no blockage of its own. All 125 pins are on the south edge on M5, pixel pins
at the west end and code pins at the east end. The grid (M1 and M2 rails, M5
straps that are also the supply pins) passed ``check_power_grid`` for both
nets.

Scan
----

All 3,857 flops were swapped, since the lane has no synchronizer. Four chains
of 962 to 965 flops were stitched along a serpentine after a first placement,
and ``scan_en`` got a two-level tree of BUFx4 with 24 loads a buffer.

Placement put the units in the order of the data flow without any region of
ours. The template windows and the row store sit between the row SRAMs (their
cells' median height is 74 to 81 um), the coder's context table (2,917 cells)
fills the middle from 14 to 70 um, and the byte packer lies along the south
edge under the code pins (median height 4 um).

The placed netlist, with its scan flops, chains, ``scan_en`` tree and
repairs, was proved equal to the RTL with ``scan_en`` held at 0 and
``scan_out`` taken off both (``make equiv-lane-placed``, verdict
EQUIVALENT).

Timing at SS
------------

Placed timing is at SS with ideal clocks, 5% derates on cells and wires, 10%
on the SRAMs and 30 ps of setup uncertainty, from the flow SDC with
``scan_en`` free::

  66.646 u_coder.s1_index[2] -> u_coder.u_store.write_data[24]
  95.781 u_coder.u_code.high_shift[1] -> ... (code loop, C, CT and B)
  114.904 u_coder.s1_state[1] -> u_coder.u_interval.interval[6] (state loop)

=====================  ===========  ============  ============
figure                 first run    second run    third run
=====================  ===========  ============  ============
setup WNS              +109.7 ps    +70.2 ps      +66.6 ps
setup TNS              0            0             0
state loop slack       (not kept)   +120.0 ps     +114.9 ps
code loop slack        (not kept)   +86.1 ps      +95.8 ps
hold WNS, ideal clock  -6.1 ps      -6.3 ps       -6.3 ps
utilization            54.41%       54.49%        54.97%
SLVT share             0.8%         0.7%          1.1%
=====================  ===========  ============  ============

The netlists differ from run to run, because the RTL was still landing. The
third run also keeps repairs off the smallest cell sizes, as synthesis does,
which cost 36 um2 of cells and half a point of utilization on the same
netlist as the second run. All are well inside the -62 ps that placement may
leave. The worst paths are the context store's write data behind the stage 1
index and the row SRAM read into the template windows, not the coder loops.

Not checked here
----------------

Hold is only read with ideal clocks and is not repaired before the tree.
Nothing was routed, so there is no overflow or DRC figure, and the SRAM
timing rests on their typical-only views, so these figures are estimates.
