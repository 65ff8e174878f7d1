Inserted cells at the top, release 1.0 and the 1.1 candidate
============================================================

The top's own logic sits in the 50 um band along the south edge, under the
four lanes, and its wires can cross a lane on M6 and M7 only. After
synthesis the flow inserts buffers, resizes cells and rebuilds small cones
of logic at every layout stage. Release 1.0 is the build of commit
``31c06b9``. The 1.1 candidate is the build of commit ``3f2be65`` (its final
summary lists the same hashes of the flow settings, the repair hook and the
SDC as that commit). It differs from release 1.0 in two ways that bear on
inserted cells:

* The router's cure for nets that switching neighbours could disturb is
  turned off by the repair hook in every layout stage.
* The flow SDC gives ``scan_en`` no input delay, so it can take the whole
  core period. Release 1.0 gave it 625 ps, as for the scan data ports. Both
  sign-off modes hold ``scan_en`` constant by case analysis.

We counted the inserted cells of both final DEFs by kind and followed each
one to the net it serves, and we read the repair lines of the stage logs to
find the limit that each kind answered.

Nets and places
---------------

A cell is counted on its net tree. The tree starts at the original driver
(a port, a lane pin, a register or a logic cell) and takes in every net
reached through the inserted buffers and inverters downstream of it, so a
port's tree holds its input buffer, its hold buffers and its repeaters.
Remapped cells are logic and start a tree of their own. The length of a tree
is the half perimeter of the pins of its driver and its final loads. Its
layers are the shares of its routed wire (the ``ROUTED`` and ``NEW``
segments of the DEF) on each metal.

A tree lies in the band when none of its pins is a lane pin and less than
1 um of its wire lies inside a lane outline. It goes into the lanes when a
pin is a lane pin, and over the lanes when at least 1 um of its wire lies
inside a lane outline. The lane pins sit on M5 at the lanes' south edges,
and their stubs enter the outline by 12 nm only. The reach of a net over
the lanes is how far above the lanes' south edge its wire goes.

The tables below are printed by ``scripts/inserted_cells.py``, with the
kit's cell and SRAM LEFs and the lane LEF of release 1.0 (the candidate's
lane LEF has the same pins)::

  P=/opt/orfs/flow/platforms/asap7/lef
  python3 scripts/inserted_cells.py \
      --lef $P/asap7sc7p5t_28_R_1x_220121a.lef \
      --lef $P/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $P/asap7sc7p5t_28_SL_1x_220121a.lef \
      --lef $P/fakeram7_256x32.lef --lef $P/fakeram7_64x28.lef \
      --lef $P/fakeram_256x64.lef \
      --lef /var/cache/blic/base10/blic_lane/abstract/blic_lane.lef \
      --def "release 1.0" /var/cache/blic/base10/top_final/blic.def \
      --def "1.1 candidate" /var/cache/blic/scratch/s4/cand8/blic.def \
      --detail load_slew --detail max_length --detail rebuffer --crossing

The DEFs and databases are kept outside the repository. The script knows
each kind of inserted cell by its name, and an instance whose name is
neither one of these kinds, nor synthesized, nor a fill, tap or end cap
cell, stops it (see below).

Tables
------

Inputs:

=============  =============================================  =================
layout         DEF                                            sha256 (first 12)
=============  =============================================  =================
release 1.0    ``/var/cache/blic/base10/top_final/blic.def``  4490517b2f76
1.1 candidate  ``/var/cache/blic/scratch/s4/cand8/blic.def``  a70ab1b7af51
=============  =============================================  =================

Inserted cells by kind
~~~~~~~~~~~~~~~~~~~~~~

=================  ===========  =============
kind               release 1.0  1.1 candidate
=================  ===========  =============
load_slew                1,788             24
max_length                  75              0
wire                         2              0
rebuffer                 1,155            615
remap                      660            114
hold                     1,607          1,495
input                       72            148
output                     121            121
scan_en_buffer             167            180
scan_out_buffer              3              3
clkbuf                     278            148
sram_clock_buffer            4              4
all inserted             5,932          2,852
=================  ===========  =============

Cells by the place of their net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =============  =====  =====  ==========  ==========  =============
kind               layout         cells   band  into lanes  over lanes  into and over
=================  =============  =====  =====  ==========  ==========  =============
load_slew          release 1.0    1,788  1,416         227          31            114
load_slew          1.1 candidate     24     10          12           0              2
max_length         release 1.0       75     51           3          20              1
wire               release 1.0        2      1           0           0              1
rebuffer           release 1.0    1,155    647         116          19            373
rebuffer           1.1 candidate    615    379         216           4             16
remap              release 1.0      660    660           0           0              0
remap              1.1 candidate    114    114           0           0              0
hold               release 1.0    1,607  1,270         318           0             19
hold               1.1 candidate  1,495  1,121         357           1             16
input              release 1.0       72     68           4           0              0
input              1.1 candidate    148    139           9           0              0
output             release 1.0      121    102          15           3              1
output             1.1 candidate    121    102          15           3              1
scan_en_buffer     release 1.0      167      0           0           0            167
scan_en_buffer     1.1 candidate    180      0         180           0              0
scan_out_buffer    release 1.0        3      3           0           0              0
scan_out_buffer    1.1 candidate      3      3           0           0              0
clkbuf             release 1.0      278    125           0           0            153
clkbuf             1.1 candidate    148     70           0           0             78
sram_clock_buffer  release 1.0        4      0           0           0              4
sram_clock_buffer  1.1 candidate      4      0           0           0              4
=================  =============  =====  =====  ==========  ==========  =============

Registers by size and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ===========  =============
register     clock     release 1.0  1.1 candidate
===========  ========  ===========  =============
DFFASRHQNx1  apb_pclk            4              4
DFFASRHQNx1  clk                 6              6
DFFHQNx1     apb_pclk            4              4
DFFHQNx1     clk                 4              4
SDFHx1       apb_pclk           93            636
SDFHx1       clk             3,095          2,948
SDFHx2       apb_pclk           77              0
SDFHx2       clk                44            158
SDFHx3       apb_pclk          116              0
SDFHx3       clk                 4              5
SDFHx4       apb_pclk          350              0
SDFHx4       clk                 0             32
===========  ========  ===========  =============

load_slew, release 1.0
~~~~~~~~~~~~~~~~~~~~~~

===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
driver           place          cells  nets  median um  max um  wire um  over um  M2  M3  M4  M5  M6  M7
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
logic            band           1,010   790         29     234   41,861        0  14  14  36  10  22   4
register         band             300   276         18     254    7,396        0  20  16  43  10   9   2
lane pin         into lanes       123   113         86     243   10,566        1  12   6  58   8  15   1
port rast_data   band             102    81        139     147   10,891        0  23   3  61   2  11   0
logic            into lanes        84    56         54     142    4,633        1  34   6  46   3  10   0
scan_en          into and over     64     1        370     370    7,660      119  18  25  33   5  15   4
logic            over lanes        29    16         83     112    1,799      315   5  11  34  16  24  10
logic            into and over     28    10        123     279    1,615      249  22   5  36   5  24   7
lane pin         into and over     20    17         56     245    1,463      366  13   7  28  11  31  10
port scan_in     into lanes        20    10        223     300    2,242        0  13  10  48  10  16   3
port rst_n       band               2     1        109     109      108        0   4  19  47   1  17  11
port scan_in     into and over      2     1        295     295      308       37  16   4  44  14  19   3
register         over lanes         2     1         81      81      119       15  12  22  25  16  18   7
port link_ready  band               1     1        117     117      132        0   9   7  42  11  30   1
port scan_in     band               1     1        120     120      120        0  17   2  47  22  11
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==

load_slew, 1.1 candidate
~~~~~~~~~~~~~~~~~~~~~~~~

============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
driver        place          cells  nets  median um  max um  wire um  over um  M2  M3  M4  M5  M6  M7
============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
logic         band              10    10         94     244    1,529        0   8   5  23   6  41  16
lane pin      into lanes         7     7        172     245    1,408        0   0   0  15  13  59  13
port scan_in  into lanes         2     2        260     293      519        0   0   2   6   3  75  15
scan_en       into lanes         2     1        371     371    6,015        0  22  32  31   5  10   0
lane pin      into and over      1     1        243     243      254       40   0   0   8  12  67  12
port scan_in  into and over      1     1        300     300      318       42   0   0   0   2  78  19
register      into lanes         1     1        280     280      458        0  32  11  36   2  18   1
============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==

max_length, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
driver        place          cells  nets  median um  max um  wire um  over um  M2  M3  M4  M5  M6  M7
============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
SRAM          band              51    13         86      91    1,833        0   2  11  10  13  47  17
SRAM          over lanes        20     2         52      53      299       17   7  45  19  20   4   4
port scan_in  into lanes         2     2        149     150      296        0  24  27  43   7
lane pin      into lanes         1     1        172     172      171        0   8  12  63  17
port scan_in  into and over      1     1        295     295      308       37  16   4  44  14  19   3
============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==

rebuffer, release 1.0
~~~~~~~~~~~~~~~~~~~~~

===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
driver           place          cells  nets  median um  max um  wire um  over um  M2  M3  M4  M5  M6  M7
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
logic            band             493   386         80     234   35,825        0  14  11  38   9  24   4
scan_en          into and over    356     1        370     370    7,660      119  18  25  33   5  15   4
port rast_data   band              86    86        139     147   11,413        0  22   3  60   2  12   0
register         band              61    48         46     254    3,302        0  16  15  36  12  17   5
lane pin         into lanes        57    54        109     243    6,288        1  13   7  48  12  17   2
logic            into lanes        41    41        120     142    4,118        0  35   6  45   3  11   0
port scan_in     into lanes        18    11        222     300    2,391        0  14  11  47  10  15   3
logic            over lanes        17    14         83     112    1,627      274   5  11  34  17  23  10
logic            into and over     14    10        123     279    1,615      249  22   5  36   5  24   7
port scan_in     band               4     4        100     120      419        0  14   2  45   9  27   3
port scan_in     into and over      2     1        295     295      308       37  16   4  44  14  19   3
register         over lanes         2     1         81      81      119       15  12  22  25  16  18   7
lane pin         into and over      1     1        245     245      259       16  28   4  26  19  21   2
port apb_paddr   band               1     1         67      67       67        0   6  16  27  16  35   0
port link_ready  band               1     1        117     117      132        0   9   7  42  11  30   1
port rst_n       band               1     1        109     109      108        0   4  19  47   1  17  11
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==

rebuffer, 1.1 candidate
~~~~~~~~~~~~~~~~~~~~~~~

===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
driver           place          cells  nets  median um  max um  wire um  over um  M2  M3  M4  M5  M6  M7
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==
logic            band             237   137         93     245   13,593        0  12  12  32  11  30   4
lane pin         into lanes       123    62        138     241    8,657        1  14   2  58   4  20   1
register         band              87    44         37     236    3,715        0  16  22  36   8  16   2
port rast_data   band              49    36        116     163    4,467        0   3   2  40   2  53   1
scan_en          into lanes        31     1        371     371    6,015        0  22  32  31   5  10   0
logic            into lanes        29    15         83     107    1,336        0  31   5  58   2   4   0
register         into lanes        19    10         87     280    1,307        0  34   8  41   2  14   0
port scan_in     into lanes        14     9        222     298    1,995        0   0   1  16  12  62  10
logic            into and over     10     5         85     106      498      102  13   5  51   2  22   7
logic            over lanes         4     3        113     122      546       83   1   2  16   4  39  37
port scan_in     into and over      3     1        300     300      318       42   0   0   0   2  78  19
register         into and over      3     3        102     103      338       57  13   5  43   5  29   6
port rst_n       band               2     1        193     193      192        0   1   3  54  16  26
port scan_in     band               2     1        176     176      176        0  17   1  33  18  31
port link_ready  band               1     1        113     113      114        0   4   4  71   2  18   2
port rast_valid  band               1     1        192     192      193        0   0   0  18   3  75   4
===============  =============  =====  ====  =========  ======  =======  =======  ==  ==  ==  ==  ==  ==

Nets over the lanes, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ====  =========  ======  ==================  ========  ======================================================  ========
driver        nets  median um  max um  wire over lanes um  reach um  inserted cells                                          where
============  ====  =========  ======  ==================  ========  ======================================================  ========
lane pin        31         52     245  M6 511, M7 252          11.8  load_slew 20, hold 19, rebuffer 1, output 1             band 41
logic           26        101     279  M6 352, M7 212          14.4  load_slew 57, rebuffer 31, output 3                     band 91
SRAM             4         52      86  M6 89, M7 31             9.0  max_length 20                                           band 20
port clk         1        367     367  M6 39, M7 25            12.9  clkbuf 153, sram_clock_buffer 4                         band 157
port scan_in     1        295     295  M6 30, M7 8              3.9  rebuffer 2, load_slew 2, max_length 1                   band 5
register         1         81      81  M6 7, M7 8               7.8  rebuffer 2, load_slew 2                                 band 4
scan_en          1        370     370  M6 83, M7 36             9.1  rebuffer 356, scan_en_buffer 167, load_slew 64, wire 1  band 588
============  ====  =========  ======  ==================  ========  ======================================================  ========

Nets over the lanes, 1.1 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ====  =========  ======  ==================  ========  ==============================  =======
driver        nets  median um  max um  wire over lanes um  reach um  inserted cells                  where
============  ====  =========  ======  ==================  ========  ==============================  =======
lane pin        13         60     243  M6 177, M7 67            9.3  hold 16, load_slew 1, output 1  band 18
logic           13         85     122  M6 207, M7 80            7.6  rebuffer 14, output 3, hold 1   band 18
SRAM             5         58      85  M6 98, M7 71            10.6  none                            none
register         3        102     103  M6 38, M7 19             5.1  rebuffer 3                      band 3
port clk         1        370     370  M6 35, M7 20            10.2  clkbuf 78, sram_clock_buffer 4  band 82
port scan_in     1        300     300  M6 33, M7 8              6.2  rebuffer 3, load_slew 1         band 4
============  ====  =========  ======  ==================  ========  ==============================  =======

Release 1.0
-----------

Stages
~~~~~~

Each kind comes mostly from one stage. We counted global placement and
placement in their DEFs (``3_gpl.def`` and ``blic.def`` in
``/var/cache/blic/base10/blic/place``) with the script. The later stages
keep databases only, so there we counted instance names in a session of the
router. The last row counts the scan flops above the smallest size.

======================  =====  =======  =====  =====  =====
cells after stage       3_gpl  4_place  5_cts  6_grt  8_eco
======================  =====  =======  =====  =====  =====
``rebuffer``            1,195    1,022  1,164  1,155  1,155
``remap``                   0        0    660    660    660
``load_slew``               0        7     10  1,786  1,788
``max_length``              0        2      4     75     75
``hold``                    0        0    223    227  1,607
SDFHx2, SDFHx3, SDFHx4     39       48    537    591    591
======================  =====  =======  =====  =====  =====

Routing (``7_route``) changed none of these counts, and the routed ECO added
the two ``wire`` cells.

Slew buffers at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nearly all ``load_slew`` and ``max_length`` cells were put in by the
electrical repair after global routing (the router's lines are in ``tools/logs/top_buffering.txt``).

The cure for disturbed nets found 1,916 nets, besides 224 long wires and
165 nets with too little margin for routing. No repair line of release 1.0
reports a slew, capacitance or fanout violation, and the SDC sets none of
these limits. The log gives counts and not net names, so a single buffer
can't be tied to one of these causes. The candidate, whose global-route
repair lacks the cure, reported 15 narrow nets and no long wire, and put in
8 buffers.

The cure did not keep to the lanes. Earlier notes (``top_hold.rst`` and the
repair hook's comment) place these buffers on nets into and over the lanes,
but 1,416 of the 1,788 ``load_slew`` cells sit on nets that stay in the
band. 1,310 of those are on nets driven by logic or registers, which are
short (median 29 um and 18 um). A one-off look at these nets found most of
them driven by INVx1, SDFHx1 or FAx1 cells, with 435 of the buffers on nets
of ``u_framer`` and 528 on nets of the four byte buffers, at the east end
of the band. The other 372 cells sit on nets into or over the lanes:

* 227 on nets into lane pins, 100 of them on ``code_data`` nets into the
  byte buffers, 84 on logic nets into lane inputs and 20 on ``scan_in``
  nets.
* 31 on nets that only pass over a lane.
* 114 on nets that do both, 64 of them on the ``scan_en`` tree.

The ``max_length`` cells answer the long wires. 71 of the 75 sit on the
read data nets of the byte buffer SRAMs, which run up to 91 um, and 20 of
those on nets that pass over a lane.

Rebuffers and scan_en
~~~~~~~~~~~~~~~~~~~~~

Global placement left 1,195 rebuffers after its timing-driven passes, and
the flow's worst setup slack was +25.8 ps after it, so these cells were not
put in against a failing path. The passes' electrical repair grew the cell
area by 99.975 um2 and 7.771 um2 (the candidate's by 49.718 um2 and
4.622 um2). The largest single group is the ``scan_en`` tree, one net tree
of 370 um from the south port to the four lanes, the ``SE`` pins of all
3,779 scan flops and 60 clock gates. It held 111 rebuffers after global placement and 356 at the
end, beside its 167 ``scan_en_buffer`` cells and 64 ``load_slew`` cells.

With 625 ps of input delay, ``scan_en`` started the worst path of every
setup repair in release 1.0. Placement began on the lane pin (the router's lines are in ``tools/logs/top_buffering.txt``).

The clock tree stage then found 643 failing endpoints, and every worst
endpoint that its table names is the ``SE`` pin of a ``u_cdc`` flop on
``apb_pclk`` or the lane pin ``u_lane0/scan_en`` (the router's lines are in ``tools/logs/top_buffering.txt``).

It ended 17.8 ps short on ``scan_en`` into ``u_cdc.cfg_held[13]``, resized
2,306 cells and rebuilt 345 cones of logic (the 660 ``remap`` cells). The
global-route repair began at -121.5 ps on ``u_lane0/scan_en`` and ended at
-29.0 ps on ``u_cdc.snapshot_apb[64]``. These paths exist in the flow SDC
only, because sign-off holds ``scan_en`` constant. Those into ``apb_pclk``
flops are held to the 1,250 ps bound on crossings from ``clk``
(``top_route.rst``).

Of the 1,155 rebuffers, 373 sit on nets into and over the lanes (356 of
them on the ``scan_en`` tree), 19 on nets over a lane only, 116 on nets into
lane pins and 647 on nets in the band. Most of the band's share is on logic
nets (median 80 um) and on the 86 ``rast_data`` nets, which run about
139 um from the west pins to the capture registers.

Upsized scan flops
~~~~~~~~~~~~~~~~~~

The final top holds 121 SDFHx2, 120 SDFHx3 and 350 SDFHx4, 591 scan flops
above the smallest size. Placement left 48, and the clock tree stage
(537) and global routing (591) made the rest, while their repairs worked
on the ``scan_en`` endpoints above. 543 of the 591 are on ``apb_pclk``,
which leaves 93 of that clock's 636 scan flops at the smallest size. A
one-off count by name puts 485 of them in ``u_cdc.snapshot_apb`` and 16 in
``u_cdc.cfg_held``. So the upsized flops are the capture registers of the
``scan_en`` paths that the repairs worked on.

The 1.1 candidate
-----------------

The candidate inserts 2,852 cells against 5,932. ``load_slew`` falls from
1,788 to 24, ``max_length`` from 75 to none, ``remap`` from 660 to 114 and
``rebuffer`` from 1,155 to 615. The other kinds changed for reasons outside
this record. The clock tree was rebuilt with clock gates driving their
registers directly (``clkbuf`` 278 to 148), and the candidate's placement
buffered 148 input ports against 72, which we did not look into.

The candidate's tree and global-route stages took their setup repairs
back (the router's lines are in ``tools/logs/top_buffering.txt``).

Placement's setup repair found no failing endpoint and still resized 752
cells (289 up) and rebuilt 87 cones. The electrical repairs put in 17
buffers at placement (4 slew violations and 12 nets with too little margin
for routing), 1 at the tree stage and 8 at global routing (15 nets with too
little margin). The routed ECO repaired hold only.

Its scan flops above the smallest size are 158 SDFHx2, 5 SDFHx3 and 32
SDFHx4, 195 in all and every one on ``clk``. All 636 scan flops on
``apb_pclk`` keep the smallest size. The largest group by name is
``u_dist.capture_data`` (81), the registers at the rasterizer pins. We have
no stage databases of the candidate, so we can't tell which stage sized
them.

The ``scan_en`` tree now has 180 ``scan_en_buffer``, 31 rebuffers and 2
``load_slew`` cells, and its wire no longer enters a lane outline.

Long nets over the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

Every top cell and port lies in the band or on its die edge. The nets
counted over the lanes are band nets whose routes rise into the lanes'
south edge on M6 and M7, and none goes far enough to cross a lane. In the
candidate there are 36 such trees with 588 um of wire on M6 and 265 um on
M7 inside lane outlines, reaching at most 10.6 um above the south edge.
Release 1.0 had 65 trees, 1,111 um on M6 and 572 um on M7, reaching
14.4 um.

* 13 are nets from lane pins (12 of ``code_data``) and 13 are logic nets,
  3 come from registers and 5 are SRAM read nets. The ``clk`` tree and one
  ``scan_in`` net are the other two.
* The 5 SRAM read nets run 38 to 85 um and carry no inserted cell. In
  release 1.0 the same kind of net carried 20 ``max_length`` cells.
* The others carry 20 rebuffers, 17 hold cells, 4 output buffers and
  2 ``load_slew`` cells, and the ``clk`` tree carries its own buffers.
* Every one of these cells stands in the band. The channels and the edge
  strips hold no cell at all in either layout, fill included.

The candidate's 24 ``load_slew`` cells sit on the scan nets (8 on
``scan_out`` nets from the lanes, 3 on ``scan_in`` nets into them and 2 on
the ``scan_en`` tree, 172 to 371 um long), on one register net into a lane
and on ten logic nets of the band.

Unknown names
-------------

The script stops on an instance whose name it can't place in a kind, so a
new kind of inserted cell can't pass uncounted.
``tests/checks/inserted_cells/bad_top.def`` holds a buffer named
``spare_buffer_7`` beside a ``load_slew`` cell and a synthesized inverter,
and the script refuses it::

  $ python3 scripts/inserted_cells.py --lef $P/asap7sc7p5t_28_R_1x_220121a.lef \
      --lef tests/checks/layout/lane_outline.lef --def bad tests/checks/inserted_cells/bad_top.def
  INSERTED CELLS FAIL: bad: 1 instances with a name that no kind knows, first spare_buffer_7 (BUFx2_ASAP7_75t_R)

The same DEF with that cell named ``rebuffer7`` passes and counts one cell of
each kind.

Not checked
-----------

* The logs give counts per stage and no net names, so the limit of each
  single buffer was not found. We tied kinds to limits by stage and by the
  candidate, where the cure is off.
* What the router counts as a block for its cure can't be seen in the DEF.
  Only the lane outlines were used for places. Nets into or over the byte
  buffer SRAMs were not classed apart.
* Port pins are taken at their placement point and cell pins at the centre
  of their shapes. Wire inside a lane outline is measured on the routed
  segments only, without vias.
* The candidate was not signed off here, and its stage databases were not
  kept, so its cells were not followed stage by stage.
* The driver units and the register names quoted as one-off counts come
  from a look at the DEFs outside the script.

Release 1.1
-----------

The released layout is the clean build of ``fa8af5f`` (``release.rst``).
It differs from the candidate in one synthesis change: the link's output
registers keep their multiplexers, so their gates and trees are gone. The
same script, with the release's DEF in place of the candidate's
(``/var/cache/blic/release11/build/blic/final/blic.def``, sha256
76a921a77df1), prints:

=================  ===========  ===========
kind               release 1.0  release 1.1
=================  ===========  ===========
load_slew                1,788           34
max_length                  75            0
wire                         2            0
rebuffer                 1,155          541
remap                      660          158
hold                     1,607        1,372
input                       72          146
output                     121          121
scan_en_buffer             167          179
scan_out_buffer              3            3
clkbuf                     278          151
sram_clock_buffer            4            4
all inserted             5,932        2,709
=================  ===========  ===========

=================  ===========  =====  =====  ==========  ==========  =============
kind               layout       cells   band  into lanes  over lanes  into and over
=================  ===========  =====  =====  ==========  ==========  =============
load_slew          release 1.0  1,788  1,416         227          31            114
load_slew          release 1.1     34     21          12           0              1
max_length         release 1.0     75     51           3          20              1
wire               release 1.0      2      1           0           0              1
rebuffer           release 1.0  1,155    647         116          19            373
rebuffer           release 1.1    541    344         176           8             13
remap              release 1.0    660    660           0           0              0
remap              release 1.1    158    158           0           0              0
hold               release 1.0  1,607  1,270         318           0             19
hold               release 1.1  1,372  1,178         184           8              2
input              release 1.0     72     68           4           0              0
input              release 1.1    146    136          10           0              0
output             release 1.0    121    102          15           3              1
output             release 1.1    121    105          16           0              0
scan_en_buffer     release 1.0    167      0           0           0            167
scan_en_buffer     release 1.1    179      0         179           0              0
scan_out_buffer    release 1.0      3      3           0           0              0
scan_out_buffer    release 1.1      3      3           0           0              0
clkbuf             release 1.0    278    125           0           0            153
clkbuf             release 1.1    151     70           0           0             81
sram_clock_buffer  release 1.0      4      0           0           0              4
sram_clock_buffer  release 1.1      4      0           0           0              4
=================  ===========  =====  =====  ==========  ==========  =============

The release's hold cells are fewer than the candidate's (1,372 against
1,495). It buffers 146 inputs against 72 in release 1.0, where only 37 of
the 128 ``rast_data`` ports kept a buffer. The placement stage buffers
every switching port, and we did not trace where release 1.0 lost the
others.
