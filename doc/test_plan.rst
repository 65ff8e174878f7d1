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
0x32    core reset          assert (``b`` = 1) or release ``rst_n``, the next epoch starting at beat ``a``
0x33    APB reset           assert (``b`` = 1) or release ``apb_presetn``
0x40    drain               wait until every released beat is accepted and every expected
                            segment of the epoch has arrived, at most ``b`` cycles
0x41    frames              ``FRAMES`` equals the frames received in the epoch
0x42    no bubble           ``LANEk_CODING`` equals decisions plus starved cycles
0x43    figure              print ``decisions_per_cycle`` (``a`` = 1) or ``starved_cycles`` (2)
0x44    link quiet          no link word for ``b`` cycles
0x45    wait sent           wait until every lane has sent ``b`` segments in the epoch, at most ``64 a`` cycles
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
       the same decisions. A beat is offered every cycle and ``link_ready``
       stays high.
     - Prints ``FIGURE decisions_per_cycle``. Coding cycles equal decisions
       plus starved cycles.
     - DR-2, DR-5, DR-9
   * - ``unbalanced``
     - Lane 0 blank and lanes 1 to 3 increasingly dense, in two stripes of two
       rows.
     - Prints ``FIGURE starved_cycles``, the sum over the lanes.
     - DR-9
   * - ``busy_runs``
     - Rows of runs, each followed by a row that starts with one to four busy
       words or has a busy word every 9 to 32 words, with runs between them. A
       beat is offered every cycle.
     - Coding cycles equal decisions plus starved cycles.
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
       stripes. Then three four-row stripes of gray noise and black and white
       texture, which use each of the 256 contexts at least twice in every
       lane: keep, clear starting while the first stripe's store runs, and
       keep with a load. Once every lane has sent those segments, a blank
       stripe follows, and a core reset 24 cycles after its last beat falls
       inside the store. The first sequence runs again after the reset.
     - Exact output after the reset, and a prefix of it before.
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
       one is exactly 256 bytes.
     - The rasterizer is blocked for 2,000 cycles, and the output is exact
       once ``link_ready`` rises.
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
       ``ENABLE`` is then cleared and set again at a stripe boundary.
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
  may still read 1 just after ``rst_n`` rises. The first access after a core
  reset is therefore a ``CTRL`` read, whose result doesn't depend on it.
  ``CORE_RESET`` must then clear within eight ``STATUS`` reads.
* ``rast_ready`` is a register with a synchronous reset, so the reset checks
  start at the second rising edge after the reset is asserted.
* After an APB reset alone the bench waits 40 APB cycles before it offers the
  next stripe's first beat. The specification doesn't say whether
  ``CFG_PENDING`` covers the transfer of the reset values, so it isn't used
  there.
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

Mutants
-------

We ran the sign-off mutant check of the top on the RTL at commit ffb51a8,
with its default draw and with ``--seed 2``. Both draws passed their bars.
Before the contexts sweep the default draw caught 24 of 30 and 13 of 20. The
sweep catches five of its former survivors: the late fresh flag of context
125, the clock gate of context 229, bit 7 of the context SRAM's write data,
and the write and load enables of contexts 225 and 243. With the store
rounds of ``stripe_turn`` (commit 154a067) the default draw gives the same
figures and the same survivors. The ``--seed 2`` draw was not repeated.

============  ====================================  ====================================
draw          all modules (bar 26 of 30)            control logic (bar 14 of 20)
============  ====================================  ====================================
default       27 caught, 3 survive                  15 caught, 5 survive
``--seed 2``  29 caught, 1 survives, 2 redrawn      18 caught, 2 survive, 2 proved equal
============  ====================================  ====================================

The survivors, and why no run catches them, as we read the RTL. None of these
reasons was proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - draw, number
     - mutant
     - status
   * - default 8
     - ``u_cdc.snapshot_take`` without ``core_side_rst_n``
     - No effect at the ports. It differs only in the first cycle of a reset,
       when a request toggle has just reached the core. The extra copy goes
       into the core's snapshot register, which the APB side loads only after
       a new request, whose own copy overwrites it first.
   * - default 12
     - ``word_stored[14]`` stuck at 0 in ``fresh_deferred`` (lane 1)
     - No input reaches it. It acts only while a store runs behind a cleared
       stripe, at most 64 cycles, which is inside that stripe's first row.
       There the row above reads as zero, so ``t3`` is 0, and word 14 holds
       only contexts with ``t3`` set.
   * - default 24
     - ``u_core_reset_apb.stage[0]`` stuck at 1
     - The APB side sees the end of a core reset one APB cycle earlier. The
       specification gives no latency for this synchronizer, so the bench
       can't require the later release.
   * - default 96
     - ``RUN`` case item stuck in ``word_end`` (lane 3)
     - Equivalent by inspection. A run word always leaves at its ``RUN`` step, so
       ``head_run`` is 0 in every other step.
   * - default 99
     - ``row_keep[3]`` written on every row start (lane 2)
     - Reachable in principle, when a later stripe's first word is written
       before the row store reads the first word of a stripe's row in slot
       3. One-row stripes of alternating keep that end in busy words did not
       expose it. Open.
   * - default 100
     - ``read_gap`` ignored in the row store's issue (lane 0)
     - Reads of the row in progress come closer, which only delays writes
       and credits. The three-entry queue limits the reads. We have not
       found an input that overruns the write buffer. Open.
   * - default 106
     - ``write_valid`` stuck at 1 for context 172 (lane 1)
     - Visible when the lane stops right after a decision in that context,
       which then updates again each idle cycle. Context 172 codes gray bit
       3, after which only ``code_hold`` can stop a lane. Not exposed.
   * - default 109
     - ``word_valid`` stuck at 1 in the template queue write (lane 3)
     - Equivalent by inspection. It writes only the slot at the queue's count after the
       edge, which is empty and written again before it is used.
   * - seed 2, 12
     - ``seq_bit`` loaded without ``issue`` (lane 3)
     - Equivalent by inspection. The bit is used only with ``seq_valid``, which is set
       only by an issue that loads it.
   * - seed 2, 102
     - ``read_two`` stuck at 1 in the row SRAM reads (lane 2)
     - No effect at the ports. It adds reads of the row two above in a
       stripe's first two rows, whose data is masked, from an SRAM that the
       input is not writing then.
   * - seed 2, 105
     - ``snapshot_request_toggle`` toggling every APB cycle
     - As far as we can see it only moves the cycle in which the core
       takes its copy, which the specification does not fix, so the bench
       can't tell. Not analysed further.

Lane partition
~~~~~~~~~~~~~~

The lane is signed off with the same bench and the same twelve runs, with
the mutants placed in ``dut.u_lane0`` alone. Lane 0 is blank in
``unbalanced`` and ``control_change``, so the store rounds of
``stripe_turn`` give it its own keep, clear and load sequence. Before them
the default draw caught 25 of 30. The rounds catch ``word_stored[39]``
inverted in ``fresh_set_first``: with the clear stripe starting 6 cycles
after the keep stripe's last beat, word 39 is not stored yet, the mutant
marks its contexts fresh and the store saves zeros, so the next load
differs (stripe 18 of lane 0 fails).

============  ====================================  ====================================
draw          all modules (bar 26 of 30)            control logic (bar 14 of 20)
============  ====================================  ====================================
default       26 caught, 4 survive, 2 proved equal  19 caught, 1 survives, 2 proved equal
``--seed 2``  23 caught, 7 survive, 2 proved equal  16 caught, 4 survive
============  ====================================  ====================================

The default draw meets its bar with no margin, and the ``--seed 2`` draw
fails it. The survivors of the default draw, as we read the RTL (no reason
was proved by a tool):

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - draw, number
     - mutant
     - status
   * - default 8
     - byte queue, ``ends[1]`` shifted from ``ends[out_count]``
     - Equivalent by inspection. The flush pushes into an empty queue,
       because a segment has at least 256 decisions. An end flag therefore
       only stands at the head or in the flush's own bytes, and whenever
       ``ends[1]`` shifts (two or more bytes kept) both candidate flags
       are 0.
   * - default 15
     - ``template_bits[5]`` inverted
     - Equivalent by inspection. It swaps contexts in pairs, consistently
       for every decision, store and load, and all contexts start alike.
   * - default 20
     - ``seq_current_msb`` loaded without ``issue``
     - Equivalent by inspection. It changes ``dec_ctx`` only while
       ``dec_valid`` is low, and every use of the index in the coder is
       gated by the valid of its own stage.
   * - default 32, control 103
     - byte queue, the write of ``ends[3]`` lands in ``ends[1]``, and
       ``data[3]`` not written when two bytes are kept
     - Reachable, but only with four bytes in the queue. That needs a
       3-byte flush and then two byte-outs in each of the next segment's
       second and third decisions, back to back with the previous stripe.
       From ``CT`` = 12 this takes three LPS decisions in a row that shift
       by 15, so contexts 0, 64 and 128 must all be at state 45. A context
       needs about 13,500 of its own decisions to get there, so the run
       would exceed the mutant check's CPU limit. Not exposed.

In the ``--seed 2`` draw ``stripe_keep`` loaded on every cycle (number 21)
is equivalent by inspection, because it always takes the keep bit of the
decision that reaches stage 1 next. The other survivors were not analysed:
``issue_last`` inverted (0), ``pending[2]`` of the lane control (8), the
clock of context 164's gate inverted (14), ``write_grant`` stuck at 1 in
the run flags (17), ``emit_count[1]`` stuck at 1 in the code register's
busy (23), the lane input's ``stripe_keep`` inverted (29), and in control
logic four more (99, 100, 106, 109).

Not covered here
----------------

* The 9-cycle latency from the rasterizer port to a state update can't be
  seen at the top's ports. The design review gives it to latency assertions
  in the lane and the distributor, and this bench doesn't check it.
* The framer's round-robin order, a snapshot request while ``SNAP_BUSY`` is
  set, and a counter event in the snapshot's cycle depend on timing that the
  bench doesn't control, so they are not checked.
* Scan is held off (``scan_en`` and ``scan_in`` at 0).

Results
-------

We ran the twelve runs on the RTL at commit ffb51a8 in the two-state
simulation, and on the RTL at commit bfd8277 in the four-state simulation,
before the contexts sweep was added. All twelve pass in both. The
``contexts`` run has not been repeated in the four-state simulation since.

==================  ======  ==========  ==========  ===========  ==================================
run                 result  2-state     4-state     clk cycles   figure
==================  ======  ==========  ==========  ===========  ==================================
``workload``        pass    0.52 s      1.58 s      6,971        ``decisions_per_cycle`` 4.000000
``unbalanced``      pass    0.47 s      1.27 s      6,571        ``starved_cycles`` 2891
``busy_runs``       pass    0.83 s      1.33 s      10,379
``stripe_turn``     pass    0.53 s      1.12 s      7,203 (16,979)
``coder_states``    pass    1.20 s      1.78 s      17,651
``byteout``         pass    1.89 s      1.91 s      28,459
``contexts``        pass    3.28 s      not run     55,955
``apb_reset``       pass    0.54 s      1.03 s      7,363
``core_reset``      pass    0.29 s      0.85 s      6,635
``segment_ends``    pass    0.53 s      1.23 s      12,179
``backpressure``    pass    1.94 s      1.75 s      23,995
``control_change``  pass    0.61 s      1.30 s      8,203
==================  ======  ==========  ==========  ===========  ==================================

The two-state times exclude the build (about 50 seconds), and the four-state
times include the compile. The twelve runs take about 13 seconds together in
the two-state simulation, inside the 40-second budget. On the mutant check's
netlist, which carries every mutant behind a selector, the same runs took 27
seconds together and ``contexts`` 9.3 seconds, with the machine loaded.

The cycle count in parentheses is that of the
``stripe_turn`` run with its store rounds (commit 154a067). We ran the
twelve runs again there through the sign-off bench check, on a loaded
machine. All passed, in 21 seconds together, with ``stripe_turn`` at 2.4
seconds and ``contexts`` the longest at 5.1 seconds. Line and branch
coverage reached 1,100 of 1,102 lines and 526 of 528 branches. In the
lane's mutant check the longest run took 4.2 seconds of CPU (``contexts``)
and ``stripe_turn`` 1.4 seconds.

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
line.
