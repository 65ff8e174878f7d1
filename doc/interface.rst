BLIC interface
==============

This note specifies what is seen at the ports of ``blic`` and ``blic_lane``
and at the APB registers. A transfer happens on a rising edge of its clock at
which both valid and ready are high. Where two requests can meet on one
address or resource, the outcome is stated.

Top ports
---------

==================  ===  =====  ============  ========================================
port                dir  width  clock         use
==================  ===  =====  ============  ========================================
``clk``             in   1      (clock)       core clock, 1.25 ns (1.0 ns in the 1 GHz grade)
``rst_n``           in   1      async         core reset, active low
``apb_pclk``        in   1      (clock)       APB clock, 10 ns
``apb_presetn``     in   1      async         APB reset, active low
``rast_data``       in   128    ``clk``       one beat, lane ``k`` in ``[32k+31:32k]``
``rast_valid``      in   1      ``clk``       beat valid
``rast_ready``      out  1      ``clk``       beat accepted when valid is high
``link_data``       out  64     ``clk``       frame word
``link_valid``      out  1      ``clk``       word valid
``link_frame_end``  out  1      ``clk``       the word is a frame's trailer
``link_ready``      in   1      ``clk``       word accepted when valid is high
``apb_psel``        in   1      ``apb_pclk``  APB select
``apb_penable``     in   1      ``apb_pclk``  APB access phase
``apb_pwrite``      in   1      ``apb_pclk``  write
``apb_paddr``       in   12     ``apb_pclk``  byte address, bits [1:0] ignored
``apb_pwdata``      in   32     ``apb_pclk``  write data
``apb_prdata``      out  32     ``apb_pclk``  read data
``apb_pready``      out  1      ``apb_pclk``  transfer done
``apb_pslverr``     out  1      ``apb_pclk``  transfer error
``scan_en``         in   1      (test)        scan shift enable
``scan_in``         in   20     (test)        chains 0-15 of the lanes (4k to 4k+3 for lane k), 16-19 of the top
``scan_out``        out  20     (test)        chain outputs, as ``scan_in``
==================  ===  =====  ============  ========================================

Rasterizer: ``rast_ready`` is a register ANDed with the core reset
synchronizer's output. It is low while the core is in reset, until the
configuration has reached the core after a core reset, while any lane lacks
a credit for the next word, and at the first beat of a stripe while
``CTRL.ENABLE`` is clear. ``rast_data`` may change freely while
``rast_valid`` is low, and ``rast_valid`` may fall again without a transfer.

Blanker link: the block sends frames (``spec.rst``) as a stream of words.
``link_valid`` can fall inside a frame, and ``link_data``, ``link_valid``
and ``link_frame_end`` hold while ``link_valid`` is high and ``link_ready``
is low. ``link_valid`` is a register ANDed with the core reset
synchronizer's output.

Core reset at the ports: ``rast_ready`` and ``link_valid`` fall together
with ``rst_n``, between clock edges, and stay low through the reset, so no
port takes a transfer while the logic behind it is in reset. The
rasterizer's and blanker's flip-flops that sample them therefore see an edge
asynchronous to ``clk`` whenever the core is reset alone: the chip resets
those receivers with ``rst_n`` or synchronizes that edge.

APB: every access completes in its access phase (no wait states) while the
APB side is out of reset, and ``apb_pready`` is low while ``apb_presetn`` is
asserted or its synchronizer has not released. ``apb_prdata`` is zero except
in the access phase of a read. Read data and ``apb_pslverr`` are registered
at the setup edge, and a write takes effect at the completing edge, so a
``SNAPSHOT`` write set up in the last cycle of the ``CORE_RESET`` span ends
with ``apb_pslverr`` and still starts a snapshot.

Registers
---------

=========  ======================  ====  ==========  ===========================================
address    name                    kind  reset       fields
=========  ======================  ====  ==========  ===========================================
0x000      ``CTRL``                RW    0x00000F00  [0] ``ENABLE``, [1] ``CTX_KEEP``, [11:8] ``LANE_ENABLE``
0x004      ``STRIPE_ROWS``         RW    0x00000040  [11:0] rows in a stripe (0 means 4,096)
0x008      ``STATUS``              RO    --          [0] ``CFG_PENDING``, [1] ``SNAP_BUSY``, [2] ``CORE_RESET``, [3] ``SNAP_VALID``
0x00C      ``SNAPSHOT``            WO    --          write 1 to [0] to take a snapshot; reads as zero
0x010      ``ACTIVE_CTRL``         RO    snapshot    ``CTRL`` as the core holds it
0x014      ``ACTIVE_STRIPE_ROWS``  RO    snapshot    ``STRIPE_ROWS`` as the core holds it
0x018      ``FRAMES``              RO    snapshot    frames sent on the link
0x100+16k  ``LANEk_DECISIONS``     RO    snapshot    decisions coded by lane ``k``
0x104+16k  ``LANEk_CODING``        RO    snapshot    cycles inside lane ``k``'s coding window
0x108+16k  ``LANEk_STARVED``       RO    snapshot    cycles lane ``k`` waited on input inside its window
0x10C+16k  ``LANEk_BYTES``         RO    snapshot    bytes that lane ``k`` wrote to its buffer
=========  ======================  ====  ==========  ===========================================

Unlisted fields read as zero and ignore writes. Unmapped addresses read as
zero without an error, and writes to them and to read-only registers are
ignored without an error.

``CTRL`` and ``STRIPE_ROWS`` read back what software wrote. A write to
either sets ``CFG_PENDING``, which clears once the core holds the written
values. Either reset sets it too, and it then clears once the core holds
the values sent after that reset. The core applies them at the next
stripe's first beat, which the distributor samples as a whole. ``ENABLE``
lets the distributor start a stripe. ``CTX_KEEP`` and ``LANE_ENABLE`` go to
every lane, and lane ``k`` codes a stripe only when ``LANE_ENABLE[k]`` was
set at the stripe's first beat. A disabled lane consumes the stripe's words
and sends nothing.

A write that races a stripe's first beat applies, whole, to that stripe or
to the next, and which one is free. No port shows which stripe took it. To
apply a change from a known stripe, clear ``ENABLE`` first: the distributor
then stops at the next stripe's first beat, and the values written next
apply from that stripe.

The counters run on ``clk``, count from zero after a core reset, and wrap at
32 bits. A write of 1 to ``SNAPSHOT[0]`` sets ``SNAP_BUSY``. The core copies
every counter and its active configuration in one cycle, and the copy then
crosses to the APB side. ``SNAP_BUSY`` clears and ``SNAP_VALID`` sets once
the snapshot registers hold the copy. A snapshot request while ``SNAP_BUSY``
is set is ignored. The snapshot registers read zero while ``SNAP_VALID`` is
clear, which it is after either reset until the first snapshot completes.

Resets of one domain
--------------------

Each reset is synchronized into its own domain and also into the other. The
side of ``blic_cdc`` that is not in reset takes no data from the other side,
and both sides restart their toggles together.

=========================  ====================================================================
event                      outcome
=========================  ====================================================================
core reset alone           Lanes, buffers, framer, counters and the core's configuration copy
                           are cleared. ``rast_ready``, ``link_valid`` and the lanes' ports
                           are low. APB keeps its registers, and writes to ``CTRL`` and
                           ``STRIPE_ROWS`` are taken as usual. Reads of snapshot registers,
                           and writes to ``SNAPSHOT``, complete at once with ``apb_pslverr``
                           set and read zero. ``CORE_RESET`` sets at the fall of ``rst_n``.
                           A snapshot in progress is dropped: ``SNAP_BUSY`` and
                           ``SNAP_VALID`` clear, and ``CFG_PENDING`` sets, at the next
                           rising edge of ``apb_pclk``, so a read registered at that edge
                           shows ``CORE_RESET`` with the earlier values of these bits.
after a core reset         The APB side sends its current ``CTRL`` and ``STRIPE_ROWS``,
                           including writes made during the reset. ``rast_ready`` stays low
                           until the core holds them. The rasterizer restarts at beat 0 of a
                           stripe's first row.
APB reset alone            ``CTRL`` and ``STRIPE_ROWS`` return to their reset values and the
                           snapshot registers read zero. The core keeps coding with the
                           configuration it holds.
after an APB reset         The APB side sends the reset values, which the core applies at its
                           next stripe's first beat (with ``ENABLE`` clear, no new stripe
                           starts).
=========================  ====================================================================

An access in the first cycle after either reset ends behaves as in any later
cycle. The end of a reset is the release of its synchronizer in that domain,
two rising edges after the reset input rises. The core reset reaches the APB
side through a second synchronizer: ``CORE_RESET`` reads 1 from the fall of
``rst_n`` until the second rising edge of ``apb_pclk`` after the core's own
synchronizer has released, and snapshot accesses get ``apb_pslverr`` over the
same span. Likewise the core sees an APB reset until the second rising edge
of ``clk`` after the APB synchronizer has released.

Shared resources
----------------

===========================  ====================================================================
resource                     outcome when requests meet
===========================  ====================================================================
row SRAM of a lane           The coder's read of the row in progress and the input's write can
                             fall in one cycle. The read wins and the write waits in the
                             lane's four-word write buffer, which the credits count.
byte buffer (256x64)         The lane's write wins. The framer's read follows a cycle later.
segment-end queue            A push and a pop in one cycle both happen.
context SRAM (64x28)         The store and the load never overlap. A store's word that the next
                             decision is about to change is written first.
credit counter               A returned credit and a sent word in one cycle cancel.
``CTRL`` write and transfer  A write while a transfer to the core is in flight is sent by a
                             second transfer after the first is acknowledged.
snapshot and counter event   An event in the snapshot's cycle is in the snapshot.
===========================  ====================================================================

Lane ports
----------

Every functional lane port is registered inside the lane, with no path from an
input to an output. The scan ports go straight to the chains. All lane pins
are on its south edge.

==================  ====  ======  ============================================================
port                dir   width   use
==================  ====  ======  ============================================================
``clk``             in    1       core clock
``rst_n``           in    1       core reset from the top's synchronizer, synchronous in the lane
``pix_data``        in    32      one word of eight pixels
``pix_valid``       in    1       word valid; the distributor sends only against a credit
``pix_last``        in    1       with ``pix_valid``: the stripe's last word
``pix_credit``      out   1       one pulse returns one credit
``ctl_enable``      in    1       sampled with a stripe's first word: code this stripe
``ctl_ctx_keep``    in    1       sampled with a stripe's first word: keep contexts
``code_data``       out   64      packed segment bytes, low byte first
``code_valid``      out   1       word valid
``code_bytes``      out   4       valid bytes in the word: 8, or 1 to 8 with ``code_end``
``code_end``        out   1       with ``code_valid``: the segment's last word
``code_hold``       in    1       stop issuing decisions
``sts_decision``    out   1       a decision's state was written back
``sts_coding``      out   1       inside the coding window
``sts_starved``     out   1       inside the window, no decision for want of input
``sts_idle``        out   1       window closed, no flush, store or code word pending
``scan_en``         in    1       scan shift enable
``scan_in``         in    4       four chains
``scan_out``        out   4       four chains
==================  ====  ======  ============================================================

Credits: after a reset the lane returns its ten initial credits by pulsing
``pix_credit`` once a cycle, and later one for each word that it writes to a
row SRAM. It holds back credits so that at most ten words are credited and
not yet written, the credits never exceed the free row slots (512 after a
reset, and 256 more at the end of each coded row), and no credit leaves while
a word waits in the write buffer. The distributor counts the credits and sends
at most one word per credit. A word a cycle is sustained when the
distributor's word reaches the lane's port register at most six edges after
the credit pulse that allowed it (the distributor takes five, because it
registers the returned credits first). A stripe's first word is the first word after the reset or after a
word with ``pix_last``.

A lane that codes a stripe sends its segment as code words. A disabled lane's
stripe sends none. ``code_hold`` is sampled by the lane's port register, and
from the first edge that samples it high the lane issues no new decision. The
decisions already issued finish, and at most 8 more code words follow.

``sts_decision`` is high for one cycle for each coded decision.
``sts_starved`` is high only with ``sts_coding``, and ``sts_idle`` only
without it.
