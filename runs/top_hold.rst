Hold cells at the top
=====================

The routed top of 8e38ab4 placed 17,572 cells against the 11,584 of
synthesis, and 2,225 of them were hold cells (``hold*``, BUFx2 and BUFx4).
We counted them by the pin that each chain of hold cells serves, with
``scripts/hold_buffers.tcl`` on the final database and its SPEF at FF. The
script runs in a batch session of the router and takes ``CORNER``, ``DB``,
``SPEF``, ``SDC``, ``BLOCK_LIB`` (the lane's view at that corner) and
``OUT`` from the environment.

The skew is the capture register's clock arrival less the launch's, where
an input port launches at the register that its delay refers to.

============  ======  =====  ========  =========  ===========
group         chains  cells  area um2  mean skew  worst hold
============  ======  =====  ========  =========  ===========
scan          1,206   1,358  104.9     0.2 ps     12.4 ps
lane outputs  168     386    30.7      3.9 ps     52.8 ps
internal      113     178    15.7      8.2 ps     21.9 ps
input ports   84      169    14.5      2.1 ps     9.0 ps
lane inputs   103     132    10.2                 18.4 ps
crossings     2       2      0.2       1.7 ps     27.9 ps
============  ======  =====  ========  =========  ===========

Causes
------

- Scan. A chain's next flop usually hangs on the same leaf, so skew is
  near 0 and the cells only pad the shift path from QN to SI up to the
  SI hold time, the 8 ps of hold uncertainty and the flow's 12 ps margin.
  The margin alone made most of these cells.
- Lane outputs. These chains end 38 to 53 ps above hold. They were put in
  on global-route estimates, inside setup repair and the hold pass after
  it, while setup repair was still reshaping the nets out of the lanes.
  In our first run with the new margins, one such path
  (``u_lane3/code_data[13]`` into ``u_buf3.input_data[13]``) read -11.9 ps
  before the first of its five cells, +50.5 ps at the end of the stage and
  +78.0 ps once extracted.
- Input ports. Delays count from the mean clock arrival with ``-min 0``,
  so every input path needs the capture's hold time and the uncertainty in
  wire or cells. The flow read these paths too well (below), so the 12 ps
  margin covered them only narrowly (+7.5 ps at sign-off on ``rast_data[11]``
  into ``u_dist.capture_data[11]``).
- Internal paths carry 8 to 12 ps of skew. The lanes' inputs were taken by
  pin registers that arrived 13 to 35 ps after the top's registers
  (``port_clocks.rst``).

The hold margin was judged from the last runs. We timed every hold endpoint
of both final layouts at FF in a session as the flow's (both corners
loaded, the flow's SPEF) and set it beside sign-off's ``sta.tsv`` of the
same layout. On near-critical endpoints (sign-off slack under 20 ps):

====================  =========  ===============================
endpoints             count      flow less sign-off
====================  =========  ===============================
top, internal         196        at most 2.2 ps
top, input ports      98         8.8 to 13.6 ps
lane, internal        1,115      at most 2.3 ps
lane, input ports     33         at most 0.4 ps
====================  =========  ===============================

The top's input ports differ because, with both corners loaded, the SDC's
mean-arrival reference is a pin that suits SS and FF together (a byte
buffer's clock pin, 7.7 ps after the FF mean), while sign-off, one corner
at a time, refers to a register at the FF mean.

Fix
---

- The hold margin falls from 12 to 4 ps at both levels, which covers the
  2.3 ps measured on internal paths.
- At the top, registers and lanes that take an input port (203 clock pins)
  get a hold uncertainty widened by 10 ps for the repair calls only, so
  that their paths keep 14 ps (``port_hold_margin``).
- After the tree, where clock wires are still estimates, only misses of
  over 10 ps are mended. Global routing repairs no hold. The routed ECO now
  runs whenever hold is under its margin and pads on extracted wires.
- The top's tree balances the lanes' pin registers against its own port
  registers (``port_clocks.rst``).

Along the way a run with the margins alone, hold still repaired at all
three stages, kept 2,169 cells (scan 619, lane outputs 764), and a clean
rebuild without the global-route pass but full repair after the tree kept
2,414, 1,356 of them from the tree stage. The tree stage's estimates swing
the count by hundreds between builds of the same flow.

Results
-------

==============  ======  =====  ========  =========  ===========
group           chains  cells  area um2  mean skew  worst hold
==============  ======  =====  ========  =========  ===========
scan            630     790    61.1      1.7 ps     14.5 ps
lane outputs    182     341    26.2      3.7 ps     37.8 ps
internal        103     142    11.7      15.1 ps    6.0 ps
input ports     81      214    17.7      0.7 ps     21.0 ps
lane inputs     93      120    9.1                  11.7 ps
==============  ======  =====  ========  =========  ===========

Sign-off figures are from its timing group on the final layout
(``build/flow_checks/top_timing``) and its power check
(``build/flow_checks/top_power``, the workload at TT). Power is the top's
own cells, without the lanes and the byte buffers.

=============================  ================  ================
figure                         8e38ab4           final
=============================  ================  ================
hold cells                     2,225             1,607
hold cell area                 176.2 um2         125.8 um2
placed cells                   17,572            17,139
cell area                      2,662.8 um2       2,674.2 um2
power of the top's cells       3.03 mW           3.24 mW
clock power                    1.15 mW           1.37 mW
hold, FF, func (sign-off)      +7.5 ps           +4.4 ps
hold, FF, shift (sign-off)     +7.5 ps           +4.4 ps
hold, FF (flow)                +15.8 ps          +6.0 ps
setup, SS (sign-off)           +119.5 ps         +149.1 ps
=============================  ================  ================

The worst hold path is now ``u_buf2.input_data[49]`` into the byte
buffer's ``wd_in[49]`` at FF, where the flow and sign-off differ by
1.6 ps, against 8.3 ps on the old worst path. Cell area and power did not
fall with the hold cells. The top's tree is about 40 ps deeper, for a
cause not yet isolated (``port_clocks.rst``), repair upsized 591 of the
top's scan flops, and repair at global routing still puts in slew buffers
(1,874 in this run) that no limit asks for. Release 1.1 found the causes of
all three (``recovery_1_1.rst``). Most of those buffers sit on short nets in
the band, and not over the lanes as first thought (``top_buffering.rst``).

Not checked
-----------

Sign-off ran its timing and power groups only, so drop, DRC and LVS were
not rerun on the final layouts, and the lanes' power was not rerun. The
figures per group come from our own script and rest on the SRAMs'
typical-only views.
