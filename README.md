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
own checks in `doc/checks.rst`, the RTL freeze in `doc/freeze.rst` and the
integration notes in `doc/integration.rst`.

## Status

Both levels pass the sign-off command whole, in both modes and at every
corner: lane run 6 and top run 4 ended `SIGNOFF PASS` (`runs/signoff.rst`).
The layout was built from commit `8e38ab4` with the RTL frozen at `e123fee`.
The design is still not signed off, because two of the project's own checks
miss (port-register clock spread and the IR-drop split's macro power). Both
are listed in `signoff/pending` with their figures. The ECO revision and the
gathered hand-off views are not built yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 27 checks | lane run 6 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | top run 4 |
| throughput (`bench_decisions_per_cycle`) | at least 4.0 | 4.000 | bench `+test=workload`, in both runs |
| setup slack at SS, lane / top | at least 0 | +48.1 ps / +119.5 ps | lane run 6, top run 4 |
| hold slack at FF, lane / top | at least 0 | +11.1 ps / +7.5 ps | lane run 6, top run 4 |
| flat setup at SS, hold at FF | at least 0 | +46.9 ps, +11.1 ps | `make check-flat` on the same layouts |
| placed WNS at SS (trial netlist) | no worse than -62 ps | lane +66.6 ps, top +80.2 ps | `runs/lane_place.rst` run 3, `runs/top_place.rst` run 4 |
| lane utilization | 54% | 53.9% | lane run 6 |
| channels between lanes | at most 12 um | 9.88 to 10.31 um | `make check-layout` |
| SLVT share | at most 32% | lane 1.8%, top 4.0%, block 2.3% | `make check-layout` on lane run 6 and top run 4 |
| static drop, lane / top | 1% each | 0.49% / 0.73% | lane run 6, top run 4 |
| port-register clock spread | within 5% of the period | 77.4 ps over 1,097 registers across both levels (62.5 allowed); sign-off's port skew 12.5 ps in the lane, 11.7 ps at the top | `make check-port-clocks` (pending) |
| latency, port to state update | at most 9 cycles | 8 in all 4,096 measurements | `make check-latency` |
| lane cells | about 22,000 (bound 44,000) | 14,109 synthesized, 16,023 placed | lane synthesis, lane run 6 |
| top's own cells | about 13,000 (bound 26,000) | 11,584 synthesized, 17,572 placed | top synthesis, top run 4 |
| `CONTEXTS` | 128 or 256 | 256 (10,898 lane cells at 128) | lane synthesis |
| mutants caught, lane / top | 26 of 30, 14 of 20 | 26, 19 / 27, 15 | lane run 6, top run 4 |
| coverage, lines and branches | 90% | 99.8% and 99.6% (top) | top run 4 |
| die | about twice as wide as tall | 343.44 x 164.16 um | top run 4 |

Timing through the fakeram macros rests on their typical-only Liberty with a
10% derate, and their power on what the fakeram Liberty states, so those
figures are estimates. The DRC deck samples windows of the die (119 of 595 at
the top).

## Running it

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the model's tests, checks that the generated test cases are up to
date, runs the unit testbenches and the sign-off command's lock, design,
bench, coverage and mutant checks on the top-level testbench, takes the lane
through global placement with its constraint, macro and supply checks, proves
the synthesized and the globally placed lane equal to the RTL, runs the early
sign-off of both levels, and holds the placed lane to its floorplan and scan
targets. It took 11 minutes on this machine.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command whole on each (`make signoff-layout`) and then the project's own
checks (`make checks`). Other targets: `make unit`, `make traces` (lane port
traces against the frozen RTL), `make lane-place`, `make top-place`,
`make picture`, `make checks-refuse` (each own check failing on its bad
input).

## Tools

The project needs the machine's sign-off command (`signoff`, run from the
project's root), the design tools listed with their versions in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD and KLayout, Verilator, Python 3 with pytest, and the ASAP7 platform
under `$FLOW_HOME`. Only `SIGNOFF PASS` from the sign-off command, with the
project's own checks passing, counts as signed off.
