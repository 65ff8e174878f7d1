# Mullite-BLIC

BLIC is the inline bitmap compressor of a mask writer's blanker link. It takes
the rasterizer's rows of 8,192 four-bit gray pixels as four interleaved
stripes, codes each stripe in its own lane with an MQ arithmetic coder at one
decision a cycle, and sends the four compressed streams in CRC-32 framed
packets on the 64-bit blanker link. It is implemented in ASAP7 at 800 MHz as
one top (`blic`) holding four placed copies of the hardened lane
(`blic_lane`), 24 SRAM macros in all.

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
change at once and the top stays untouched.

## Status

Both revisions are released. One clean rebuild (a fresh clone of commit
`b2ea19c` with an empty build folder, `make signoff`) rebuilt the base from
the RTL to GDS, edited the ECO revision into its routed lane and signed off
all four configurations whole: `blic_lane`, `blic`, `blic_lane_eco` and
`blic_eco` ended `SIGNOFF PASS`, with the outline goals, and every project
check passed on both revisions. That run wrote the record
(`runs/signoff.csv`). The build was then made again from an empty build
folder in the working repository, and `make signoff RELEASE=1` at commit
`31c06b9` ran all four configurations whole with the release bars: each
ended `SIGNOFF PASS`, with the same layout figures as the record, and every
project check, the trace comparisons and the hand-off passed again. The run
record is `runs/release.rst`.

Open: the lane's mutants meet the sign-off bar with 26 of 30 in the default
draw (20 of 20 in control logic) and 26 of 30 with `--seed 2` (25 of 30 at a
release, where the lane's own testbench does not count), without the margin
of two that we aim for. Every survivor left is unreachable or equal at the
lane's ports by our analysis, so the shortfall stands in `signoff/pending`
as the project's own row `mutant-margin` (`doc/test_plan.rst` lists every
survivor with its status).

## Targets

Figures from the release-bar runs at `31c06b9`, whose layouts equal those
of the record run of `b2ea19c` (`runs/release.rst`). The revision's figures
equal the base's where a single value is given.

| target | limit | base | ECO revision |
|---|---|---|---|
| sign-off with the release bars, lane / top | SIGNOFF PASS | PASS (29) / PASS (30) | PASS (30) / PASS (31) |
| throughput (`bench_decisions_per_cycle`) | at least 4.0 | 4.0 | 4.0 |
| setup slack at SS, lane / top | at least 0 | +44.6 ps / +149.1 ps | +44.6 ps / +149.1 ps |
| hold slack at FF, lane / top | at least 0 | +10.2 ps / +4.4 ps | +10.3 ps / +4.4 ps |
| flat timing, setup SS / hold FF | at least 0 | +42.5 ps / +4.5 ps | +42.5 ps / +4.5 ps |
| port-register clocks, clk at SS | within 62.5 ps (5%) | 42.3 ps over 1,097 registers | 42.3 ps |
| lane utilization | 54% | 53.77% | 53.78% |
| die, lane / top | at most 8,410 / 56,380 um2 | 8,408.3 / 56,379.1 um2 | same outline |
| channels between lanes | at most 12 um | 9.88 to 10.31 um | same |
| SLVT share of the block | at most 32% | 3.2% | 3.2% |
| static drop, lane + top | 1% each, 2% together | VDD 0.49 + 0.53%, VSS 0.44 + 0.73% | same |
| latency, port to state update | at most 9 cycles | 8 | 8 |
| lane cells | about 22,000 | 14,109 synthesized, 15,943 placed | 13,955 synthesized, 15,953 placed |
| top's own cells | about 13,000 | 11,584 synthesized, 17,139 placed | unchanged |
| mutants caught, lane / top | 26 of 30, 14 of 20 | 26, 20 / 28, 16 | 26, 20 / 27, 16 |
| coverage, lines and branches (top) | 90% | 99.8% and 99.6% | 99.8% and 99.6% |
| ECO size | at most 300 cells added or moved | | 18 added, 8 removed, none moved |
| frozen base under the ECO | unchanged | | lane placement and clock tree, whole top: 0 changes |
| lane port traces against the trial RTL | every edge | 8,987 edges x 4 lanes match | 8,987 edges x 4 lanes match (both sides patched) |
| compressed size of `diagonal_edges` | recorded | 1,510 bytes | 1,426 bytes (model, `runs/diagonal_edges.rst`) |

Timing through the fakeram macros rests on their typical-only Liberty with a
10% derate, and their power on what the fakeram Liberty states, so those
figures are estimates. The DRC deck samples windows of the die (36 of 96 in
the lane, 119 of 595 at the top).

## Running it

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the model's tests, checks that both revisions' generated cases
are up to date, runs the unit testbenches of both revisions, the sign-off
command's lock, design, bench, coverage and mutant checks on the top-level
testbench and the bench of the ECO revision, takes the lane through global
placement with its constraint, macro and supply checks, proves the
synthesized and the globally placed lane equal to the RTL, runs the early
sign-off of both levels, and holds the placed lane to its floorplan and scan
targets, and regenerates the lane testbench's cases to compare them. In a
clean clone of commit `a6c39f0` with an empty home folder it took 19 minutes
on four cores.

`make signoff` rebuilds the base from the RTL to GDS, runs the sign-off
command whole on each level, runs the project's own checks, edits the ECO
revision into the routed base (checking that the base's databases and GDS
stay as they were), signs off the revision at both levels, runs the own
checks on it, compares the lane port traces of both revisions with the trial
RTL and gathers the hand-off views (`make handoff`, into `build/handoff/base`
and `build/handoff/eco`). `RELEASE=1` applies the release bars in place of writing the record
(sign-off refuses both in one run). Other
targets: `make unit`, `make eco-unit`, `make traces`, `make lane-place`,
`make top-place`, `make eco-lane`, `make picture`, `make checks-refuse` (each
own check failing on its bad input).

## Tools

The project needs the machine's sign-off command (`signoff`, run from the
project's root), the design tools listed with their versions in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD and KLayout, Verilator, GNU patch, Python 3 with pytest, and the
ASAP7 platform under `$FLOW_HOME`. Only `SIGNOFF PASS` from the sign-off
command, with the project's own checks passing, counts as signed off.
