Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each row below is a fault that was shown with a
failing case, with the fix that the specification now carries and the test or
run that covers it. Test names are the top-level testbench runs
(``+test=NAME``) listed in ``test_plan.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A lane catches up at a row start, codes one busy word while the
       rasterizer streams, then meets run words. The coder reads the row in
       progress every cycle while the input writes the same single-port SRAM,
       and a two-word write buffer overflows.
     - high
     - Run flags for the next row and the row in progress, so run words are
       never read back. Non-run reads at least nine cycles apart. A four-word
       write buffer that the credits count.
     - ``busy_runs``
   * - DR-2
     - A store then a load of the context SRAM left the coder idle for about
       130 cycles at every stripe end, against the 9-cycle latency limit.
     - high
     - The store runs behind the next stripe with a stored flag per word. No
       load when the table holds the states. Fresh flags give a one-cycle
       clear. The flush runs beside the next stripe's first decisions.
     - ``stripe_turn``, ``workload`` (figure spans stripe turnarounds),
       latency assertions in ``blic_lane`` and ``blic_distributor``
   * - DR-3
     - A cleared context (Qe 0x5601) with A = 0x8000 and an LPS keeps
       A - Qe = 0x29FF, which needs two shifts, but a shift taken from the
       state alone gives one.
     - high
     - The table's shift only where the new A is Qe. One shift for an MPS
       without exchange. One or two from bit 14 of A - Qe for an LPS with
       exchange.
     - ``coder_states`` (every reachable state on the four paths), coder unit
       bench
   * - DR-4
     - A decision that ends with CT = 0 and B = 0xFF is followed by an LPS
       that shifts 7. A byte-out a stage behind the next C update puts the
       byte boundary one bit off, or needs a bubble.
     - high
     - The C, CT and byte-out loop is closed in one cycle in the RTL before
       trial synthesis, with two byte-outs per decision.
     - ``byteout``, coder unit bench, placed timing of both loops at SS
   * - DR-5
     - Lane counters on ``apb_pclk`` sample an 800 MHz event at most once in
       eight cycles.
     - high
     - ``blic_lane_counters`` on ``clk``, with snapshots crossing to APB.
     - ``workload`` checks each lane's decision count; sign-off crossings
   * - DR-6
     - With keep set after power-up, a lane loaded 64 unwritten words. A core
       reset during a store left two stripes' states mixed.
     - medium
     - A contexts-valid flag that a core reset clears and only a completed
       store sets.
     - ``contexts``, four-state simulation after reset
   * - DR-7
     - An APB reset alone after three configuration writes flips the request
       toggle, so the core takes the default configuration in mid-stripe.
       After two writes nothing crosses.
     - high
     - Each reset is synchronized into the other domain. A side in reset
       sends no data and both restart their toggles. Configuration applies
       only at a stripe's first beat.
     - ``apb_reset``, ``core_reset``
   * - DR-8
     - The byte buffer had no room for segment ends. One-row blank stripes
       with ``link_ready`` low queue up to 240 of them, and a 3-bit byte
       count can't say 8.
     - medium
     - An eight-entry segment-end queue per buffer, ``code_hold`` when fewer
       than two entries are free, and ``code_bytes[3:0]`` from 1 to 8.
     - ``segment_ends``
   * - DR-9
     - With one stripe at 1,024 decisions a row and three blank ones, the
       throughput figure is 1.75.
     - high
     - The row rate is set by the busiest stripe. The sustained workload is
       balanced, and an unbalanced one records starved cycles without a bar.
     - ``workload``, ``unbalanced``
   * - DR-10
     - Sign-off adds the specified macro power to the fakeram Liberty's own
       clock-pin energy (about 2.2 mW each at 800 MHz), so a lane's SRAMs are
       analysed at about 20 mW instead of 9.
     - medium
     - The specified figures stay. The IR-drop analysis states the excess or
       removes the Liberty's clock energy from a run-time copy of the views.
     - IR-drop run record (not run yet)
   * - DR-11
     - A 10 um row segment between two lanes gets no tap cell, and any cell
       placed there breaks the tap rule.
     - medium
     - Hard placement blockages over the channels and the strips at the die
       edge.
     - early sign-off tap check, floorplan check in CI

Lesser findings of the first review, each fixed in the plan:

* ``scan_en`` can't be registered at the lane port, so the scan ports go
  straight to the chains.
* A ``CONTEXTS`` value that is not a power of two leaves unused indices, so it
  is 128 or 256.
* ``rast_ready`` forced low from a synchronizer at the south centre costs
  370 ps of wire, so the distributor has its own reset synchronizer.
* ICGs with their test enable at 1 pass no edge in the timer, so the flow's
  SDC leaves ``scan_en`` free.
* M6 straps run parallel to the band's rails, so the band gets M5 straps.
* Rows above a stripe's first row would read unwritten SRAM words, so they
  read as zero.
* A framer that waits to fill 32 words can deadlock through the shared beat,
  so a frame starts as soon as a lane has a word.
* A core reset in mid-row misaligns the beat count, so the rasterizer restarts
  at beat 0 of a stripe.
* An APB read during a long core reset could hold ``apb_pready`` low, so it
  completes at once with ``apb_pslverr``.
* A decision can make two byte-outs, so the packer takes two bytes a cycle.
* An ECO flip-flop on an existing clock leaf changes the clock tree's sinks,
  so the ECO configuration lists it under ``[frozen]`` except.
* The head registers must also fill from the L0 forward.
* Hold buffers at the fakeram inputs count in the cell budget.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - Lane 0 has a blank stripe and lane 3 a dense one. Lane 0 starts the
       next stripe while lane 3 still codes the last row of the previous one.
       A change of ``CTX_KEEP`` then reaches the lanes at different stripes,
       and clearing the enable stops lane 3 before the stripe that lane 0
       is already inside, which hangs the shared beat.
     - high
     - The distributor samples the whole control word once, at a stripe's
       first beat, and sends it with each lane's first word of that stripe.
       Each lane keeps it with the buffered row until coding reaches it.
       ``ENABLE`` only gates the start of a stripe.
     - ``control_change``
   * - R2-2
     - With keep clear, stripe n ends and stripe n+1 starts in blank areas, so
       their last and first decisions share a context in consecutive cycles.
       The bypass hands the trained state to the new stripe, and the old
       write-back marks the context as no longer fresh.
     - high
     - Across a stripe boundary the bypass is blocked unless the stripe keeps
       contexts, and the clear wins over the old write-back's fresh-flag
       update. The store still receives the last state.
     - ``control_change``, coder unit bench
   * - R2-3
     - After a core reset alone the APB registers keep their values, but
       nothing resends them, so the core stays disabled or cuts stripes at the
       default row count. A write during the core reset is lost.
     - medium
     - After a core reset the APB side resends ``CTRL`` and ``STRIPE_ROWS``,
       including writes made during the reset, and ``rast_ready`` stays low
       until the core holds them. After an APB reset alone the reset values
       are sent and apply at the next stripe's first beat.
     - ``core_reset``, ``apb_reset``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-1
     - The plan loads the context SRAM only when the table was reset and the
       contexts-valid flag is set. A core reset is the only thing that resets
       the table, and it also clears the flag, so the load can never run and
       the stored states serve nothing.
     - medium
     - A stripe with keep clear codes from cleared states and leaves the
       stored states alone. A keep stripe stores its final states. A keep
       stripe that follows a keep-clear stripe loads the stored states first
       (64 cycles without a decision). The latency limit applies to a lane
       with no load pending.
     - ``contexts``, coder unit bench

Review of the ECO revision
--------------------------

The revision moves template bit t4 from ``(x-2, y)`` to ``(x+2, y-1)`` as a
patch on the routed base (``doc/freeze.rst``). Its build and its RTL patch
were reviewed before the edit script was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-1
     - The patched ``blic_template.sv`` is newer than the lane netlist, so
       make would synthesize and lay out the lane afresh instead of editing
       the routed base. New Liberty sums would then floorplan and route the
       top again, although its database must stay untouched, and the only
       top GDS rule merges the base lane's GDS. A new file under the router
       hooks would also join a wildcard and change the base's route and ECO
       sums.
     - high
     - The revision builds in ``build/eco`` from the base's routed lane
       database and final top DEF, read by path, and no base target depends
       on the patched RTL. Its own rules write the lane views and stream the
       unchanged top DEF with the revision's lane GDS and LEF. Hooks are
       listed by name.
     - ``make eco-base-check`` compares the sha256 of the base lane and top
       databases, DEFs and GDS before and after the revision's stages
       (``runs/eco.rst``); the top's ``[frozen]`` table in
       ``signoff/blic_eco.toml`` keeps all of the base top
   * - E-2
     - Reading the row above leaves ``previous_p6_msb``, its gate,
       ``current_msb[0]`` of each queue entry and ``seq_current_msb[0]``
       without a load, while new flops would carry the new pixel.
     - medium
     - ``eco/template_t4.patch`` feeds ``word_above_next[7]`` into the queue
       slot of ``current_msb[0]``, whose flops are already gated and on the
       scan chains, and ``blic_context`` reads t4 from that slot and the
       row-above bits. ``previous_p6_msb`` and its gate are removed, no flop
       is added, and every other register keeps its name.
     - Synthesis of both lanes: 3,857 flops in the base and 3,856 in the
       revision, ``u_template.previous_p6_msb`` the only difference
       (``runs/eco_rtl.rst``). The edit's report lists no cell without a
       load, and the lane's structure check passes (``runs/eco.rst``)
   * - E-3
     - The revision's code ports differ from the trial RTL's wherever
       ``(x-2, y)`` and ``(x+2, y-1)`` differ, so a comparison with the
       unpatched trial RTL cannot pass. Row 0, word 255 has context
       ``0b110000`` in the base and ``0b100000`` in the revision.
     - medium
     - The revision is compared with the trial RTL under the same patch, both
       on the revision's cases, and ``doc/freeze.rst`` states the rule.
     - ``make traces`` runs both comparisons (``runs/trace_compare.rst``);
       the unpatched trial RTL on the revision's workload fails its bench at
       the first payload word

Review of the 1 GHz grade
-------------------------

The 1 GHz grade was reviewed on its budgets before any closure run, from the
landed release 1.1 read at a 1.0 ns period. The runs are recorded in
``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G-1
     - ``rast_data[126]`` into ``u_dist.capture_data[126]`` uses 256 ps
       inside the block, and the grade leaves 160 ps after uncertainty, so
       the landed path misses by 96 ps. The plan had no closure at the top.
     - high
     - Split into its parts, the path's limit was the window between setup
       at SS and input hold at FF, because the free-running capture
       registers ran early at SS and late at FF against the mean. They now
       take the clock through RVT buffers that the tree places as leaf
       gates, stand 60 to 100 um east of the west pins behind BUFx6f port
       buffers, and the top's repairs buffer in SLVT. No latency was added.
     - Sign-off of ``blic_1ghz``: rasterizer inputs at +3.2 / +2.7 ps
       (setup SS / hold FF), from -12.1 / -9.1 ps in the trial, with the
       parts of each step (``scripts/port_path_budget.py``)
   * - G-2
     - The port-register spread is 58.1 ps at SS in 1.1 and the grade's
       bar is 50 ps. The framer's eleven port-fed gates are at the early
       end.
     - medium
     - No port register was redesigned. The grade's leaf gates are LVT,
       which runs the port-fed gates closer to their registers.
     - ``make check-port-clocks GRADE=1ghz``: 42.3 ps at SS over 1,100
       registers, inside the 45 ps aim
   * - G-3
     - The lane needs about 180 ps, 19% of its logic outside the SRAM
       access. Port budgets and useful skew give nothing on the coder's
       one-register loops, and an extra stage breaks 4.0 decisions a cycle.
     - medium
     - The trial measured the need first. Synthesis at 1.0 ns with every
       threshold offered met it with 8.0% SLVT, so no placement cluster or
       loop restructuring was needed.
     - Trial lane at placement +25.0 ps, at sign-off +40.2 / +9.7 ps, with
       its groups and SLVT share; final lane +50.2 / +9.8 ps
   * - G-4
     - A lane RTL change for 1 GHz would change the 800 MHz netlist, its
       clock latencies and the ECO's base.
     - medium
     - No RTL changed. The 800 MHz grade keeps its netlists and lane, and
       its top gained only the scan flop sizing. Release 1.1 stays
       buildable from ``fa8af5f``.
     - The release build of both grades, both revisions' traces and the
       800 MHz sign-off (``runs/release.rst``)
   * - G-5
     - Each picosecond later at the west capture registers is a picosecond
       less of input hold, whose smallest sign-off margin in 1.1 is
       25.6 ps.
     - low
     - No latency was added. The capture buffers stand where a leaf gate
       would, and the worst hold path's capture offset at FF fell from
       +18.3 to +8.2 ps.
     - Input hold at FF of ``blic_1ghz``: +2.7 ps at sign-off

Review of release 1.2
---------------------

Release 1.2's records and the plan for release 1.3 were read against the
1 GHz grade's open items. The runs are recorded in ``runs/port_reference.rst``,
``runs/handoff_reference.rst``, ``runs/coupling.rst``,
``runs/eco_1ghz.rst`` and ``runs/release.rst`` (Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H-1
     - ``rast_data[95]`` into ``u_dist.capture_data[95]`` reads +3.2 ps in
       sign-off of ``blic_1ghz`` and -12.1 ps in the flat check, because
       the flat session counts the port delays from the mean of all 18,605
       registers, and the lanes' 15,448 arrive 14 to 17 ps after the top's
       3,157. Sign-off and the integration notes count from the top's own.
     - high
     - The flat check reads the port delays without a reference and sets
       each once, from the top register nearest the top's own mean at that
       corner. Lane-pin paths are timed register to register as before.
       The port-register check holds each register to the mean that its
       budget counts from and to the shared mean.
     - ``make check-flat GRADE=1ghz``: +3.1 / +2.5 ps on the 1.2 layout
       (sign-off +3.2 / +2.7 ps), +5.1 / +1.9 ps in the release 1.3
       build; ``check-flat-reference-refuses`` fails with the reference
       20 ps late
   * - H-2
     - The top's Liberty view has unshifted clock tree path tables from the
       earliest top register to the latest lane register, so a chip tree
       that balances at their middle clocks the rasterizer registers late
       against a window of about 6 ps.
     - medium
     - The top's view of each corner is shifted so that the middle of its
       rising tables is the top's own mean.
     - ``make handoff``: the view's middle, read behind a BUFx4, within
       0.5 ps of sign-off's latency at SS, TT and FF in both grades, in
       both revisions of the release 1.3 build; ``handoff-view-refuses``
       fails on a view 5 ps late
   * - H-3
     - The hand-off SDC is resolved at SS, so at FF it counts from a
       register 2.08 ps early, and ``rast_data`` hold reads +0.14 ps in the
       written file against +2.75 ps in sign-off. Nothing timed the file.
     - medium
     - One resolved SDC for each corner and mode, each timed at its corner
       in ``make handoff`` against sign-off's reference register (0.25 ps)
       and slacks (3 ps).
     - ``make handoff`` in both grades and revisions of the release 1.3
       build (six files a level); ``handoff-sdc-refuses`` fails on a
       reference 3 ps early
   * - H-4
     - Eighteen setup nets and one hold net of the grade's rasterizer paths
       carry more coupling than their slack can take up (share times stage
       delay), up to 54% on 21 ps stages against +3 to +7 ps.
     - high
     - Every net of the rasterizer paths takes twice the spacing on M2 and
       M3 and four times on M4 to M7 from global route on, nets that the
       repairs split off keep it, and the grade's port hold margin is 8 ps.
       The track supply is counted before routing.
     - ``make coupling GRADE=1ghz``: all 643 rasterizer nets meet the rule
       in the release 1.3 build; sign-off window +5.1 / +1.8 ps, hold
       0.9 ps below 1.2's (aim missed, listed)
   * - H-5
     - The ECO revision's rules read the 800 MHz lane and constraints,
       write into ``build/eco`` and clear the patched RTL, which a release
       of both grades side by side would race on, and its frozen exceptions
       name cells of the 800 MHz synthesis.
     - medium
     - Each grade edits its own revision under its build folder from its
       own routed lane, netlists, constraints and margins, the patched RTL
       is staged and renamed into place, and the grade has its own
       configurations with exceptions from its own edit report.
     - ``make signoff-eco GRADE=1ghz``: ``blic_lane_1ghz_eco`` and
       ``blic_1ghz_eco`` SIGNOFF PASS on the working build and in the
       release 1.3 build with the release bars, 12 cells added
       and 8 removed, no frozen item changed (``runs/eco_1ghz.rst``); the
       800 MHz edit gives the same DEF (``27a221f34ba1``) and counts

Review of release 1.3
---------------------

The plan for spare cells and a metal-only revision was read against the
landed release 1.3. The runs are recorded in ``runs/spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-1
     - The t4 move rebuilds ``u_template.entry[49]``, ``[128]``, ``[207]``
       (from ``word_above_next[7]``, the row-SRAM read select, the lane's
       worst path class at 1 GHz) and ``u_context.dec_ctx[4]``. The
       all-layer edit used 12 to 17 complex cells within 2.3 um of their
       pins, two of them SLVT inverters at 1 GHz. Mapped onto simple spares
       that is about 27 gates, 20 to 40 um away at x1 drive, with no
       threshold change possible in metal.
     - serious
     - The lane of each grade carries a t4 set, that grade's all-layer edit
       cells near their legalized places with a group of every kind beside
       them, and a generic grid by area: 10 um over ``u_template`` and
       ``u_context``, 20 um elsewhere. A trial without the t4 set is
       recorded once per grade.
     - The revision takes 17 (800 MHz) and 12 (1 GHz) t4 spares;
       revision sign-off in ``runs/spares.rst``. The trial without the t4
       set stops for want of AO331, AO32 and OR2 spares; its remap onto
       the generic kinds is open.
   * - S-2
     - The edit destroys the touched nets' wires and runs the detailed
       router over the whole lane. In 1.3 it redrew 41 (35) touched nets
       and sign-off counted 73 (65) nets with changed wiring, and the
       lane's M5 carries the clock trunks, pins and straps, so an aim
       judged afterwards would re-cut M4, M5, V3 and V4.
     - serious
     - The changed nets are routed up to M3 with every other wire held as
       special wiring, nets above M3 keep their wire less the trimmed
       branches and gain one branch, no repair adds or resizes a cell, and
       an unroutable net fails the edit. The revision configurations hold
       ``base_layers``, the clock tree, ports, pins, pin order, outline and
       the layers M4, M5, V3 and V4.
     - Revision sign-off of both grades with those items
       (``runs/spares.rst``); the edit stops on any cell added, removed or
       moved and on any net not whole.
   * - S-3
     - One spare scan flop a cluster outside the chains fails CI's
       floorplan check ("scan flops in no chain") and the own scan check of
       both revisions, and breaks the full-scan rule.
     - serious
     - No spare flops. A later change that needs a register uses one that
       the change frees, or an all-layer edit (``doc/integration.rst``).
     - ``make check-spares`` finds only the ten gate kinds and ties; CI's
       floorplan check runs at global placement, before spares.
   * - S-4
     - Spares added after global placement would lay out the released base
       again at both levels in both grades, and move the 1 GHz window, the
       port-register spread, the top's drop and the published latencies.
     - serious
     - Spares go into the routed database at a stage of their own before
       fill, in free sites only, with no cell moved, no tree change and only
       their tie nets routed around held wires. The top is laid out against
       views of the lane without spares, and its spares stay out of the
       capture region and 4 um from spaced nets.
     - The top's routed database before spares equals release 1.3's byte
       for byte in both grades; base sign-off with the ``[frozen]`` table
       against that database (``runs/spares.rst``).
