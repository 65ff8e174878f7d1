# Mullite-BLIC

BLIC is the inline bitmap compressor of a mask writer's blanker link. It takes
the rasterizer's rows of 8,192 four-bit gray pixels as four interleaved
stripes, codes each stripe in its own lane with an MQ arithmetic coder at one
decision a cycle, and sends the four compressed streams in CRC-32 framed
packets on the 64-bit blanker link. It is implemented in ASAP7 at 800 MHz as
one top (`blic`) holding four placed copies of the hardened lane
(`blic_lane`), 24 SRAM macros in all.

![Top level after placement](runs/top_placed.png)

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput (`bench_decisions_per_cycle`) | at least 4.0 | 4.000 | top-level bench, `+test=workload` |
| lane cells | about 22,000 (sign-off bound 44,000) | 14,109 synthesized, 16,189 placed | lane synthesis, `runs/lane_place.rst` run 3 |
| top's own cells | about 13,000 (bound 26,000) | 11,720 synthesized, 14,865 placed | top synthesis, `runs/top_place.rst` run 4 |
| `CONTEXTS` | 128 or 256 | 256 (10,898 lane cells at 128) | lane synthesis |
| placed setup WNS at SS, lane | no worse than -62 ps | +66.6 ps | `runs/lane_place.rst` run 3 |
| placed setup WNS at SS, top | no worse than -62 ps | +80.2 ps | `runs/top_place.rst` run 4 |
| lane utilization | 54% | 54.97% | `runs/lane_place.rst` run 3 |
| SLVT share | at most 32% | lane 1.1%, top 2.3% | placement runs above |
| latency, port to state update | at most 9 cycles | 8 by construction, held by assertions | RTL assertions in the bench runs |

Figures from placement use ideal clocks. Timing through the fakeram macros
rests on their typical-only Liberty with a 10% derate, so those figures are
estimates.

## Open items

The design is not signed off. The layout ends at detailed placement, so
every routing, extraction and deck check is open and listed in
`signoff/pending`. The clock trees, routing, GDS and the whole sign-off runs
are the next work.

## Running it

`make ci` is the test command. It runs the model's tests, the sign-off
command on the top-level bench, the lane flow through global placement with
its constraint, macro and supply checks, the equivalence check of the lane,
the early sign-off of both levels and the floorplan check. `.ci/run`
installs what it needs and calls it.

Other targets: `make unit` (unit testbenches), `make lane-place`,
`make top-place`, `make picture`.

## Tools

The project needs the machine's sign-off command (`signoff`, run from the
project's root), the design tools listed with their versions in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD for pictures, Verilator, Python 3 with pytest, and the ASAP7 platform
under `$FLOW_HOME`. Only `SIGNOFF PASS` from the sign-off command counts as
signed off.
