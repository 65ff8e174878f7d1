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

Release 1.1 of both revisions is the current release. It recovers the clock
network and the cells that repair inserted, and gives away no target or
slack (`runs/recovery_1_1.rst`). One clean rebuild (a fresh clone of commit
`fa8af5f` with an empty build folder) ran `make signoff`, which wrote the
record (`runs/signoff.csv`), and then `make signoff RELEASE=1` on that
build. Both ended with `SIGNOFF PASS` for `blic_lane`, `blic`,
`blic_lane_eco` and `blic_eco` (29, 30, 30 and 31 items passed with the
release bars), and every project check, both trace comparisons and the
hand-off passed. The two targets took 104 and 83 minutes. The run record is `runs/release.rst`.

Open: the lane's mutants meet the sign-off bar with 26 of 30 in the default
draw (20 of 20 in control logic), without the margin of two that we aim
for. The lane's RTL did not change in 1.1, so its draws are those of 1.0.
Every survivor left is unreachable or equal at the lane's ports by our
analysis, so the shortfall stands in `signoff/pending` as the project's own
row `mutant-margin` (`doc/test_plan.rst` lists every survivor with its
status).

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

Release 1.0 is commit `a75639a`. To rebuild it, clone the repository, check
out `a75639a`, link `build` to an empty folder and run `make signoff`
(`runs/release.rst` at that commit gives its figures).

## Targets

Release 1.1 figures are from the clean build of `fa8af5f`; 1.0's are from
`runs/release.rst` at `a75639a`. The revision's figures equal the base's
where a single value is given.

| target | limit | 1.0 | 1.1 base | 1.1 ECO revision |
|---|---|---|---|---|
| sign-off, lane / top | SIGNOFF PASS | PASS / PASS | PASS (28) / PASS (29) | PASS (29) / PASS (30) |
| sign-off with the release bars, lane / top | SIGNOFF PASS | PASS / PASS | PASS (29) / PASS (30) | PASS (30) / PASS (31) |
| throughput (`bench_decisions_per_cycle`) | at least 4.0 | 4.0 | 4.0 | 4.0 |
| setup slack at SS, lane / top | at least 0, and at most 5 ps below 1.0 | +44.6 / +149.1 ps | +82.5 / +153.7 ps | +82.5 / +153.7 ps |
| hold slack at FF, lane / top | at least 0, and at most 5 ps below 1.0 | +10.2 / +4.4 ps | +10.9 / +8.5 ps | +9.3 / +8.5 ps |
| flat timing, setup SS / hold FF | at least 0 | +42.5 / +4.5 ps | +69.7 / +8.5 ps | +69.7 / +8.5 ps |
| port-register clocks, clk at SS | within 62.5 ps (5%) | 42.3 ps, 1,097 registers | 58.1 ps, 1,100 registers | 58.1 ps |
| lane utilization | 54% +/- 2 | 53.77% | 52.64% | 52.65% |
| die, lane / top | at most 8,410 / 56,380 um2 | 8,408.3 / 56,379.1 um2 | same | same |
| channels between lanes | at most 12 um | 9.88 to 10.31 um | same | same |
| SLVT share of the block | at most 32% | 3.2% | 2.5% | 2.5% |
| static drop, lane + top | 1% each, 2% together | VDD 0.49 + 0.53%, VSS 0.44 + 0.73% | VDD 0.49 + 0.53%, VSS 0.44 + 0.72% | same |
| latency, port to state update | at most 9 cycles | 8 | 8 | 8 |
| lane cells | about 22,000 | 14,109 synthesized, 15,943 placed | 14,109 synthesized, 15,631 placed | 13,955 synthesized, 15,640 placed |
| top's own cells | about 13,000 | 11,584 synthesized, 17,139 placed | 11,444 synthesized, 13,922 placed | unchanged |
| mutants caught, lane / top | 26 of 30, 14 of 20 | 26, 20 / 28, 16 | 26, 20 / 28, 16 | 26, 20 / 28, 16 |
| coverage, lines and branches (top) | 90% | 99.8% and 99.6% | 99.8% and 99.6% | 99.8% and 99.6% |
| ECO size | at most 300 cells added or moved | | | 17 added, 8 removed, none moved (1.0: 18 added) |
| frozen base under the ECO | unchanged | | | lane placement and clock tree, whole top: 0 changes |
| lane port traces against the trial RTL | every edge | 8,987 edges x 4 lanes match | 8,987 edges x 4 lanes match | 8,987 edges x 4 lanes match (both sides patched) |
| compressed size of `diagonal_edges` | recorded | 1,510 bytes (revision 1,426, model) | same | same |

Timing through the fakeram macros rests on their typical-only Liberty with a
10% derate, and their power on what the fakeram Liberty states, so those
figures are estimates. The DRC deck samples windows of the die.

## Power and cells

Power at TT on the workload, from sign-off's per-instance power with
`scripts/power_groups.py` (`runs/power_groups_1_0.rst`,
`runs/power_groups_1_1.rst`). SRAM power rests on the typical-only fakeram
Liberty and the configured macro power, so it is an estimate and is not
part of the aim.

| figure | 1.0 | 1.1 | change |
|---|---|---|---|
| block, non-SRAM power (aim at least 10% below 1.0) | 14.48 mW | 12.21 mW | -15.6% |
| lane, non-SRAM power (each of four) | 2.81 mW | 2.48 mW | -11.6% |
| lane clock tree buffers | 466, 1.21 mW | 69, 0.84 mW | |
| lane flops | 3,857, 1.27 mW | 3,857, 1.26 mW | |
| top's own cells, non-SRAM power | 3.24 mW | 2.28 mW | -29.6% |
| top clock tree buffers | 282, 1.35 mW | 155, 0.98 mW | |
| top flops (free-running) | 3,797 (1,864), 1.75 mW | 3,797 (924), 1.04 mW | |
| top placed cells (aim at most 15,000) | 17,139 | 13,922 | -18.8% |
| top hold / rebuffer / remap / global-route repair cells | 1,607 / 1,155 / 660 / 1,865 | 1,372 / 541 / 158 / 34 | |
| block power, SRAMs included (estimate) | 117.24 mW | 114.98 mW | |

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
clean clone of commit `fa8af5f` with an empty home folder it took 24 minutes
on four cores, beside a sign-off run on the other eleven.

`make signoff` rebuilds the base from the RTL to GDS, runs the sign-off
command whole on each level, runs the project's own checks, edits the ECO
revision into the routed base (checking that the base's databases and GDS
stay as they were), signs off the revision at both levels, runs the own
checks on it, compares the lane port traces of both revisions with the trial
RTL and gathers the hand-off views (`make handoff`, into `build/handoff/base`
and `build/handoff/eco`). `RELEASE=1` applies the release bars in place of writing the record
(sign-off refuses both in one run). Other
targets: `make check-power-groups` (power, count and area by group from the
sign-off runs, also part of `make checks`), `make unit`, `make eco-unit`,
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
