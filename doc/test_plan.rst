Top-level test plan
===================

The top-level testbench ``blic_tb`` (``tb/blic_tb.sv``) drives ``blic`` at its
ports only and compares everything it sees with the reference model
(``model/blic_model.py``). It was written from ``spec.rst`` and
``interface.rst``, not from the RTL. The model's results reach the bench as
generated files, so the bench itself needs no model at run time and no DPI.

Each run is selected with ``+test=NAME`` and reads its case from
``tests/cases/NAME/``. A run passes when its last line is ``BENCH PASS``. The
first failed check prints one ``ERROR`` line with the time and the reason, and
the run ends with ``BENCH FAIL``. A watchdog ends every run that exceeds the
cycle count in its case.

Cases
-----

``tests/gen_cases.py`` builds every case with the model and writes it to
``tests/cases/``. The files are committed and start with a line that says they
are generated. After a change to the model or the generator we run::

    python3 tests/gen_cases.py            # rewrite all cases
    python3 tests/gen_cases.py --check    # fail if the committed cases are stale

==================  ==========================================================
file                contents
==================  ==========================================================
``beats.hex``       rasterizer beats, 128 bits each, with zero beats left out
                    and the others placed with ``@address``
``ops.hex``         the run's operation list, 64 bits each (below)
``segments.hex``    the number of segments, then one entry per segment:
                    epoch ``[63:56]``, lane ``[49:48]``, stripe number
                    ``[47:32]``, length in bytes ``[31:0]``
``laneK.hex``       lane ``K``'s segments as link payload words, each segment
                    starting on a new word with its last word zero-padded
==================  ==========================================================

An epoch is the stretch between two core resets. The model restarts at each
one with cleared stored states and stripe numbers from zero, and the bench
moves every lane to its first segment of the next epoch.

An operation is ``{code[63:56], a[55:32], b[31:0]}``. The first entry is a
header with the case format and the watchdog's cycle count.

======  ==================  =============================================================
code    operation           action
======  ==================  =============================================================
0x02    end                 the run passes if no check has failed
0x10    APB write           write ``b`` to address ``a``, no ``apb_pslverr``
0x11    APB read            read address ``a`` and compare with ``b``
0x12    APB bits            read address ``a``, compare ``b[15:0]`` under mask ``b[31:16]``
0x13    APB error           read (or write, with ``a[12]``) that must end with ``apb_pslverr`` and read zero
0x14    wait status         read ``STATUS`` until it matches ``b`` as above, at most ``a`` reads
0x15    snapshot            write ``SNAPSHOT``, then wait for ``SNAP_VALID`` with ``SNAP_BUSY`` clear
0x20    release             offer beats up to index ``b``
0x21    wait beat           wait until beat ``b`` has been accepted, at most ``64 a`` cycles
0x22    stall               no beat is accepted for ``a`` cycles, at beat ``b``
0x23    valid rate          offer a beat in ``b`` percent of the cycles
0x24    link mode           ``link_ready`` low (0), high (1) or random at ``b`` percent (2)
0x25    blocked             beats are pending but none is accepted for ``a`` cycles in a row,
                            seen within ``b`` cycles
0x30    wait clk            ``b`` cycles of ``clk``
0x31    wait pclk           ``b`` cycles of ``apb_pclk``
0x32    core reset          assert (``b`` = 1) or release ``rst_n``, the next epoch starting at beat ``a``;
                            with ``b`` = 2 the release is followed by two timed ``STATUS`` reads (below)
0x33    APB reset           assert (``b`` = 1) or release ``apb_presetn``
0x40    drain               wait until every released beat is accepted and every expected
                            segment of the epoch has arrived, at most ``b`` cycles
0x41    frames              ``FRAMES`` equals the frames received in the epoch
0x42    no bubble           ``LANEk_CODING`` equals decisions plus starved cycles, for the lanes in
                            ``a``; with ``b`` = 1 no lane counts a starved cycle either
0x43    figure              print ``decisions_per_cycle`` (``a`` = 1) or ``starved_cycles`` (2)
0x44    link quiet          no link word for ``b`` cycles
0x45    wait sent           wait until every lane has sent ``b`` segments in the epoch, at most ``64 a`` cycles
0x46    still               read every lane's counters, wait ``b`` cycles, take a second snapshot
                            and compare
0x47    starved             ``LANEk_STARVED`` is at least ``b`` for the lanes in ``a``
0x48    wait lanes          wait until lane ``k`` has sent ``b[8k+7:8k]`` segments in the epoch,
                            at most ``64 a`` cycles
======  ==================  =============================================================

Stimulus and checks
-------------------

``clk`` runs at ``+period_ns`` (1.25 ns) and ``apb_pclk`` at 10 ns, started
3.7 ns late so that its edges fall at no fixed phase of ``clk``. Inputs of
``clk`` change on its rising edge, APB inputs on the falling edge of
``apb_pclk``, and both resets 0.3 ns or more away from any edge of their own
clock. Beats are offered in order from ``beats.hex`` up to the released index.

Configuration reaches the core only at a stripe's first beat, so the bench
never leaves that to timing. Before it offers the first beat of a stripe whose
settings differ, it writes ``STRIPE_ROWS`` and ``CTRL``, reads both back and
waits until ``CFG_PENDING`` clears. The expected segments therefore follow
from the settings that the generator gives each stripe.

Every run checks the following.

* Frames: reserved header bits are zero, the byte count is 1 to 256, a frame
  that is not the last of its segment carries whole words, the first and last
  flags and the stripe number match the lane's expected segment, a frame never
  runs past the segment's end, ``link_frame_end`` is set on the trailer only,
  and the trailer holds the CRC-32 of header and payload, computed in the bench
  (its check value is tested at start-up).
* Payload: every word equals the model's word at the lane's position,
  including the zero padding of a segment's last word.
* Link protocol: ``link_data``, ``link_valid`` and ``link_frame_end`` hold
  while ``link_valid`` is high and ``link_ready`` is low.
* Resets: ``rast_ready`` and ``link_valid`` are low during a core reset and
  ``apb_pready`` is low during an APB reset, from the second rising edge after
  the assertion.
* APB: every access completes without wait states and with known
  ``apb_pslverr`` and read data, and ``apb_prdata`` is zero outside the access
  phase of a read.
* Unknowns: ``rast_ready`` and ``link_valid`` are never X or Z from eight
  cycles after the core reset ends, and ``link_data`` never while
  ``link_valid`` is high. This matters in the four-state simulation.
* Register start-up: ``CTRL`` and ``STRIPE_ROWS`` read their reset values, the
  snapshot registers and an unmapped address read zero, and ``STATUS`` shows no
  snapshot. ``STRIPE_ROWS`` and ``CTRL`` then read back what was written,
  masked to their fields.
* End of run: all segments of the epoch have arrived, no further link word
  follows, and after a snapshot every lane's ``LANEk_DECISIONS`` and
  ``LANEk_BYTES``, ``ACTIVE_CTRL``, ``ACTIVE_STRIPE_ROWS`` and ``FRAMES`` equal
  the model's counts and the bench's own frame count.
* Closed windows: a second snapshot 64 cycles later gives the same
  decisions, coding cycles and starved cycles in every lane, because every
  coding window has closed once the run has drained.

Lane status ports
~~~~~~~~~~~~~~~~~

The top leaves ``sts_idle`` unconnected, so no check at the top's ports can
see it. With ``BLIC_LANE_PORTS`` defined, the bench also reads the status
ports of the four lane instances (``dut.u_laneK.sts_idle``, ``sts_coding``
and ``sts_starved``). These exist in the RTL and in the netlists, because the
lane is a hardened block with the same ports. The define is set in neither
sign-off configuration, because sign-off's design check counts every
``dut.u_laneK`` reference as the bench reaching inside the design, also in
the lane's own run (``fail bench/inside: 12 places where the bench reaches
inside the design``). The checks therefore run only in bench builds made by
hand. In sign-off the lane bench below checks the same ports on the lane
alone.

In every cycle the bench checks the following.

* All three ports of every lane are low from the second rising edge after a
  core reset is asserted, and known from eight cycles after it ends.
* ``sts_idle`` is never high together with ``sts_coding``.
* ``sts_starved`` is never high without ``sts_coding``.

Once a run has drained and its closed-window check has passed, every
lane's ``sts_idle`` must be high. The specification doesn't say how soon
``sts_idle`` rises after a window closes, or whether a code word that the
lane is offering counts as pending, so ``sts_idle`` is not compared in the
cycles between. ``sts_coding`` and ``sts_starved`` also reach the counters,
where the checks above cover them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - run
     - drives
     - checks beyond the above
     - covers
   * - ``workload``
     - Twelve mask-like rows (polygons with graded edges, gray ramps and blank
       areas) in four stripes of three rows, with contexts kept. The lanes
       hold one image shifted by whole words, so every row costs every lane
       the same decisions. Then four one-row blank stripes, each offered once
       every lane is idle, so each window closes five times. A beat is
       offered every cycle and ``link_ready`` stays high.
     - Prints ``FIGURE decisions_per_cycle``. Coding cycles equal decisions
       and no lane counts a starved cycle, which a window left open for a
       cycle after a stripe's last decision would show.
     - DR-2, DR-5, DR-9
   * - ``unbalanced``
     - Lane 0 blank and lanes 1 to 3 increasingly dense, in two stripes of two
       rows.
     - Prints ``FIGURE starved_cycles``, the sum over the lanes.
     - DR-9
   * - ``busy_runs``
     - Rows of runs, each followed by a row that starts with one to four busy
       words or has a busy word every 9 to 32 words, with runs between them. A
       beat is offered every cycle. A last blank stripe of four rows stops its
       beats for 1,200 cycles in its third row.
     - Coding cycles equal decisions plus starved cycles. Every lane counts
       at least 588 starved cycles, which is the hold less the two rows of run
       words that a lane may still have to code and 100 cycles of pipeline.
     - DR-1
   * - ``stripe_turn``
     - Sixteen one-row stripes with contexts kept. The first beat of each
       stripe is offered 0 to 24 cycles after the last beat of the one before.
       Then three rounds of two-row stripes in lane 0 alone (the other lanes
       blank, beats at half rate): keep, clear and keep (a load). Each clear
       stripe's first beat follows the keep stripe's last beat by 6, 24 or 44
       cycles, so it starts while the keep stripe's store runs. Lane 0 codes
       contexts 156 and 158 (word 39 of the store) in every second row.
     - Exact output across every turnaround.
     - DR-2, DR-6
   * - ``coder_states``
     - 56 rows chosen by a search over the model's coder trace, so that every
       state (0 to 45) is coded on the MPS and the LPS path, and every state
       whose Qe allows an exchange on both exchange paths (108 pairs).
     - Exact output.
     - DR-3
   * - ``byteout``
     - 24 rows in stripes of four, chosen by a search for long LPS shifts,
       then two one-row stripes whose pixels are picked while the coder runs.
       While B holds 0xFF a pixel is chosen whose last decision ends in the
       stuffed byte-out, and the next decision is made an LPS in a context
       trained the other way. The run holds eleven decisions with two
       byte-outs (four of them with one stuffed), ten stuffed byte-outs
       followed by a byte-out in the next decision, and 31 stuffed byte-outs.
     - Exact output.
     - DR-4
   * - ``contexts``
     - Keep from reset, keep, clear, keep (a load) and keep in one-row
       stripes. Then three four-row stripes that use each of the 256
       contexts in every lane: keep, clear starting while the first stripe's
       store runs, and keep with a load. Words 1 to 64 of a row each carry
       one of the 64 templates at their pixel 0 and again at their pixel 4,
       which misses its prediction, so each word adds one decision of every
       kind in its template. The keep stripes hold the templates in row 3,
       the clear stripe in rows 2 and 3 (words 1 to 128), so that there
       every context is used twice.
       The generator finds each template bit's pixel by probing the model.
       In the revision's case it also picks the keep stripe's pixel 4 of
       each word, and where needed the low bits of pixel 7, so that no
       context of any lane is left in its cleared state (see ECO revision).
       Once every lane has sent those segments, a blank stripe follows, and a
       core reset 24 cycles after its last beat falls inside the store. The
       first sequence runs again after the reset.
     - Exact output after the reset, and a prefix of it before.
       ``CORE_RESET`` reads 1 in a read whose data is taken on the second
       ``apb_pclk`` edge after the core synchronizer releases, and 0 in the
       read after it.
     - DR-6, S-1
   * - ``apb_reset``
     - An APB reset in mid-stripe after three configuration writes, and
       another after two. The access right after each release is a read of
       ``CTRL``.
     - That read gives 0x00000F00, the other registers read their reset
       values and the snapshots zero. The stripe in flight ends with the old
       settings, and the next stripe's first beat is not accepted for 300
       cycles until new settings are written.
     - DR-7, R2-3
   * - ``core_reset``
     - A core reset in mid-stripe, while a frame of noisy rows is on the link.
       During the reset the bench reads ``STATUS`` and every snapshot
       register, writes ``SNAPSHOT``, ``CTRL`` and ``STRIPE_ROWS``, and in the
       first cycle after it offers beat 0 of a new stripe and reads ``CTRL``.
     - ``CORE_RESET`` reads 1 and the snapshot is dropped. Snapshot accesses
       end with ``apb_pslverr`` and read zero. The new settings apply after
       the reset, and counters and stripe numbers restart.
     - DR-7, R2-3
   * - ``segment_ends``
     - 24 one-row stripes, mostly blank, with ``link_ready`` low until the
       rasterizer is blocked. Some segments are a multiple of 8 bytes long and
       one is exactly 256 bytes. Then a 13-row keep stripe (16 in the ECO
       revision) whose first 16 words of each row in lane 0 come from a
       search of the model's coder (``python3 tests/gen_cases.py
       --queue-search segment_ends``), the other lanes blank. It leaves
       contexts 0, 64 and 128 at state 45 with MPS 1 and ends with a
       three-byte flush. A one-row stripe follows without a gap, whose first
       pixel in lane 0 is 1, so its second and third decisions make two
       byte-outs each and lane 0's byte queue holds four bytes. The generator
       stops with an error if the rows no longer do this in the model.
     - The rasterizer is blocked for 2,000 cycles, and the output is exact
       once ``link_ready`` rises. The output after the four-byte turn is
       exact.
     - DR-8
   * - ``backpressure``
     - Four stripes of two rows, the first row of the first two being noise
       (about 2.3 KB per lane). ``rast_valid`` is high in 70% of the cycles and
       ``link_ready`` stays low until the lanes stop, then is random at 40%.
     - The rasterizer is blocked for 2,000 cycles by ``code_hold``, and the
       output is exact.
     - DR-8
   * - ``control_change``
     - Lane 0 blank and lane 3 dense. ``CTX_KEEP`` and ``LANE_ENABLE`` change
       right after the first beat of a stripe, while lane 3 still codes the
       stripe before, giving keep, keep, clear, clear and keep (a load).
       ``ENABLE`` is then cleared and set again at a stripe boundary. Once
       the lanes are idle, seven one-row stripes of alternating keep follow,
       all lanes alike, each with a busy band and three busy words at its
       end. The lanes run two rows behind the beats, so each stripe's first
       word is written about 20 cycles before the row store takes the first
       word of the stripe ahead of it, and every row slot holds such a
       stripe.
     - Each stripe is coded with the settings of its first beat, and a
       stripe's first beat waits while ``ENABLE`` is clear.
     - R2-1, R2-2, S-1

Lane 0 is blank in ``control_change``, so each of its stripe boundaries has
the last decision of one stripe and the first of the next in context 0. The
first stripe with keep clear must then start from state 0, as R2-2 requires.

Settled outcomes
----------------

The specification leaves a few outcomes open at the ports. The bench accepts
only the outcome below.

* An access in the first APB cycle after ``apb_presetn`` rises may see wait
  states while the synchronizer releases, for at most six cycles. It must then
  give the same result as a later access. Everywhere else a wait state fails.
* A core reset reaches the APB side through a synchronizer, so ``CORE_RESET``
  still reads 1 for a few APB cycles after ``rst_n`` rises. In
  ``core_reset`` the first access after the reset is a ``CTRL`` read, whose
  result doesn't depend on it, and ``CORE_RESET`` must then clear within
  eight ``STATUS`` reads. In ``contexts`` the bench holds it to the span that
  ``interface.rst`` gives. It waits for the second ``clk`` edge after
  ``rst_n`` rises and the next ``apb_pclk`` edge, then reads ``STATUS``. The
  read data is registered in the setup phase, on the second ``apb_pclk``
  edge after the release, and must show ``CORE_RESET``. The next read must
  not.
* ``rast_ready`` and ``link_valid`` fall together with ``rst_n``
  (``interface.rst``). The bench checks them from the second rising edge
  after the reset is asserted.
* After an APB reset alone the bench waits 40 APB cycles before it offers the
  next stripe's first beat, and doesn't read ``CFG_PENDING`` there. That
  reset sets ``CFG_PENDING`` until the core holds the reset values
  (``interface.rst``), a request and an acknowledgement through two-flop
  synchronizers, which the wait outlasts many times over.
* Link words at rising edges while ``rst_n`` is low are not taken. A frame cut
  by a core reset is dropped, and what a lane sent before the reset must be a
  prefix of the model's segments for that epoch.
* ``FRAMES`` counts trailers accepted since the last core reset.
  ``LANEk_BYTES`` counts the bytes of the lane's segments, which don't include
  the dropped initial byte of the coder.
* ``ACTIVE_CTRL`` uses the field layout of ``CTRL``.
* In a coding window without ``code_hold`` and without a context load, every
  cycle is a decision or a starved cycle, so ``LANEk_CODING`` equals
  ``LANEk_DECISIONS`` plus ``LANEk_STARVED``.

Lane bench
----------

The lane is hardened and handed over on its own, so it has a bench of its
own as well. ``blic_lane_tb`` (``tb/blic_lane_tb.sv``) drives one
``blic_lane`` at its ports, in the roles of the distributor and the byte
buffer, and compares what the lane sends with ``LaneModel``. Both lane
sign-off configurations name it under ``[[extra_bench]]``, so that sign-off's
coverage and mutant checks run it beside the top bench. Sign-off's bench
check runs only the design's own bench.

At the lane's ports the bench sees what the top hides. ``sts_idle`` is read
directly, ``code_hold`` is set at will rather than by a byte buffer's fill,
credits are counted for one lane, ``ctl_enable`` and ``ctl_ctx_keep`` change
between first words, and the first decision of a stripe can be timed from
the lane's port register.

The lane's unit bench (``tests/unit/lane_tb.sv``, ``make unit-lane`` and
``make eco-unit``) codes stripes from the model at the lane's ports as well.
Its ``cut`` stripe resets the lane in mid-stripe, and its ``short_reset``
stripe holds the lane's reset low on exactly two edges, right after a word
enters the empty pipeline, as the synchronizer gives for a core reset pulse
with no rising edge of ``clk`` inside it. Both are followed by keep stripes
that must start from fresh contexts.

Cases
~~~~~

``tests/gen_lane_cases.py`` codes every stripe with the model and writes
``tests/cases/lane/NAME/``, and with the revision's template
``tests/cases/eco/lane/NAME/``. The revision's configuration passes
``+cases=tests/cases/eco/lane``. After a change to the model or the
generator we run::

    python3 tests/gen_lane_cases.py            # both revisions
    python3 tests/gen_lane_cases.py --check    # fail if the committed cases are stale

================  ==============================================================
file              contents
================  ==============================================================
``settings.hex``  a header (0x4C, format, stripe count, watchdog cycles), then
                  the share of credits used, the hold mode, its percentage, the
                  longest random pulse, the seed, and the stripe, word, delay
                  and length of a core reset
``stripes.hex``   per stripe: enable ``[63]``, keep ``[62]``, a load in the
                  model ``[61]``, wait for ``sts_idle`` ``[60]``, rows
                  ``[59:48]``, decisions ``[47:24]``, segment bytes ``[23:0]``
``words.hex``     the pixel words of every stripe in order, zero words left out
``code.hex``      the code words of the coded stripes, as the lane packs them
================  ==============================================================

Stimulus
~~~~~~~~

The bench keeps the credits it has received and sends at most one word per
credit. In each cycle with a credit it sends the next word with the run's
share, so gaps fall at random. A stripe's first word carries its
``ctl_enable`` and ``ctl_ctx_keep``. In every other cycle both inputs are
random, as are ``pix_data`` and ``pix_last`` while ``pix_valid`` is low. A
stripe marked to wait is sent once every earlier segment has arrived and
``sts_idle`` has been high for four cycles. ``code_hold`` pulses start at
random, or after a decision, a stripe's first word, a segment's first word
and the word before a segment's last, with lengths of 1 to 60 cycles and at
least one low cycle between two pulses. No pulse starts while a first
decision is being timed. Scan inputs are held at 0.

Checks
~~~~~~

* Code words: the valid bytes of each word (low byte first), ``code_bytes``
  and ``code_end`` equal the model's segment. A code word while no coded
  stripe is open fails, which covers a disabled stripe.
* Decisions: the ``sts_decision`` pulses never exceed the decisions of the
  stripes whose first word has been sent, and include every decision of a
  stripe by its last code word. Where the next stripe starts after that
  word, the two bounds make the count of the stripe exact. The epoch's total
  is exact at the end.
* Status: ``sts_starved`` and ``sts_decision`` only with ``sts_coding``, and
  ``sts_idle`` never with it. Every cycle of the window is a decision or a
  starved cycle, except within six cycles of a hold and while a context load
  stalls the coder. ``sts_idle`` stays low from a stripe's first decision
  until its last code word.
* Reset: ``pix_credit``, ``code_valid`` and the four status ports are low
  from the second edge that samples ``rst_n`` low, and known after the
  release, as are ``code_data``, ``code_bytes`` and ``code_end`` with
  ``code_valid``.
* Credits: the first credit comes within four edges of the release, the ten
  initial credits on consecutive edges, the bench never holds more than ten,
  and it holds all ten again once the run has drained.
* Hold: at most 8 code words follow the first edge that samples
  ``code_hold`` high, and no decision writes back later than four edges
  after it while the hold lasts.
* Latency: a coded stripe sent to an idle lane without a context load makes
  its first decision exactly seven edges after the edge that loads its first
  word into the port register. ``spec.rst`` gives lane edges 0 and 6 for the
  port register and the write-back, and ``sts_decision`` is seen at the
  following edge.
* Idle: ``sts_idle`` rises within 400 cycles once every segment sent so far
  has arrived, both before a stripe that waits for it and at the end of the
  run. There it stays high for 100 cycles without a code word or decision.

The specification gives no figure for the first credit after a reset or for
how long issued decisions take to write back after a hold. On the RTL the
first credit comes on the second edge after the release and the last
decision on the fourth edge after the hold, so the bench allows four edges
for both. Bytes past ``code_bytes`` in a segment's last word are not
compared. ``sts_idle`` may rise at the edge that carries the last code word.
The decision bounds do not see a decision moved from a stripe into the next
when the two run back to back.

Runs
~~~~

CPU times are from Verilator builds of the bench like sign-off's, with the
bench at commit 382f0c3. Each run passes on both revisions in 0.04 to 0.44
seconds.

================  ==================================================  ========  ========
run               drives                                              cycles    CPU
================  ==================================================  ========  ========
``mixed``         Ten stripes of one or two rows (mask shapes, noise  8,209     0.13 s
                  bands, dots, blank rows): keep from reset, keep
                  back to back, a disabled stripe with content, a
                  clear stripe and a keep stripe sent to an idle
                  lane, two loads after clear stripes, and a
                  disabled blank stripe between two coded ones. 55%
                  of the credits are used, with no hold.
``code_hold``     Three dense two-row stripes and four one-row noise  25,384    0.40 s
                  stripes back to back, so that flushes meet the
                  next stripe's first decisions, then a stripe sent
                  to an idle lane. Every credit is used. 841 hold
                  pulses, at random (3%, up to 12 cycles) and after
                  events.
``stripe_reset``  A core reset of six cycles 40 cycles after word     2,848     0.04 s
                  300 of the second stripe, while it codes. Then
                  keep from the reset, a clear stripe sent to an
                  idle lane and keep with a load. 80% of the credits
                  are used, with random holds (2%, up to 6 cycles).
================  ==================================================  ========  ========

Both sign-off configurations pass ``--only design,bench,coverage`` at
382f0c3 (``build/lanetb/bench``, and ``build/lanetb/clean_bench_eco`` from a
clean export of the commit). There the three lane runs pass under coverage
in 0.08 to 0.63 seconds of CPU each, and in the mutant check with no mutant
on in 0.06 to 0.54 seconds. Coverage is 697 of 699 lines and 348 of 350
branches with or without the lane bench. The two left are the coder table's
entries for state 46.

On the base RTL the three runs also pass in the four-state simulator, with
the unit benches' SRAM and clock gate models.

Failures seen
~~~~~~~~~~~~~

Each check was seen to fail once on a bad input, with the bench at 382f0c3.
Case copies of ``mixed`` lie in ``build/lanetb/bad/cases`` and were run with
``+test=NAME +cases=build/lanetb/bad/cases``. Forced ports come from a
wrapper module that instantiates the bench and forces one of its nets. Bench
copies change one constant. Each run below ended with the ``ERROR`` line
shown and ``BENCH FAIL``, and the same builds pass without the change.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - message
   * - one byte of code word 3 flipped
     - ``stripe 0 code word 3: 0x42c079ce32112d33, expected
       0x42c079ce32116d33``
   * - stripe 0 one byte longer
     - ``stripe 0 code word 7: code_bytes 6, code_end 1, expected 7 and 1``
   * - stripe 0 one decision fewer
     - ``decision 1343 of the epoch, but the stripes sent so far hold 1342``
   * - stripe 0 one decision more
     - ``stripe 1 ends its segment after 434 of its 435 decisions``
   * - ``ctl_enable`` forced high on disabled stripe 2, its decision count
       raised
     - ``code word 0x437cdecd82944dcf while only disabled stripe 2 is open``
   * - watchdog of 2,000 cycles
     - ``watchdog: 2001 cycles, 2 of 10 stripes sent, code words of stripe 3
       due``
   * - ``sts_idle`` forced high for the first 5 ns
     - ``during the core reset: pix_credit 0, code_valid 0, ... sts_idle 1``
   * - ``sts_coding`` forced to X for a cycle at 3 us (four-state simulator)
     - ``unknown output after the reset: ... sts_coding x ...``
   * - ``sts_idle`` forced high from 2 us
     - ``sts_idle together with sts_coding``
   * - ``sts_starved`` forced high from 100 ns
     - ``sts_starved without sts_coding``
   * - ``sts_coding`` forced low from 3 us
     - ``sts_decision without sts_coding``
   * - ``sts_starved`` forced low from 100 ns
     - ``a cycle of the coding window with neither a decision nor sts_starved``
   * - ``sts_idle`` forced high from the first fall of ``sts_coding``
     - ``sts_idle while stripe 1 has made 435 decisions and 1 of its code words
       are due``
   * - ``sts_idle`` forced low from 2 us
     - ``sts_idle stays low 401 cycles after the segments before stripe 3 have
       arrived``
   * - ``sts_idle`` forced low from 9.5 us
     - ``sts_idle stays low after the run has drained``
   * - ``pix_credit`` forced high for 20 ns
     - ``11 credits held, at most 10 are allowed``
   * - ``pix_credit`` forced low for the first 6 cycles after the release
     - ``no credit 5 edges after the reset``
   * - ``pix_credit`` forced low at the fourth initial credit
     - ``initial credits stop after 3``
   * - ``pix_credit`` forced low at one credit after 5 us
     - ``8 credits held after the run, expected all 10 back``
   * - ``HOLD_WORDS`` 0 (``code_hold``)
     - ``code word 1 since code_hold was sampled high at edge 186``
   * - ``HOLD_DRAIN`` 3 (``code_hold``)
     - ``decision 4 edges after code_hold was sampled high at edge 89``
   * - ``FIRST_DECISION`` 6, and 8 (``mixed``)
     - ``stripe 3: first decision 7 edges after the port register took its
       first word, expected 6 (and 8)``

Each revision's cases also fail on the other revision's RTL at the first
code word of stripe 0.

Mutants
-------

We ran the sign-off mutant check of both levels with the default draw and
with ``--seed 2``, on the RTL and bench at commit 10ae7a8 and again at
commit 63f4c1a, which adds the lane status port checks. The lane partition
uses the same bench and twelve runs, with its mutants in ``dut.u_lane0``
alone. At 63f4c1a the lane's bench was compiled with ``BLIC_LANE_PORTS``,
set in the bench's defines of a copy of ``designs/blic_lane.json``, because
the committed description does not set it yet. The draw follows the RTL's
text, which is frozen, so each draw holds the same mutants in every column
below. Each check took 5 to 12 minutes on four cores. The runs at 63f4c1a
are in ``build/mut2/`` (``top_default``, ``top_seed2``, ``lane_default``
and ``lane_seed2``).

==============  ====================  ======================
draw            all (bar 26 of 30)    control (bar 14 of 20)
==============  ====================  ======================
top, default    27, 28, 28            15, 16, 16
top, seed 2     29, 29, 29            18, 18, 18
lane, default   26, 26, 26            19, 19, 19
lane, seed 2    23, 25, 26            16, 18, 18
==============  ====================  ======================

Each cell gives the caught mutants with the bench before the changes
listed below, at 10ae7a8 and at 63f4c1a. Mutants that a proof showed equal
or that were set aside by rule are redrawn and not counted. Both top draws
meet 28 of 30 and 16 of 20. Neither lane draw met 28 of 30. In
sign-off, where the lane's bench is built without ``BLIC_LANE_PORTS``, the
seed 2 draw caught 25 of 30 and missed its bar of 26 (the default draw,
which sign-off judges, catches 26). At 63f4c1a every lane survivor but
three was equal to the design at the lane's ports or unreachable, as argued
below. The other three (lane default 32 and control 103, and lane seed 2,
106) needed four bytes in the byte queue at a segment turn, which the
changes below reach.

With the lane bench at 382f0c3 we ran both lane draws again in sign-off,
one at a time (``--only mutants -j 4``), from a clean export of the commit
(``build/lanetb/clean_lane_default`` and ``build/lanetb/clean_lane_seed2``,
5.5 and 6 minutes on four cores). The draws hold the same mutants as
before.

==============  ===========================  ===========================
lane draw       sign-off at 63f4c1a          sign-off at 382f0c3
==============  ===========================  ===========================
default         26 of 30, 19 of 20           26 of 30, 19 of 20
seed 2          25 of 30, 18 of 20           26 of 30, 18 of 20
==============  ===========================  ===========================

The lane bench catches seed 2, 23 in each of its three runs, so the seed 2
draw now meets its bar of 26. It caught no other survivor. Sign-off counts
an extra bench only outside a release. At a release the top bench alone
binds, and there the seed 2 draw stays at 25 of 30 (83.3%), while the
default draw, which sign-off judges, catches 26 with the top bench alone. The survivors
of the default draw (8, 15, 20, 32 and 103) and of the seed 2 draw (14,
17, 21, 29, 106 and 109) all pass its runs, and in both draws every other
mutant was caught by the top bench first. The same runs at 936bada, before
the wait for ``sts_idle`` had its own bound, gave the same counts, with
survivor 23 ending each lane run at the watchdog.

With the four-byte turn in ``segment_ends`` at commit 31c06b9, the
lane's default draw catches 26 of 30 and 20 of 20, in the release-bar run
of ``blic_lane`` (``build/signoff/blic_lane``) as in a run of its own
(``build/q32/lane_default``). The seed 2 draw catches 26 of 30 and 18 of 20,
and 25 of 30 with the top bench alone (``build/mut/final_lane_seed2``). The
top's default draw stays at 28 of 30 and 16 of 20 (``build/q32/top_default``).

To see whether any survivor shows at the lane's ports at all, we built the
top bench with a probe that prints every port of ``dut.u_lane0`` at each
``clk`` edge, against sign-off's mutated netlists of both lane draws at
commit ac2592a, and compared each survivor's trace with the trace without a
mutant in all twelve runs. Default 8, 15, 20, 32 and 103 and seed 2, 14, 17,
21, 29, 106 and 109 left every port of lane 0 unchanged in every cycle of
every run. Seed 2, 23 changed ``sts_idle`` alone. The probe was a scratch
build and is not committed.

Every survivor of both lane draws is now unreachable or equal at the lane's
ports by the analysis in the table below, so no better test can add the two
mutants of margin that we aimed for without a change to the design or the
draw, which we don't make. The shortfall stands as the project's own row
``mutant-margin`` in ``signoff/pending``.

These changes caught the former survivors:

* The workload must count no starved cycle, and its four blank one-row
  stripes close each window four more times. A window that stays open one
  cycle after a stripe's last decision shows there, as does a word that
  reaches the coder a cycle late after runs.
* After the ``contexts`` run's core reset, ``CORE_RESET`` must read 1 up to
  the second ``apb_pclk`` edge after the core synchronizer releases, as
  ``interface.rst`` states.
* The keep flips of ``control_change`` write a stripe's first word before
  the row store takes the keep of the stripe ahead of it.
* With ``BLIC_LANE_PORTS``, every lane's ``sts_idle`` must be high once a
  run has drained (see Lane status ports).
* In sign-off the lane bench requires ``sts_idle`` to rise within 400
  cycles before a stripe that waits for it and at the end of every run.

The end-of-run check that the counters stand still and the starved-cycle
floor of ``busy_runs`` caught no mutant in these draws. We saw both fail on
a bad input: the first with ``pending`` of lane 0's control forced to 1
(``core_reset``, coding cycles 2,205 then 2,885), the second with its floor
raised to 4,096 in a copy of the case (lane 0 counts 3,849).

Release 1.1
~~~~~~~~~~~

Release 1.1 changes three registers of the top (``doc/freeze.rst``) and
none of the lane. The draw follows each expression's text, so the lanes'
draws are those above. The top's default draw at commit ``fa8af5f`` (the
test command in a clean clone, and the release build's sign-off) caught 28
of 30 and 16 of 20, with the same survivors as before: 8 and 12, and
control 96, 100, 106 and 109. The revision's top, whose draw follows the patched RTL, caught 28 of 30
and 16 of 20 in the release build's sign-off, with the same survivors, so
survivor 1 stays caught at ``fa8af5f``. The release build did not run the
seed 2 draws.

We then ran all four base draws at commit ``b85b31b``, seed 2 first, one at
a time on four cores (``signoff run signoff/NAME.toml --only mutants -j 4``,
with ``--seed 2`` for the second draw). The RTL, both benches, the cases,
their generators and the model at that commit are those of ``fa8af5f``.
Two commits landed while the default draws ran (``b0050e4`` and
``9836f86``), and they add layout checks and records only. The runs took
4.5 to 11 minutes each, 31 minutes in all, and are in ``build/mut_s5/``
(``lane_seed2``, ``top_seed2``, ``lane_default`` and ``top_default``).

==============  ====================  ======================  =====================================
draw            all (bar 26 of 30)    control (bar 14 of 20)  survivors
==============  ====================  ======================  =====================================
lane, default   26                    20                      8, 15, 20 and 32
lane, seed 2    26                    18                      14, 17, 21, 29, control 106 and 109
top, default    28                    16                      8, 12, control 96, 100, 106 and 109
top, seed 2     29                    18                      12, control 102 and 105
==============  ====================  ======================  =====================================

Every draw holds the same mutants with the same verdicts as the earlier run
on the sources of ``31c06b9`` (``build/q32`` for the default draws,
``build/mut/final_lane_seed2`` and ``build/mut/final_top_seed2`` for seed
2), so no survivor is new. Only the two top files that release 1.1 changed
moved some mutants to other lines, and three caught mutants of the top's
default draw are numbered in another order. The lane bench still catches
seed 2, 23 alone, so the top bench alone catches 25 of 30 of that draw, as
at a release. No survivor lies in a module changed since ``63f4c1a``,
so the status given below still stands.

Release 1.2 changed no RTL and no bench. Its build of ``fd90d75`` ran the
default draws inside every sign-off run of both grades, with the same
result: 26 of 30 and 20 of 20 in the lane, 28 of 30 and 16 of 20 at the
top, for ``blic_lane``, ``blic``, ``blic_lane_1ghz`` and ``blic_1ghz``
alike. The 1 GHz grade's benches run the clock at the 800 MHz grade's
1.25 ns, because they are cycle based, and only the power workload runs at
1.0 ns (``+period_ns=1.0``).

Survivors
~~~~~~~~~

Each survivor of every draw, before and after the changes, with its
status at commit 63f4c1a. The byte queue rows (lane default 32, control 103
and seed 2, 106) were revised on the same RTL at commits ac2592a and
31c06b9, and the lane rows were checked against the lane bench at 382f0c3. A reason marked
"by inspection" is our reading of the RTL and was not proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 13 34 14 39

   * - draw, number
     - mutant
     - test
     - status
   * - top default 8
     - ``u_cdc.snapshot_take`` without ``core_side_rst_n``
     - none
     - Survives. No effect at the ports by inspection. It differs only in the
       first cycle of a reset, and the copy it takes is overwritten by the
       next request's own copy before the APB side loads it.
   * - top default 12
     - ``word_stored[14]`` stuck at 0 in ``fresh_deferred`` (lane 1)
     - none
     - Survives, unreachable by inspection. It acts only while a store runs
       behind a cleared stripe, at most 64 cycles, inside that stripe's
       first row, where ``t3`` is 0. Word 14 holds only contexts with ``t3``
       set.
   * - top default 24
     - ``u_core_reset_apb.stage[0]`` stuck at 1
     - ``contexts``
     - Caught. ``CORE_RESET`` clears one ``apb_pclk`` edge early.
   * - top default 96
     - ``RUN`` case item stuck in ``word_end`` (lane 3)
     - none
     - Survives, equal by inspection. A run word always leaves at its
       ``RUN`` step, so ``head_run`` is 0 in every other step.
   * - top default 99
     - ``row_keep[3]`` written at every row start (lane 2)
     - ``control_change``
     - Caught by the keep flips (lane 2, stripe 7).
   * - top default 100
     - ``read_gap`` ignored in the row store's issue (lane 0)
     - none
     - Survives. Reads of the row in progress come closer only for the
       words that refill an empty queue, each of which holds at least nine
       decisions. The writes and credits that wait for them are a cycle or
       two later, and no run saw a lane starve for it.
   * - top default 106
     - ``write_valid`` stuck at 1 for context 172 (lane 1)
     - none
     - Survives. Visible only when ``code_hold`` stops the lane right after
       a decision in context 172, a gray-3 decision that is never a
       pixel's last. Not exposed.
   * - top default 109
     - ``word_valid`` stuck at 1 in the template queue write (lane 3)
     - none
     - Survives, equal by inspection. It writes only the slot at the
       queue's count after the edge, which is empty and written again
       before it is used.
   * - top seed 2, 12
     - ``seq_bit`` loaded without ``issue`` (lane 3)
     - none
     - Survives, equal by inspection. The bit is used only with
       ``seq_valid``, which only an issue that loads it sets.
   * - top seed 2, 102
     - ``read_two`` stuck at 1 in the row SRAM reads (lane 2)
     - none
     - Survives. No effect at the ports by inspection. It adds reads of
       the row two above in a stripe's first two rows, whose data is
       masked, from an SRAM that the input is not writing then.
   * - top seed 2, 105
     - ``snapshot_request_toggle`` toggling every APB cycle
     - none
     - Survives. It only moves the cycle in which the core takes its copy,
       which the specification does not fix. Not analysed further.
   * - lane default 8
     - byte queue, ``ends[1]`` shifted from ``ends[out_count]``
     - none
     - Survives, equal by inspection. The flush pushes into an empty
       queue, because a segment has at least 256 decisions, so two bytes
       stay only behind the flush's end byte, where both candidate flags
       are the next segment's and 0.
   * - lane default 15
     - ``template_bits[5]`` inverted
     - none
     - Survives, equal by inspection. It swaps contexts in pairs for every
       decision, store and load alike, and all contexts start alike.
   * - lane default 20
     - ``seq_current_msb`` loaded without ``issue``
     - none
     - Survives, equal by inspection. It changes ``dec_ctx`` only while
       ``dec_valid`` is low, and every use of the index in the coder is
       gated by the valid of its own stage.
   * - lane default 32
     - byte queue, the write of ``ends[3]`` that a push makes with three
       bytes kept lands in ``ends[1]``
     - ``segment_ends`` (four bytes queued)
     - Survives, unreachable. The mutated write acts only when three bytes
       are kept, which needs four bytes queued with a segment's end byte at
       their head. Within a segment every byte leaves in the cycle after it
       is pushed. A flush pushes three bytes onto an empty queue, and its end
       byte reaches the head one cycle later with at most two bytes behind
       it, because a decision pushes at most two. The search of the queue's
       states under seed 2, 106 finds no state with three bytes kept.
       ``segment_ends`` fills lane 0's queue to four bytes (two kept and two
       pushed, clk cycle 15,991 in a probe of the RTL), and the mutant passes
       it.
   * - lane control 103
     - byte queue, ``data[3]`` not written when two bytes are kept
     - ``segment_ends``
     - Caught at 31c06b9. The queue holds four bytes at the run's last
       stripe turn, and the stale ``data[3]`` shows in lane 0's stripe 25
       (``payload 0x18a00300bf000000, expected 0x18a0030000000000``). The
       rows were found by steering the coder's interval register through the
       gray-bit decisions of pixels outside template 0, so that contexts 0,
       64 and 128 climb to state 45 together in one 13-row stripe.
   * - lane seed 2, 0
     - ``issue_last`` inverted
     - ``workload``
     - Caught. Lane 0 counts 7 starved cycles.
   * - lane seed 2, 8
     - ``pending[2]`` of the lane control inverted
     - ``workload``
     - Caught. Lane 0 counts 2 starved cycles.
   * - lane seed 2, 14
     - clock of context 164's gate inverted
     - none
     - Survives, unreachable by inspection. The state is written half a
       cycle early, which only an urgent store of word 41 in that cycle
       reads. The store takes a word every cycle and ends inside the next
       stripe's first row, where ``t2`` is 0, and context 164 has ``t2`` set.
   * - lane seed 2, 17
     - ``write_grant`` stuck at 1 in the run flag write
     - none
     - Survives, unreachable by inspection. The flag at the next write
       position is written early and again when the word is granted. The
       row store reads a flag only once its word is written, or takes the
       write's own flag when it forwards. The row two back, which shares
       the bank, has passed that word already.
   * - lane seed 2, 21
     - ``stripe_keep`` of the coder loaded every cycle
     - none
     - Survives, equal by inspection. It always takes the keep bit of the
       decision in the context register, which is the stripe's own keep
       whenever ``store_start`` reads it.
   * - lane seed 2, 23
     - ``emit_count[1]`` stuck at 1 in the code register's ``busy``
     - lane bench, every run
     - Caught in sign-off at 382f0c3. It only holds ``sts_idle`` low, which
       the top leaves unconnected. Each lane run fails before its first
       stripe that waits for the lane to be idle (``mixed``: ``sts_idle
       stays low 401 cycles after the segments before stripe 3 have
       arrived``). The top bench built with ``BLIC_LANE_PORTS`` also
       catches it in ``unbalanced``, but sign-off refuses that bench (see
       Lane status ports).
   * - lane seed 2, 29
     - ``stripe_keep`` of the lane input inverted
     - none
     - Survives, equal by inspection. It changes the keep bit of every word
       but a stripe's first, and keep is used only with the stripe's first
       decision.
   * - lane seed 2, 99
     - ``write_word == word`` stuck at 0 in the row store's forward
     - ``workload``
     - Caught. A word the lane waits for reaches the coder late.
   * - lane seed 2, 100
     - ``!forward`` stuck at 1 in ``read_current``
     - ``workload``
     - Caught. A forwarded word also reads the SRAM, delaying its write and
       the next credit.
   * - lane seed 2, 106
     - byte queue, a constant of the shift condition of ``data``
     - none
     - Survives, unreachable. The mutant writes ``push_byte1`` into
       ``data[2]`` whenever ``data[2]`` shifts from ``data[3]``, which
       needs three bytes kept and one leaving, so a segment's end byte at
       the head of a full queue. We searched every state of the queue's
       fill and end flags with up to two bytes pushed a cycle and flushes
       of one to three bytes at least two cycles apart, and none keeps
       three bytes. Flushes on consecutive cycles do reach it, so the
       search can find one. Segments are at least 256 decisions apart. A
       scratch copy of ``coder_states`` with the column stripe above and
       a turn in which lane 0 keeps the end byte while the next segment's
       first byte arrives (probed in lane 0's queue) passed with the
       mutant on.
   * - lane seed 2, 109
     - ``seq_kind[1]`` inverted
     - none
     - Survives, equal by inspection. It swaps the run with the gray-3
       contexts and the match with the gray contexts, for every decision,
       store and load alike.

ECO revision
~~~~~~~~~~~~

The revision's configurations draw their mutants from the patched RTL, so
their draws differ from the base's. In the release-bar runs of ``blic_eco``
at commits ac2592a and 31c06b9 the top's default draw caught 27 of 30 and
16 of 20, one mutant over its bar. The revision's lane catches 26 of 30 and
20 of 20 at 31c06b9, with the same survivors as the base lane. The top's
survivors were the base top's 8 and 12 and its control 96, 100, 106 and 109
(same mutants, same status as above), and survivor 1, ``fresh_set_late[31]``
stuck at 0 for context 125 of lane 2, which the base bench catches in
``contexts``.

Survivor 1 is reachable. It shows when a cleared stripe starts while the
store of a keep stripe still runs and a context of a word not yet stored is
read after the store passes it, because the context then keeps its old
state instead of the cleared one. A probe of both revisions' RTL in
``contexts`` found the store passing word 31 with context 125's fresh flag
low in both, at clk cycle 7,695 (base) and 7,599 (revision). The base then
reads the stale state 0x01, while the revision's context 125 held 0x00,
which equals the cleared state, so the mutant changed nothing there. In the
model the unsteered keep sweep leaves 10 to 16 contexts of every lane in
their cleared state in either revision (13 in the revision's lane 2,
context 125 among them).

Since commit ebda17e the generator steers that sweep in the revision's
case. An MPS at state 0 leaves the state unchanged while A minus Qe stays at
0x8000 or above, so a context that the sweep codes only that way ends it
cleared. For each word of the template row the generator tries every value
of pixel 4 that still misses its prediction and keeps the word from being a
run, and where none is enough also the low bits of pixel 7, on a copy of
each lane's interval register and context states. It keeps the value that
leaves the fewest contexts of the word, and of the next word up to its
pixel 4, in state 0, 6 or 14 with MPS 0, since these share the cleared
state's Qe. Template bits keep their values, so every context is still
used. The generator stops with an error
if the model leaves any context of any lane cleared, which it did with the
steering taken out (``the keep sweep leaves [13, 15, 13, 15] contexts
cleared``). The base's case keeps the unsteered sweep, so the base draws
above still stand.

Contexts of each revision lane at the end of the keep sweep, in the model,
before and after the steering:

======  =================  ==============================
lane    cleared            state 0, 6 or 14 with MPS 0
======  =================  ==============================
0       13, 0              29, 2
1       15, 0              31, 3
2       13, 0              30, 5
3       15, 0              32, 3
======  =================  ==============================

To see the effect on the RTL we built the top bench with a scratch copy of
the revision's RTL, in which two plusargs select one lane and one context
whose late fresh set is held off, and ran ``contexts`` once for every
context of every lane. With the cases before ebda17e, 946 of the 1,024
runs failed. The 78 that passed are the 56 cleared contexts, context 167
of every lane and 18 contexts that the cleared stripe reads while the
store still runs. Context 167 ends the sweep in state 6 with MPS 0, and the
cleared stripe codes it with three MPS decisions without renormalization
and an LPS with exchange, which leave A and C the same from state 0 and
state 6. With the cases at ebda17e, 1,006 runs fail, among them lane 2,
context 125 (``lane 2 stripe 6 byte 296: payload 0xe054d06aaa2e9756,
expected 0x46cdcf6aaa2e9756``). The 18 that pass are contexts 0, 64, 96,
128, 160, 192 and 224, each in some of the lanes. The store takes their
word when the cleared stripe first reads them, and the write-back of that
decision clears the fresh flag one cycle later whether or not the late set
acted, so these mutants are equal in this run by inspection. The probe was
a scratch build and is not committed.

We ran the revision top's draws at ebda17e, one at a time on four cores,
from a clean export of the commit (``build/mut/eco_top_default`` and
``build/mut/eco_top_seed2``, 11 and 9 minutes). The seed 2 draw of the
revision top had not been run before.

===============  =======================  =======================
draw             all (bar 26 of 30)       control (bar 14 of 20)
===============  =======================  =======================
default          28 (27 at 31c06b9)       16 (16 at 31c06b9)
seed 2           29                       18
===============  =======================  =======================

``contexts`` catches default survivor 1, so it is no longer open. The
default draw's survivors are 8 and 12 and control 96, 100, 106 and 109,
the base top's mutants with the status given above. The seed 2 draw's
survivors are 13, which is the base's seed 2, 12 (``seq_bit`` loaded
without ``issue`` in lane 3), and control 102 and 105, the base's seed 2,
102 and 105, again with the status given above. Its mutants 24 and 26 were
set aside by rule and control 90 and 97 (``issue`` stuck at 1 in the row
store's output registers of lanes 2 and 0) were proved equal, and all four
were redrawn.

The revision's bench, design and coverage checks pass at ebda17e
(``--only lock,design,bench,coverage``, ``build/mut/eco_top_bench``). All
twelve runs pass, ``contexts`` in 1.57 s of CPU and all twelve in 13.0 s,
with 1,099 of 1,101 lines and 526 of 528 branches covered. The two left
are the coder table's entries for state 46.

Not covered here
----------------

* The 9-cycle latency from the rasterizer port to a state update can't be
  seen at the top's ports. The design review gives it to latency assertions
  in the lane and the distributor, and this bench doesn't check it. The lane
  bench checks the lane's part at its ports.
* The framer's round-robin order, a snapshot request while ``SNAP_BUSY`` is
  set, and a counter event in the snapshot's cycle depend on timing that the
  bench doesn't control, so they are not checked.
* Scan is held off (``scan_en`` and ``scan_in`` at 0).

Results
-------

We ran the twelve runs through the sign-off bench and coverage checks of the
top on the RTL and bench at commit 10ae7a8 (``--only bench,coverage``), on
a loaded machine. All twelve pass. The table gives each run's CPU time there
and in the top's mutant check with no mutant on, which carries every mutant
behind a selector, against the same runs at commit 8e38ab4. The four-state
simulation was not repeated for these changes.

==================  ===============  ===============  ==================  ==================================
run                 clk cycles       bench CPU        mutant check CPU    figure
==================  ===============  ===============  ==================  ==================================
``workload``        6,971 / 8,987    0.47 / 0.85 s    0.93 / 1.47 s       ``decisions_per_cycle`` 4.000000
``unbalanced``      6,571 / 7,275    0.45 / 0.64 s    0.81 / 1.20 s       ``starved_cycles`` 2891
``busy_runs``       10,379 / 13,363  0.69 / 1.10 s    1.16 / 1.90 s
``stripe_turn``     16,979 / 17,683  1.37 / 1.47 s    2.22 / 2.27 s
``coder_states``    17,651 / 18,355  1.06 / 1.64 s    1.99 / 1.80 s
``byteout``         28,459 / 29,163  2.02 / 2.59 s    3.67 / 2.93 s
``contexts``        55,955 / 25,051  4.10 / 1.87 s    6.12 / 3.09 s
``apb_reset``       7,363 / 8,067    0.44 / 0.78 s    0.85 / 1.34 s
``core_reset``      6,635 / 7,339    0.44 / 0.86 s    0.83 / 0.90 s
``segment_ends``    12,179 / 12,883  0.69 / 0.91 s    1.66 / 2.11 s
``backpressure``    23,995 / 24,699  1.33 / 2.03 s    3.13 / 3.21 s
``control_change``  8,203 / 17,115   0.49 / 1.62 s    1.13 / 1.70 s
==================  ===============  ===============  ==================  ==================================

At commit 31c06b9 ``segment_ends`` grew from 12,883 to 17,515 clk cycles
with the four-byte turn, and from 0.86 to 1.22 s in the bench check, 1.03
to 1.46 s in the lane's mutant check and 1.83 to 2.39 s in the top's
(``build/q32``, on a loaded machine). The top's mutant check then took 27
seconds over all runs. A first version that appended the turn to
``byteout`` (commit 3726d61) took that run to 35,691 cycles and 5.5 s in the
top's mutant check, over the 4.3-second guide, so it was moved.

Each pair is before and after. The load on the machine differed between the
two runs, so only large changes in CPU time mean something. ``contexts`` fell
from 56,000 to 25,000 cycles, and every run now stays under 4.3 seconds,
a third of the mutant check's 13-second limit, with ``backpressure`` the
longest at 3.2 seconds. The twelve runs take 16 seconds together in the bench
check and 24 seconds in the mutant check, inside the 40-second budget.

Line and branch coverage is unchanged by the shorter sweep: 1,100 of 1,102
lines and 526 of 528 branches before and after. The two lines left are the
coder table's entries for state 46 and its default, which no decision
reaches.

At commit ebda17e the revision's ``contexts`` grew from 24,667 to 24,707
clk cycles with the steered sweep. In the revision top's mutant check with
no mutant on it took 3.64 s of CPU, and 3.56 s in the second run
(``build/mut/eco_top_default``), against 3.30 and 2.84 s in the release-bar
run at 31c06b9 (``build/signoff/blic_eco``) on a machine loaded
differently. The twelve runs took 28.6 s together, against 26.1 s. The
longest is ``byteout`` at 4.08 and 4.20 s (4.05 and 3.90 s before), which
the change does not touch and which is close to the 4.3-second guide.

At commit 63f4c1a the top's bench and coverage checks pass again with the
same coverage (``build/mut2/cov``), and the lane's bench check, built with
``BLIC_LANE_PORTS``, passes all twelve runs (``build/mut2/lane_bench``).

On the RTL at commit 0663f7f, ``apb_reset`` failed. The ``CTRL`` read in the
first APB cycle after the power-up reset gave 0x00000000 instead of
0x00000F00, with ``apb_pready`` already high. With a wait of eight APB cycles
before that read the rest of the run passed. Commit 8658bf7 changed the
register block so that a read waiting for the reset synchronizer returns its
data, and the run has passed since. The other runs start their register
checks eight APB cycles after the power-up reset, so that a fault of the
first access shows in ``apb_reset`` alone and doesn't hide the other checks.

Each kind of check was seen to fail once: a flipped payload bit, a segment
one byte too long and a wrong stripe number in copies of the ``workload``
case, and, at the ports of a wrapper around the RTL, a flipped trailer bit,
``rast_ready`` forced high during the core reset and ``apb_prdata`` nonzero
outside the access phase. Each ended its run with the expected ``ERROR``
line. The checks added with the mutant work failed as listed under
Mutants: the starved-cycle checks and the timed ``CORE_RESET`` read on
mutants, the standing counters and the ``busy_runs`` floor on bad inputs.

The lane status port checks were compiled with ``BLIC_LANE_PORTS`` and run
in ``workload`` with a lane port forced from a wrapper module around the
bench. Each forced value ended the run with its own ``ERROR`` line, and the
run without a force passed.

============================================  ===============================================
forced value                                  result
============================================  ===============================================
none                                          ``BENCH PASS``
lane 0 ``sts_idle`` low from the start        ``sts_idle 1110 after the run has drained``
lane 0 ``sts_idle`` high for the first 20 ns  ``lane status ports idle 0001, coding 0000,
                                              starved 0000 during the core reset``
lane 2 ``sts_idle`` high from 2 us            ``sts_idle 0100 together with sts_coding 1111``
lane 1 ``sts_starved`` high from 2 us         ``sts_starved 0010 outside sts_coding 0000``
============================================  ===============================================

All twelve runs pass with the define on the RTL at commit 375d07c, in 0.7
to 3.0 seconds of CPU each.
