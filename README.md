# Herse-MTC

Herse-MTC is the micromesh tessellation cache of one ray-tracing core. It keeps
decoded displaced-micromesh subtriangle blocks (15 vertices of three FP16
coordinates in a 768-bit line with key and parity) so that rays revisiting a
patch skip the micromesh decoder. Four traversal ports look up 36-bit keys,
misses go to the decoder and fills come back from it, and a 512-bit BVH node
bus passes through three stations. It is built in ASAP7 at 1.50 GHz as eight
mirrored slice partitions (`mtc_slice`, 4 tag and 6 data SRAMs each, 80 SRAMs)
around a spine that is the top level (`mtc_top`).

<img src="runs/pictures/mtc_top_routed.png" width="300" alt="mtc_top after its first, unfinished detailed route">

The picture is the top after its first detailed route (run `top-spine-210`,
commit cd35e99), which stopped with router violations.

## Status

Not signed off. The RTL, testbench, models, constraints and both levels' flows
are complete at full size. The slice is routed and has had a whole sign-off run
with slack and IR drop open; the top is placed within the stage's timing goal, and
its routing does not converge yet. Every open item stands in `signoff/pending`
with its figure and reason; the bench has none open (`tb/pending` is absent).

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,585 | bench `test=workload`, 3b68a95 |
| sustained workload, four slices | at least 2,500 | 2,569 | `scripts/four_slice.sh`, 673b0db |
| hit latency without contention | at most 12 cycles | 10 | bench `test=latency`, 3b68a95 |
| slice setup at SS | no negative slack | -1.8 ps on one input (open) | `slice-closure` second round, trial sign-off |
| slice hold at SS and FF | no negative slack | +5.2 ps | `slice-closure` second round, trial sign-off |
| top setup at SS, placed (ideal clock) | within 33 ps of the period | -8.5 ps | `top-spine-210`, cd35e99 |
| top setup and hold, routed | no negative slack | -451.8 ps, hold -14.9 ps (open) | `top-spine-210`, cd35e99 |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 640 ps (routed top) | `top-spine-210`, cd35e99 |
| skew within a slice, SRAM pins included | at most 60 ps | 51.9 ps | `slice-closure` second round |
| skew across the block | at most 120 ps | 106 ps (routed top) | `top-spine-210`, cd35e99 |
| hold buffers | under 7% of cell area | slice 0.83%, top 3.9% | `slice-closure`, `top-spine-210` |
| SLVT share | at most 35% of cells | slice 17.6%, block about 29% | `slice-closure`, `top-spine-210` |
| static IR drop, slice share | at most 1.0% | 5.44% VSS, 2.45% VDD (open) | `slice-closure` second round, trial sign-off |
| static IR drop, top share | at most 2.0% | not run | |
| slice utilization | 62% | 63.2% routed | `slice-closure` second round |
| cells, slice | 35,000 estimated, 70,000 limit | 38,921 synthesized, 47,551 routed | `slice-closure`, 82e7f7e |
| cells, top | 35,000 synthesized, 70,000 limit | 48,105 synthesized, 114,872 placed | `top-spine-210`, cd35e99 |

Closed: the specification, interface, models and review table; the RTL at full
size with `NUM_SLICES` 8 (builds at 4); the bench's 12 runs, which pass in the
two-state and four-state simulators and cover at least 90% of lines and
branches at both levels (100% of the slice's); the mutant bars at both levels (slice 96.7%, three survivors listed in `runs/mutants.rst`); equivalence of both levels' routed netlists with the
RTL; the slice's DRC, LVS, routing, clocks, electrical, crossings and
structure checks.

Open: the slice's last input path (-1.8 ps) and its IR drop when fed only at
the top's M7 crossings; the top's
detailed routing, timing after routing and whole sign-off; the outline ratio
(1.45, because the spine is 210 um wide); the slice count rule of the review
(R12) against the locked throughput goal; the top IR and flat timing across
both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, models, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench, SRAM and clock-gate models |
| `model/` | Murphi models, Python reference and performance models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts of both levels |
| `tools/` | the tool layer: synthesis, place and route, simulation and equivalence; see `tools/README.rst` |
| `scripts/` | the project's own checks and support scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Tools

The build needs the installed sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` names, OpenROAD, Yosys, Verilator,
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Rumur is needed for `make model` only. `build/` is the build
folder; it may be a link to a folder elsewhere.

## Test

The test command, which CI runs:

    make ci

It runs both levels' function checks with coverage and mutants, the four-slice
throughput script, the slice to GDS and the top through its clock tree, the
equivalence of both levels' last netlists with the RTL, the early sign-off of
both placed layouts, and the floorplan, scan and target scripts with their bad
inputs. `make signoff` rebuilds every level from a clean checkout to GDS and
runs the whole sign-off; it runs outside CI. `make model` runs the Murphi
models and the performance model.
