Mullite-BLIC specification
==========================

BLIC compresses the rasterizer's gray-pixel rows for one blanker link group.
A row of 8,192 four-bit pixels arrives as 256 beats of 128 bits. Each beat
carries eight pixels of each of four 2,048-pixel stripes, one stripe per lane.
Each lane binarizes its stripe into decisions and codes them with an MQ
arithmetic coder, one decision per cycle. The top collects the four
compressed byte streams, frames them with CRC-32 and sends them on the 64-bit
blanker link. The block is built in ASAP7 in two speed grades from one RTL:
800 MHz (``clk``, 1.25 ns) and 1 GHz (``clk``, 1.0 ns).

The lane (``blic_lane``) is hardened once and placed four times, as
``u_lane0`` to ``u_lane3`` from west to east. The top (``blic``) holds the
input distributor, four compressed-byte buffers, the link framer and the APB
registers. Ports and registers are specified in ``interface.rst``.

Data format
-----------

Pixels are four-bit gray values. A word is eight pixels of one stripe row,
pixel ``i`` in bits ``[4i+3:4i]``. In a beat, bits ``[32k+31:32k]`` are lane
``k``'s word. Beat 0 of a row carries pixels 0 to 7 of each stripe, beat 255
pixels 2,040 to 2,047.

A stripe is ``STRIPE_ROWS`` rows of every lane. Row and stripe boundaries are
counted, never signalled by the rasterizer. The distributor counts beats, rows
and stripes from the first beat accepted after a core reset.

Within a stripe, rows are numbered ``y`` = 0 to ``STRIPE_ROWS`` - 1 and
pixels ``x`` = 0 to 2,047. A pixel outside the stripe row (``x`` < 0 or
``x`` > 2,047), or in a row above the stripe's first row (``y`` < 0), reads
as zero whatever the row SRAMs hold.

Binarization
------------

Each word ``w`` of row ``y`` (pixels ``x`` = 8w to 8w+7) is coded in order,
word after word and row after row. Let ``L`` be the pixel left of the word,
``P(8w-1, y)``, which is zero for ``w`` = 0.

1. Run decision: bit 1 when all eight pixels equal ``L``, else 0. A run word
   costs this one decision.
2. Otherwise each pixel ``x`` of the word, from pixel 0 to pixel 7, gets a
   match decision: bit 1 when ``P(x, y)`` equals its prediction ``Q``, else 0.
3. A pixel that misses its prediction adds its gray bits ``b3``, ``b2``,
   ``b1``, ``b0``, most significant first. Bit ``b0`` is not coded when
   ``b3``, ``b2`` and ``b1`` all equal those of ``Q``, because the miss then
   decides it (``b0`` is the complement of ``Q``'s bit 0).

A word therefore costs 1 decision (run) or from 9 to 41. A row costs from 256
to 10,496.

The predictor is the median edge detector. With ``a = P(x-1, y)``,
``b = P(x, y-1)`` and ``c = P(x-1, y-1)``::

    Q = min(a, b)     if c >= max(a, b)
    Q = max(a, b)     if c <= min(a, b)
    Q = a + b - c     otherwise

``a + b - c`` lies between ``min(a, b)`` and ``max(a, b)`` in the third case,
so ``Q`` is always a four-bit value.

Contexts
--------

The context index has two bits of decision kind above the template bits.

=========  ======  ==================================
kind       code    decision
=========  ======  ==================================
run        0       run decision of a word
match      1       match decision of a pixel
gray 3     2       gray bit ``b3``
gray       3       gray bits ``b2``, ``b1`` and ``b0``
=========  ======  ==================================

Each template bit is the most significant bit of one neighbour of the pixel
``(x, y)`` that the decision belongs to. For a run decision that pixel is the
word's pixel 0. Two revisions of the template are delivered. They differ in
``t4`` alone, which the ECO revision takes from the row above so that
diagonal mask edges code better. The base carries spare cells for the
change, so that the ECO revision is made in metal alone (M1 to M3 of the
lane) and shares every other mask with the base.

=====  ===============  ===============
bit    base             ECO revision
=====  ===============  ===============
t5     ``(x-1, y)``     ``(x-1, y)``
t4     ``(x-2, y)``     ``(x+2, y-1)``
t3     ``(x-1, y-1)``   ``(x-1, y-1)``
t2     ``(x, y-1)``     ``(x, y-1)``
t1     ``(x+1, y-1)``   ``(x+1, y-1)``
t0     ``(x, y-2)``     ``(x, y-2)``
=====  ===============  ===============

With ``CONTEXTS`` = 256 the index is ``{kind, t5, t4, t3, t2, t1, t0}``. With
``CONTEXTS`` = 128, ``t0`` is dropped and the index is
``{kind, t5, t4, t3, t2, t1}``. The synthesized design uses 256.

A neighbour outside the stripe row or above the stripe's first row reads as
zero (see Data format), in both revisions. In the ECO revision ``t4`` is
therefore zero in a stripe's first row, as ``t3`` to ``t1`` are, and for the
last two pixels of every row (``x`` = 2,046 and 2,047), as ``t1`` is for the
last pixel. For example, the run decision of word 255 in row 0 of an all-15
stripe has template ``0b110000`` in the base and ``0b100000`` in the ECO
revision.

The base revision is the frozen RTL under ``rtl/``. The ECO revision is that
RTL with ``eco/template_t4.patch`` applied to a copy (``make eco-rtl``, see
``freeze.rst``). Its lane carries ``(x+2, y-1)`` of pixel 7, which is pixel 1
of the next word in the row above, in the queue bit that held ``(x-2, y)`` of
pixel 0. No flip-flop is added and the pipeline is unchanged. Nothing in a
frame tells the revisions apart, so a decoder must use the template of the
revision that coded the segment. Everything else in this specification holds
for both.

MQ coder
--------

The coder is the JPEG 2000 MQ coder, as described in the thesis on JPEG 2000
entropy-coder implementations on FPGA (section 6.3.2, "Codeur arithmétique
JPEG2000 (MQ)") and in "An Efficient Pipeline Architecture of JPEG2000
MQ-Coder" (section 2.2, MQ-coding algorithm). Neither document tabulates the
probability states, so the table below is typed in from ITU-T T.800 (JPEG
2000 core coding system), Annex C, Table C.2.

Each context holds a six-bit state index ``I`` and its ``MPS`` bit. The coder
keeps the interval ``A`` (16 bits), the code register ``C`` (28 bits), the
bit counter ``CT`` and the byte register ``B``.

===  ======  ====  ====  ======  ===  ======  ====  ====  ======
I    Qe      NMPS  NLPS  SWITCH  I    Qe      NMPS  NLPS  SWITCH
===  ======  ====  ====  ======  ===  ======  ====  ====  ======
0    0x5601  1     1     1       24   0x1C01  25    22    0
1    0x3401  2     6     0       25   0x1801  26    23    0
2    0x1801  3     9     0       26   0x1601  27    24    0
3    0x0AC1  4     12    0       27   0x1401  28    25    0
4    0x0521  5     29    0       28   0x1201  29    26    0
5    0x0221  38    33    0       29   0x1101  30    27    0
6    0x5601  7     6     1       30   0x0AC1  31    28    0
7    0x5401  8     14    0       31   0x09C1  32    29    0
8    0x4801  9     14    0       32   0x08A1  33    30    0
9    0x3801  10    14    0       33   0x0521  34    31    0
10   0x3001  11    17    0       34   0x0441  35    32    0
11   0x2401  12    18    0       35   0x02A1  36    33    0
12   0x1C01  13    20    0       36   0x0221  37    34    0
13   0x1601  29    21    0       37   0x0141  38    35    0
14   0x5601  15    14    1       38   0x0111  39    36    0
15   0x5401  16    14    0       39   0x0085  40    37    0
16   0x5101  17    15    0       40   0x0049  41    38    0
17   0x4801  18    16    0       41   0x0025  42    39    0
18   0x3801  19    17    0       42   0x0015  43    40    0
19   0x3401  20    18    0       43   0x0009  44    41    0
20   0x3001  21    19    0       44   0x0005  45    42    0
21   0x2801  22    19    0       45   0x0001  45    43    0
22   0x2401  23    20    0       46   0x5601  46    46    0
23   0x2201  24    21    0
===  ======  ====  ====  ======  ===  ======  ====  ====  ======

A decision ``D`` in context ``CX`` is coded as follows. The decision is an
MPS when ``D`` equals ``MPS(CX)``.

* MPS: ``A = A - Qe``. If ``A`` is still 0x8000 or more, ``C = C + Qe`` and
  nothing else changes. Otherwise, if ``A < Qe`` then ``A = Qe`` (conditional
  exchange), else ``C = C + Qe``; then ``I(CX) = NMPS`` and ``A`` and ``C``
  are renormalized.
* LPS: ``A = A - Qe``. If ``A < Qe`` then ``C = C + Qe`` (conditional
  exchange), else ``A = Qe``. If ``SWITCH`` is set, ``MPS(CX)`` is inverted.
  Then ``I(CX) = NLPS`` and ``A`` and ``C`` are renormalized.
* Renormalization shifts ``A`` and ``C`` left one bit at a time until bit 15
  of ``A`` is set. Each shift decrements ``CT``, and when ``CT`` reaches 0 a
  byte-out follows before the next shift.
* Byte-out: if ``B`` is 0xFF, ``B`` is emitted, ``B = C[27:20]``,
  ``C = C[19:0]`` and ``CT = 7`` (bit stuffing). Otherwise, if ``C[27]`` is
  set, ``B`` is incremented first (carry), and if it became 0xFF then
  ``C[27]`` is cleared and the stuffing branch above is taken. Otherwise
  ``B`` is emitted, ``B = C[26:19]``, ``C = C[18:0]`` and ``CT = 8``.

A decision shifts ``A`` by 0 to 15 bits, so it can make up to two byte-outs.
The shift is known from the state alone only where the new ``A`` is ``Qe``.
An MPS without exchange shifts by one. An LPS with exchange keeps
``A - Qe``, which is 0x29FF or more, and shifts by one or two according to
its bit 14.

Segments
--------

Each stripe of each enabled lane is one coded segment. At a stripe's first
decision the coder starts with ``A = 0x8000``, ``C = 0``, ``CT = 12`` and
``B = 0``. After the stripe's last decision it flushes:

1. ``T = C + A``, ``C = C | 0xFFFF``, and if ``C >= T`` then
   ``C = C - 0x8000``.
2. ``C = C << CT``, byte-out, ``C = C << CT``, byte-out.
3. If ``B`` is not 0xFF, ``B`` is emitted.

The segment is every emitted byte in order except the first, which is the
initial ``B`` and is always 0 (the twelve bits of ``CT`` keep any carry out
of it). A segment has at least one byte. No marker is appended.

Context states per stripe
-------------------------

The control bit ``ctl_ctx_keep`` is sampled for each stripe (see
``interface.rst``).

* A stripe with keep clear starts with every context at ``I = 0`` and
  ``MPS = 0``. Its final states are not stored, and the stored states stay as
  they were.
* A stripe with keep set starts from the stored states when the lane holds
  valid stored states, and from ``I = 0``, ``MPS = 0`` otherwise. Its final
  states become the stored states.
* A core reset makes the stored states invalid.
* A stripe that the lane does not code (``LANE_ENABLE`` clear) changes none
  of this, and its stripe number is not used. Whether a keep stripe loads is
  decided by the last stripe that the lane coded.

The stored states are kept in the lane's 64x28 context SRAM, four contexts a
word (context ``4n + j`` in bits ``[7j+6:7j]`` of word ``n``, the ``MPS`` in
the top bit of each seven). The store runs behind the next stripe's first
decisions. The states are loaded from the SRAM only at the start of a keep
stripe that follows a keep-clear stripe, because otherwise the context table
already holds them. The load takes 64 reads, during which the lane makes no
decision.

Frames
------

The framer takes segments word by word from the four byte buffers and sends
them in frames of one lane each. A frame is a header word, 1 to 32 payload
words and a trailer word. ``link_frame_end`` marks the trailer.

===========  ============================================================
header bits  field
===========  ============================================================
[15:0]       stripe number of the lane, from 0 after a core reset
[17:16]      lane
[18]         first frame of a segment
[19]         last frame of a segment
[23:20]      zero
[32:24]      payload bytes, 1 to 256
[63:33]      zero
===========  ============================================================

The stripe number counts the segments that the lane has started since the
core reset. Payload bytes lie low byte first in each word, and only the last
word of a segment can be partial (its high bytes are zero). A frame never
crosses a segment end: it ends with the segment's last word, after 32 words,
or with the last word that the buffer held when the framer selected the
frame. The framer starts a frame as soon as a lane has a word, and serves
the lanes round robin, starting after the lane of the last frame selected,
and at lane 0 after a core reset. It fixes a frame's lane and length when
it selects the frame, which can be up to three frames (about nine words)
before the link takes the frame's header, so after a link stall the first
frames can be short and follow the lanes' order at the start of the stall.

The trailer's bits ``[31:0]`` are the CRC-32 of the header and the payload
words, each word taken as eight bytes from the low byte up. Bits ``[63:32]``
are zero. The CRC is the IEEE 802.3 one: reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final inversion (the check value of the ASCII
string ``123456789`` is 0xCBF43926).

Latency
-------

A beat accepted at the rasterizer port on clock edge 0 (``rast_valid`` and
``rast_ready`` both high before the edge) is in the distributor's capture
register after edge 0, in the lane's port register after edge 2, and its
first decision's state is written back on edge 8. The limit is 9. The figure
holds for a lane waiting on input, which is a lane whose decision pipeline
is empty and which has no context load pending. Inside the lane the port
register loads on lane edge 0 and the write-back, marked by ``sts_decision``,
follows on lane edge 6.

Throughput
----------

Each lane codes one decision every cycle while words are available, across
word, pixel, row and stripe boundaries. One beat feeds all four lanes and each
lane buffers one row ahead, so the row rate is set by the stripe with the most
decisions per row.

``decisions_per_cycle`` is the sum over the lanes of each lane's decisions
divided by its coding cycles. A lane's coding window opens at its first
decision and stays open until its last coded stripe has ended with no next
word received, so stripe turnarounds count. No next word received means that
the next stripe's first word is not in the lane's port register by the cycle
in which the stripe's last decision is issued, four edges before its
write-back. The sustained workload gives every
stripe the same decisions per row, offers a beat every cycle, holds
``link_ready`` high and spans at least two stripes. Four lanes without a
bubble then give exactly 4.0.

Clocks, resets and test
-----------------------

``clk`` (1.25 ns, or 1.0 ns in the 1 GHz grade) and ``apb_pclk`` (10 ns)
are asynchronous. Only
``blic_apb_regs``, its half of ``blic_cdc`` and the APB reset synchronizer
run on ``apb_pclk``. Both resets are asynchronous inputs, asserted
asynchronously and released through ``blic_reset_sync``. Every other
flip-flop has a synchronous reset or none, because ASAP7's scan flip-flops
have no asynchronous reset.

Scan is full. Every flip-flop but the synchronizers' is in a chain, chains
never mix clock domains, each lane has four chains and the top four of its
own. Clock gates are ICG cells behind ``blic_clock_gate`` with their test
enable on ``scan_en``. Mode ``shift`` runs both clocks at 10 ns with
``scan_en`` at 1.

Reset behaviour is specified in ``interface.rst``.

Lane units
----------

The lane's pipeline stages are L0 (``blic_lane_input``), L1
(``blic_row_store``), L2 (``blic_template``), L3 (``blic_decision_seq``), L4
(``blic_context``), L5 and L6 (``blic_mq_coder`` stages 1 and 2) and L7 on
(``blic_mq_coder`` stages 3 and 4, ``blic_byte_packer``). ``blic_lane_ctrl``
sequences stripes and drives the status ports, and ``blic_ctx_store`` moves
context states to and from the 64x28 SRAM.

The context former hands decisions to the coder from registers:

=================  ====  ==============================================================
signal             dir   use
=================  ====  ==============================================================
``dec_valid``      in    a decision
``dec_ctx``        in    context index, 8 bits (bit 0 is zero with 128 contexts)
``dec_bit``        in    decision bit
``dec_first``      in    first decision of a stripe (start of segment)
``dec_last``       in    last decision of a stripe (flush after it)
``dec_keep``       in    with ``dec_first``: the stripe keeps contexts
``load_req``       in    pulse: load the stored states into the table
``load_busy``      out   a load is running
``ctx_valid``      out   the stored states are valid
``out_count``      out   0, 1 or 2 segment bytes this cycle
``out_byte0``      out   first byte
``out_byte1``      out   second byte
``out_end``        out   the segment ends with these bytes
``decision_done``  out   register: a decision's state was written back on this edge
``coder_busy``     out   a flush, store or byte is still in the coder
=================  ====  ==============================================================

A decision can follow another in every cycle, in the same context too, and
across a stripe boundary. The first decision of a stripe never sees the
previous stripe's states through the bypass unless the stripe keeps
contexts. ``blic_lane_ctrl`` requests a load, and holds the stripe's first
decision until ``load_busy`` falls, when a keep stripe follows a keep-clear
stripe and ``ctx_valid`` is set. The coder never stalls its input. The
flush's bytes reach the packer ahead of the next segment's first byte.

Speed grades
------------

The 1 GHz grade is the same design with ``clk`` at 1.0 ns at SS with 5% OCV,
so four lanes give 4.0 G decisions/s. It is a drop-in part: the outline, pin
order and sides, lane placements, channels, SRAMs and layers are those of the
800 MHz grade, and only the clock and the figures that follow from it change.
Its configurations are ``signoff/blic_lane_1ghz.toml`` and
``signoff/blic_1ghz.toml`` with their own locked limits. Both grades have
both revisions. The 1 GHz grade's ECO revision is the same edit of its own
routed lane, signed off by ``signoff/blic_lane_1ghz_eco.toml`` and
``signoff/blic_1ghz_eco.toml``.

=================================  ==============  ==============
item                               800 MHz         1 GHz
=================================  ==============  ==============
``clk`` in ``func``                1.25 ns         1.0 ns
``apb_pclk``, mode ``shift``       10 ns           10 ns
uncertainty, OCV                   30 / 8 ps, 5%   30 / 8 ps, 5%
rasterizer, link, APB delays       0.81, 0.45,     0.81, 0.45,
                                   4.5 ns          4.5 ns
other core ports in ``func``       0.625 ns        0.5 ns
lane port budget (top side)        0.75 ns         0.6 ns
SRAM power for the drop analysis   2.0 / 3.0 /     2.5 / 3.75 /
(256x32, 256x64, 64x28)            1.0 mW          1.25 mW
port-register clock spread         62.5 ps         50 ps
latency                            at most 9       at most 9
throughput                         4.0             4.0
=================================  ==============  ==============

The port delays of the rasterizer, the link and APB are the chip's wires and
logic, so they stay in absolute time. The rasterizer then leaves 190 ps of
the 1.0 ns inside the block, and 160 ps after uncertainty, for the input
buffer, the wire, the capture flop's setup, OCV on the capture clock and the
capture clock's offset from the mean arrival. The other core ports (scan
ports and the functional budget of ``scan_en``) take half the period, and
the lane keeps 40% of the cycle at its pins as in the 800 MHz grade. The
SRAM power is the specified figure scaled to 1 GHz. The port-register
spread is 5% of the period, and the latency and throughput targets are
counted in cycles, so they are unchanged. The layout targets of the grade
are in ``floorplan.rst``.
