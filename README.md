# Mullite-BLIC

BLIC is the inline bitmap compressor of a mask writer's blanker link. It takes
the rasterizer's rows of 8,192 four-bit gray pixels as four interleaved
stripes, codes each stripe in its own lane with an MQ arithmetic coder at one
decision a cycle, and sends the four compressed streams in CRC-32 framed
packets on the 64-bit blanker link. It is implemented in ASAP7 in two speed
grades, 800 MHz and 1 GHz, as one top (`blic`) holding four placed copies of
the hardened lane (`blic_lane`), 24 SRAM macros in all.

![Top level, routed](runs/top_routed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the review table in
`doc/design_review.rst`, the test plan in `doc/test_plan.rst`, the project's
own checks in `doc/checks.rst`, the RTL freeze and the ECO rule in
`doc/freeze.rst` and the integration notes in `doc/integration.rst`.

## Revisions

Two revisions are delivered. The base ships. The ECO revision moves template
bit t4 from pixel (x-2, y) to (x+2, y-1), which codes diagonal mask edges
better, and needs the matching decoder. It is the patch `eco/template_t4.patch`
applied to a copy of the frozen RTL, and its layout is one script
(`flow/eco_lane/`) that edits the routed base lane, so all four placements
change at once and the top stays untouched. After release 1.3 the base
carries spare cells at both levels and the edit is metal-only: it connects
spares of the base and changes wires and vias on M1 to M3 of the lane alone
(`runs/spares.rst`).

## Speed grades

The 1 GHz grade is the same design with `clk` at 1.0 ns, for writers that
need more data rate (4.0 G decisions/s). It is a drop-in part: outline, pin
order and sides, lane placements, channels, SRAMs and layers are those of the
800 MHz grade. It builds from the same RTL and checkout with `GRADE=1ghz`
into `build/1ghz/`, signs off as `blic_lane_1ghz` and `blic_1ghz`
(`signoff/blic_lane_1ghz.toml`, `signoff/blic_1ghz.toml`, with their own
locked limits), and gathers its hand-off into `build/1ghz/handoff/base/`
under the same file names. From release 1.3 the grade has its ECO revision
too, edited by the same script into the grade's routed lane under
`build/1ghz/eco/` and signed off as `blic_lane_1ghz_eco` and
`blic_1ghz_eco`, with its hand-off in `build/1ghz/handoff/eco/`. The grade's
targets are in `doc/spec.rst` (Speed grades) and `doc/floorplan.rst`
(1 GHz grade), its closure in `runs/speed_grade.rst` and its revision in
`runs/eco_1ghz.rst`.

## Status

Commit `f127066` is signed off in both grades and both revisions. It was
built from one clean clone with an empty build folder: `make signoff` and
`make signoff GRADE=1ghz` side by side, then both again with `RELEASE=1`.
Every configuration ended `SIGNOFF PASS` in both runs, and every project
check, both trace comparisons and the hand-off passed (`runs/release.rst`,
Spares, metal-only revision and lane assertion). It carries spare cells in
the base of both grades, the metal-only ECO revision (`runs/spares.rst`)
and the mended lane latency assertion. Its synthesized netlists equal
release 1.3's in both revisions and grades. Later commits change only
documents, run records and pictures. It is not declared a release: release
1.3 (`dd80f09`) is the last one.

- The 800 MHz grade: both revisions end `SIGNOFF PASS` at both levels,
  every project check passes, and so do both trace comparisons and the
  hand-off. The revision lane's hold slack is +5.8 ps against release
  1.3's +9.3 ps: its worst hold path is the scan shift from a flop that the
  changed template no longer reads, which the all-layer edit of 1.3 took
  out of its chain and the metal-only edit keeps (`runs/spares.rst`).
- The 1 GHz grade: the same runs and checks pass, base and revision. Its
  flat timing check passes at +5.1 / +1.9 ps (setup SS / hold FF), and every
  one of the 643 nets of its rasterizer paths meets the coupling rule
  (share x stage delay < slack). Open: the rasterizer window at sign-off is
  +5.1 / +1.75 ps, so its hold side is about 1 ps smaller than release
  1.2's +2.7 ps, which misses the aim of a window no smaller than 1.2's
  (`runs/coupling.rst`). The window is a few picoseconds wide in any case,
  and crosstalk delay and noise are not analysed.

Open in both grades: the lane's mutants meet the sign-off bar with 26 of 30
in the default draw (20 of 20 in control logic), without the margin of two
that we aim for. The seed 2 draws were run on the RTL of release 1.1
(`doc/test_plan.rst`), and the default draws of `f127066`'s build catch
26 of 30 and 20 of 20 in the lane, 28 of 30 and 16 of 20 in the top, as
in release 1.3. Every survivor left is unreachable or
equal at the lane's ports by our analysis, so the shortfall stands in
`signoff/pending` as the project's own row `mutant-margin`.

Release 1.3 is commit `dd80f09`, release 1.2 commit `fd90d75`, release 1.1
commit `fa8af5f` and release 1.0 commit `a75639a`. Main builds the work
after 1.3, so a release is rebuilt from its own commit. To rebuild one, clone
the repository beside the locked folder, check out the commit, link `build`
to an empty folder and run `make signoff`, and `make signoff GRADE=1ghz`
for 1.2 and 1.3, then the same with `RELEASE=1` for the release bars;
`runs/release.rst` at that commit gives its figures. Layout stages repeat
exactly only at eight threads, which the Makefile sets.

## What changed after 1.3

- Spare cells go into each level's routed database in a stage of their own
  before fill, into free sites only and clear of the wires on M1 and M2,
  with only their tie nets routed (up to M3, every other wire held). The
  lane gets groups every 10 um over the template and context units and
  every 20 um elsewhere, plus the t4 set; the top every 20 um along the
  band. The base configurations hold placement, clock tree, pins and
  outline to the database before spares.
- The top is laid out against views of the lane without spares, so its
  layout repeats release 1.3's.
- The ECO revision is a metal-only edit that uses the spares, trims the
  branches of routed nets to lost pins below M4 and routes only up to M3.
  Its configurations hold the base's cells and filler (`base_layers`) and
  the layers M4, M5, V3 and V4.
- `make check-spares` holds the spares to their plan, and for the revision
  the spares used plus the cells retied to 300. Power and inserted-cell
  tables count spares apart.
- The hand-off SDC check compares output paths as sign-off reads them.
- The lane's latency assertion holds only when no edge from the one that
  took the word to the check samples the reset, so a core reset pulse with
  no rising edge of `clk` inside it no longer fails it; the lane unit
  bench's `short_reset` stripe gives that reset. Synthesis reads the
  assertion as before, so the netlists are release 1.3's
  (`doc/freeze.rst`). No other RTL changed.

## What changed in 1.3

- One port reference everywhere. The flat check counts the top's port
  delays from the register nearest the mean of the top's own registers at
  each corner, as sign-off does, and no longer from the block's mean, which
  the lanes set 14 to 17 ps later. The port-register check holds each
  register to its own level's mean and to the shared one
  (`runs/port_reference.rst`).
- The top's Liberty views have their clock tree path tables shifted so that
  their middle is the top's own mean at each corner, the hand-off SDC is
  written once for each corner and mode, and `make handoff` checks the
  views' middles against sign-off's latency and times every written SDC at
  its corner (`runs/handoff_reference.rst`).
- Every net of the 1 GHz grade's rasterizer paths takes twice the layers'
  spacing on M2 and M3 and four times on M4 to M7, and the grade's port hold
  margin is 8 ps. `make coupling` holds every rasterizer net to share x
  stage < slack and is part of `make checks` (`runs/coupling.rst`).
- The ECO revision is built in both grades, each in its own folders from its
  own routed lane, constraints and margins (`runs/eco_1ghz.rst`).
- CI runs its three parts side by side.
- No RTL changed, and the 800 MHz layouts equal release 1.2's.

## What changed in 1.2

- The 1 GHz grade: its configurations, constraints (the shared files at a
  1000 ps period, which now set every period-bound figure from
  `clk_period`), build folder, checks and hand-off, and `make ci` gives its
  synthesized netlists the early sign-off.
- In the 1 GHz grade the rasterizer capture registers take their clock
  through RVT buffers that the tree places as it does the leaf clock gates,
  stand 60 to 100 um east of the west pins behind BUFx6f port buffers, the
  top's repairs buffer in SLVT and the leaf gates are LVT. The rasterizer
  inputs went from -12.1 / -9.1 ps (setup SS / hold FF) in the trial to
  +3.2 / +2.7 ps at sign-off.
- At the top of both grades each scan flop that repair sized up is tried at
  x1 after the global-route repair and keeps its size only where setup or
  hold needs it. In the 800 MHz grade 66 of 228 stay up
  (`runs/scan_flop_sizes.rst`).
- Crosstalk exposure is tabled for both grades (`runs/coupling.rst`, `make
  coupling`).
- No RTL changed, so the 800 MHz netlists and lanes equal release 1.1's.

## What changed in 1.1

- Clock gates drive their registers directly wherever an ICG size carries
  the load within the slew aim, the trees aim at 60 ps at SS (sign-off's
  limit is 60 ps at TT), and tree roots may be small buffers. The lane's
  tree falls from 461 to 64 buffers, the top's from 278 to 155.
- The framer's port-fed clock gates need no latency asked of the tree,
  which had built the whole top tree about 26 ps later. Sign-off's clock
  latency at the top falls from 323.4 to 277.5 ps at SS.
- The router's own cure against switching neighbours is turned off, since
  no limit asks for it (1,788 slew buffers at the top in 1.0, 34 global-route
  repair cells now).
- The flow lets `scan_en` take the whole period, since sign-off holds it
  constant in both modes. The scan-enable repair that made most of the
  top's rebuffers (1,155 to 541), remapped cells (660 to 158) and upsized
  scan flops (591 to 228) is gone.
- The top's counters, their byte counts and the framer's item word load
  only when they change, and the top's synthesis gates banks from four bits
  on. The link's output registers keep their multiplexers. The lane's RTL
  and netlist are unchanged.
- The top's input port hold margin falls from 14 to 10 ps after the
  flow-to-sign-off gap was measured again, and setup repair keeps each level
  near its 1.0 slack.

## Targets

Figures from the clean build of `f127066` (record runs, `runs/release.rst`,
Spares, metal-only revision and lane assertion), with release 1.3's in
brackets where they differ. Slack limits of the 800 MHz grade ask for at
least 0 and at most 5 ps below release 1.2; the 1 GHz grade's ask for at
least 0.

| target | limit, 800 MHz | 800 MHz base | 800 MHz ECO | limit, 1 GHz | 1 GHz base | 1 GHz ECO |
|---|---|---|---|---|---|---|
| sign-off record, lane / top (items passed) | SIGNOFF PASS | PASS (29) / PASS (30) | PASS (29) / PASS (30) | SIGNOFF PASS | PASS (29) / PASS (30) | PASS (29) / PASS (30) |
| sign-off with the release bars | SIGNOFF PASS | PASS (30) / PASS (31) | PASS (30) / PASS (31) | SIGNOFF PASS | PASS (30) / PASS (31) | PASS (30) / PASS (31) |
| setup slack at SS, lane / top | see above | +82.5 / +151.1 ps (+151.2) | +82.5 / +151.1 ps (+151.2) | at least 0 | +50.1 / +5.1 ps (+50.2) | +50.2 / +5.1 ps (+50.1) |
| hold slack at FF, lane / top | see above | +11.0 / +8.5 ps (+10.9) | +5.8 / +8.5 ps (+9.3) | at least 0 | +9.8 / +1.75 ps (+1.83) | +8.9 / +1.75 ps (+9.2 / +1.83) |
| flat timing, setup SS / hold FF | at least 0 | +69.7 / +8.5 ps | +69.7 / +5.8 ps (+8.5) | at least 0 | +5.1 / +1.9 ps | +5.1 / +1.9 ps |
| port-register clocks, clk at SS, own level / shared mean | within 62.5 ps | 49.7 / 59.1 ps | 49.7 / 59.1 ps | within 50 ps | 33.6 / 43.0 ps | 33.6 / 43.0 ps |
| rasterizer coupling rule | every net | 661 of 661 | 661 of 661 | every net | 643 of 643 | 643 of 643 |
| hand-off view middle, clk at SS (sign-off) | within 1 ps | 277.2 ps (276.9) | 277.2 ps (276.9) | within 1 ps | 259.9 ps (259.7) | 259.9 ps (259.7) |
| hand-off SDC, files timed at their corner, lane / top | every file | 6 / 6 | 6 / 6 | every file | 6 / 6 | 6 / 6 |
| lane utilization | 54% +/- 2 | 52.95% (52.64%) | 52.95% (52.65%) | 54% +/- 2 | 53.53% (53.21%) | 53.53% (53.21%) |
| die, lane / top | at most 8,410 / 56,380 um2 | 8,408.3 / 56,379.1 um2 | same | same | same | same |
| channels between lanes | at most 12 um | 9.88 to 10.31 um | same | at most 12 um | same | same |
| SLVT share of the block | at most 32% | 2.5% | 2.5% | at most 32% | 9.4% (9.6%) | 9.4% (9.6%) |
| static drop, lane + top | 1% each, 2% together | VDD 0.49 + 0.53%, VSS 0.44 + 0.72% | same | same | VDD 0.61 + 0.66%, VSS 0.55 + 0.90% | same |
| latency, port to state update | at most 9 cycles | 8 | 8 | at most 9 | 8 | 8 |
| throughput (`bench_decisions_per_cycle`) | at least 4.0 | 4.0 | 4.0 | at least 4.0 | 4.0 | 4.0 |
| scan shift, four-state outputs | every chain, no unknown | pass | pass | same | pass | pass |
| lane cells, synthesized / placed | about 22,000 | 14,109 / 15,893 (15,631) | 13,955 / 15,893 (15,640) | about 22,000 | 14,282 / 16,222 (15,955) | 14,511 / 16,222 (15,959) |
| top's own cells, synthesized / placed | about 13,000 | 11,444 / 14,216 (13,930) | same | about 13,000 | 11,210 / 14,301 (14,136) | same |
| spare cells, lane / top | | 262 / 286 | same base | | 267 / 165 | same base |
| mutants caught, lane / top (all, control) | 26 of 30, 14 of 20 | 26, 20 / 28, 16 | 26, 20 / 28, 16 | same | 26, 20 / 28, 16 | 26, 20 / 28, 16 |
| coverage, lines and branches (top) | 90% | 99.8% and 99.6% | same | 90% | same | same |
| ECO size, spares used + cells retied (added / removed / moved) | at most 300 cells | | 17 + 7 = 24 (0 / 0 / 0) | at most 300 cells | | 12 + 7 = 19 (0 / 0 / 0) |
| lane port traces against the trial RTL | every edge | 8,987 edges x 4 lanes | same | every edge | 8,987 x 4 | same |
| block power at TT, workload | | 114.98 mW | 114.97 mW | | 143.52 mW | 143.51 mW |

Release 1.2's figures are in `runs/release.rst` (Release 1.2). There the
1 GHz grade read -12.1 / +6.2 ps in the flat check (block-wide mean), its
top +3.2 / +2.7 ps at sign-off, and 577 of 596 rasterizer nets met the
coupling rule; it had no ECO revision.

Timing through the fakeram macros rests on their typical-only Liberty with
a 10% derate, and their power on what the fakeram Liberty states, so those
figures are estimates. The DRC deck samples windows of the die.

Crosstalk delay and noise are not analysed, by sign-off or by us. `make
coupling` tables the share of coupling in the load of each net on the 100
worst setup and hold paths and of the top's nets over 100 um, and holds
every net of the rasterizer paths to share x stage delay < slack, at SS for
setup and at FF for hold (`runs/coupling.rst`, part of `make checks` from
1.3). In the 800 MHz grade every rasterizer net meets the rule, and two hold
nets into `u_buf3`'s SRAM (+10.5 and +11.5 ps, 44 and 57%), which are not on
rasterizer paths, keep about 4 ps in the worst case. In the 1 GHz grade of
release 1.2, 18 setup nets and one hold net of the rasterizer paths missed
the rule. With the rasterizer nets spaced, all 643 meet it in the release
1.3 build, with at least 3.9 ps (setup) and 1.1 ps (hold) to spare, and in
the build of `f127066` with at least 2.1 and 1.1 ps.

## Power and cells

Power at TT on the workload, from sign-off's per-instance power with
`scripts/power_groups.py` (`runs/power_groups_1_1.rst`,
`runs/power_groups_1_2.rst`; the 1.3 and `f127066` figures are those
builds' `make checks`, `runs/release.rst`). SRAM power rests on the
typical-only fakeram Liberty and the configured macro power, so it is an
estimate. The spares of `f127066`, 1,334 cells and 127.8 um2 in the
800 MHz block and 1,233 and 118.4 um2 in the 1 GHz one, have their inputs
tied and add 374 and 296 nW of leakage.

| figure | 800 MHz, 1.2 | 800 MHz, 1.3 | 800 MHz, `f127066` | 1 GHz, 1.2 | 1 GHz, 1.3 | 1 GHz, `f127066` |
|---|---|---|---|---|---|---|
| block, non-SRAM power | 12.21 mW | 12.21 mW | 12.21 mW | 15.85 mW | 15.84 mW (+30% on 800 MHz) | 15.84 mW |
| lane, non-SRAM power (each of four) | 2.48 mW | 2.48 mW | 2.48 mW | 3.23 mW | 3.23 mW | 3.23 mW |
| top's own cells, non-SRAM power | 2.28 mW | 2.28 mW | 2.28 mW | 2.92 mW | 2.90 mW | 2.90 mW |
| top placed cells | 13,930 | 13,930 | 14,216 | 14,052 | 14,136 | 14,301 |
| block power, SRAMs included (estimate) | 114.98 mW | 114.98 mW | 114.98 mW | 143.53 mW | 143.52 mW | 143.52 mW |

## Running it

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the model's tests, checks that both revisions' generated cases
are up to date, runs the unit testbenches of both revisions, the sign-off
command's lock, design, bench, coverage and mutant checks on the top-level
testbench and the bench of the ECO revision, takes the lane through global
placement with its constraint, macro and supply checks, proves the
synthesized and the globally placed lane equal to the RTL, runs the early
sign-off of both levels, and holds the placed lane to its floorplan and scan
targets, and regenerates the lane testbench's cases to compare them. Of the
1 GHz grade it synthesizes both levels and runs sign-off's early check on
the two netlists; it does not lay the grade out. The base bench, the
layout and revision part and the grade part run side by side. In clean
clones of commits `029c3bd` and `d6f2981` with an empty home folder
`.ci/run` took 18.3 and 18.6 minutes pinned to four cores, where the same
steps one after another had taken 22 minutes, and in a clean clone of
`04da1a6` it took 20.1 minutes on four cores beside the release build's
sign-off runs on the other eleven. Other runs used the machine's other
cores each time. Alone on the machine, pinned to four cores, it passed in a
clean clone of `9438fb1` in 17.0 minutes. In a clean clone of `d447abc`
(the files that CI runs are `f127066`'s) it passed in 17.2 minutes on four
cores beside a sign-off run on seven others.

`make signoff` rebuilds the base from the RTL to GDS, runs the sign-off
command whole on each level, runs the project's own checks, edits the ECO
revision into the routed base (checking that the base's databases and GDS
stay as they were), signs off the revision at both levels, runs the own
checks on it, compares the lane port traces of both revisions with the trial
RTL and gathers the hand-off views (`make handoff`, into `build/handoff/base`
and `build/handoff/eco`). `RELEASE=1` applies the release bars in place of writing the record
(sign-off refuses both in one run). `make signoff GRADE=1ghz` does the same
for the 1 GHz grade under `build/1ghz/`, with its hand-offs in
`build/1ghz/handoff/base` and `build/1ghz/handoff/eco`, and every other
target takes `GRADE=1ghz` too. The two grades can run side by side on separate cores
(`LAYOUT_CPUS`, `SIGNOFF_CPUS`, `SIGNOFF_JOBS`; layout stages keep eight
threads, at which their results repeat exactly). Other
targets: `make check-power-groups` (power, count and area by group from the
sign-off runs, also part of `make checks`), `make coupling` (coupling share
of the critical nets and the rasterizer rule, also part of `make checks`), `make unit`, `make eco-unit`,
`make traces`, `make lane-place`,
`make top-place`, `make eco-lane`, `make picture`, `make checks-refuse` (each
own check failing on its bad input).

## Tools

The project needs the machine's sign-off command (`signoff`, run from the
project's root), the design tools listed with their versions in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD and KLayout, Verilator, GNU patch, Python 3 with pytest, and the
ASAP7 platform under `$FLOW_HOME`. Only `SIGNOFF PASS` from the sign-off
command, with the project's own checks passing, counts as signed off.
