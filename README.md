# Herse-MTC

Herse-MTC is the micromesh tessellation cache of one ray-tracing core. It keeps
decoded displaced-micromesh subtriangle blocks (15 vertices of three FP16
coordinates in a 768-bit line with key and parity) so that rays revisiting a
patch skip the micromesh decoder. Four traversal ports look up 36-bit keys,
misses go to the decoder and fills come back from it, and a 512-bit BVH node
bus passes through three stations. It is built in ASAP7 at 1.50 GHz as eight
mirrored slice partitions (`mtc_slice`, 4 tag and 6 data SRAMs each, 80 SRAMs)
around a spine that is the top level (`mtc_top`).

<img src="runs/pictures/mtc_top_routed.png" width="300" alt="mtc_top routed"> <img src="runs/pictures/mtc_slice_routed.png" width="250" alt="mtc_slice routed">

The pictures are the routed top of commit d966ef2, with router markers left
at the spine's top right corner, and the final slice of commit 58e8b5e (run
records `runs/top-routing.rst` and `runs/slice-closure.rst`).

## Status

Not signed off. The slice passes its whole sign-off with nothing open (SIGNOFF
PASS, commit 58e8b5e, `runs/signoff/mtc_slice.txt`). The top is routed to GDS
and has had a whole sign-off run on commit d966ef2 whose DRC deck did not
finish (880 windows, about eight hours on this machine). It was stopped
after two hours with 23 checks reported; routing, clocks, the constraint
checks and mutants had not reported (`runs/signoff/mtc_top.txt`, with a
second, partial run of structure and crossings). Router markers are left in the
spine's congested top right corner, and the head's input, output and return
paths miss timing. Every open item stands in
`signoff/pending` with its figure and reason; the bench has none open
(`tb/pending` is absent).

The RTL is frozen at commit 673b0db, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,585 | bench `test=workload`, 3b68a95 |
| sustained workload, four slices | at least 2,500 | 2,569 | `scripts/four_slice.sh`, CI of 81177cd |
| hit latency without contention | at most 12 cycles | 10 | bench `test=latency`, 3b68a95 |
| slice setup, SS, both modes | no negative slack | +2.6 ps | slice sign-off, 58e8b5e |
| slice hold, FF, both modes | no negative slack | +4.4 ps | slice sign-off, 58e8b5e |
| top setup, SS | no negative slack | -419.5 ps on 594 endpoints, outputs -495.1 ps (open) | top sign-off, d966ef2 |
| top hold, FF | no negative slack | -23.4 ps on 131 endpoints (open) | top sign-off, d966ef2 |
| router markers, top | none | 10,360 (open) | `top-routing`, d966ef2 |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 645.0 ps | flat timing, d966ef2 |
| skew within a slice, SRAM pins included | at most 60 ps | 47.1 ps | flat timing, d966ef2 |
| skew across the block | at most 120 ps | 92.7 ps | flat timing, d966ef2 |
| hold buffers | under 7% of cell area | slice 0.75%, top 2.91%, block 1.17% | `make top-scripts`, d966ef2 |
| SLVT share | at most 35% of cells | slice 16.6%, block 22.2%, the top's own cells 38.9% (open) | `make top-scripts`, d966ef2 |
| static IR drop, slice | at most 1.0% | 0.74% VSS, 0.73% VDD | slice sign-off, 58e8b5e |
| static IR drop, slice and top added | at most 3% | 2.03% VDD and 1.33% VSS at the slice instances; the top's own cells 7.59% and 8.10% against its 2% (open) | `make top-scripts`, d966ef2 |
| slice utilization | 62% | 63.3% | `make slice-scripts`, 58e8b5e |
| line and branch coverage | at least 90% | 100% and 100% at both levels | CI of 81177cd |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels | CI of 81177cd |
| cells, slice | 70,000 limit | 38,921 synthesized | slice sign-off, 58e8b5e |
| cells, top | 70,000 limit | 48,089 synthesized | top sign-off, d966ef2 |

Closed: the specification, interface, models and review table; the RTL at full
size with `NUM_SLICES` 8 (builds at 4), frozen; the bench's 12 runs, which pass
in the two-state and four-state simulators and cover every line and branch
of both levels; every mutant caught at both levels; the slice's whole sign-off; equivalence of both levels' routed
netlists with the RTL; the scan shift of all 73 chains at the top and 8 in the
slice (`runs/scan-shift.rst`); flat timing of the top with its slices
(`runs/flat-timing.rst`); the clock insertion and skew limits; the flow gate
on both routed levels, with every fault it finds on the top listed.

Open, each with its figure in `signoff/pending`:

- Top timing: setup -419.5 ps and output setup -495.1 ps at SS, hold -23.4 ps
  at FF, on the head's input, output and return-lane paths, which detour round
  the spine's congested top right corner (`runs/top-routing.rst`).
- Top routing: 10,360 router markers after eight rounds of detailed routing,
  218 tracks of global-route overflow in the same corner, and 898 shorts in
  the LVS trace; the top's DRC deck did not finish.
- Top electrical: 771 pins over the 320 ps slew limit and 7 drivers over their
  load limit on the same nets.
- Top IR drop: 7.59% on VDD and 8.10% on VSS against 2%, at the foot and head
  strips.
- SLVT share of the top's own cells, 38.9% against 35%.
- The top's gate-level runs stop on a slice RTL assertion that checks before
  the reset has reached the slices.
- The top's reset crossing: the search takes the scan-mode reset bypass for a
  live path into the reset pipeline.
- The return arbiter grants a second return to one port three cycles after the
  first, not in the next cycle.
- The outline ratio (1.45, because the spine is 210 um wide) and the slice count
  rule of the review (R12) against the locked throughput goal.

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
| `runs/` | runs table, run records, sign-off excerpts and layout pictures |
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

It runs both levels' function checks with coverage and mutants and the
four-slice throughput script, builds both levels to GDS on eight threads (the
top's detailed route ends after eight rounds), proves both routed netlists
equal to the RTL, runs the early sign-off of both placed layouts, the
floorplan, scan-shift and target scripts with their bad inputs, and the flow
gate of both routed levels, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal placement or macro, an unconnected
supply, an unrouted net, and a router marker or negative slack that
`signoff/pending` does not list. It took 85 minutes on this machine (run of
81177cd, beside sign-off runs). `make signoff` rebuilds every level from a clean checkout to GDS and
runs the whole sign-off and the project's scripts; it runs outside CI.
`make model` runs the Murphi models and the performance model.
