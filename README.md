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

The pictures are the routed top of commit 5f0a875, with router markers left
at the spine's top right corner, and the final slice of commit 58e8b5e, whose
layout the later commits leave byte-identical (run records
`runs/top-fixes.rst` and `runs/slice-closure.rst`).

## Status

Not signed off. The slice passes its whole sign-off with nothing open (SIGNOFF
PASS, commit 5f0a875, `runs/signoff/mtc_slice.txt`). Its layout is
byte-identical to that of 58e8b5e, whose run it repeats, because its RTL
changed since only in simulation flags that synthesis drops. The top is routed to GDS and has had a whole
sign-off run on commit 5f0a875, DRC included (`runs/signoff/mtc_top.txt`). Its
verdict is SIGNOFF FAIL: besides the open items it failed `clocks`, whose
pending row was added after the run had started, and `levels`, which found the
slice's own run in the middle of rewriting its folder and passes on its own
once that run ended.
Router markers are left in the spine's congested top right corner, and the
head's input, output and return paths miss timing. Every open item stands in
`signoff/pending` with its figure and reason; the bench has none open
(`tb/pending` is absent).

The RTL was frozen at commit 673b0db. Two later changes had reasons from
failing checks of the routed top, both in `runs/top-fixes.rst`: the slice
assertions wait for the first reset (cc40fc2, gate-level runs failing 0 of 24),
and the reset control's scan-mode bypass terms are kept nets (c665c9a, the
reset crossing failing). The RTL is frozen again at c665c9a.

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`. Top figures from 5f0a875 are of the layout that CI rebuilds
from that commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,585 | bench `test=workload`, 5f0a875 |
| sustained workload, four slices | at least 2,500 | 2,569 | `scripts/four_slice.sh`, CI of 5f0a875 |
| hit latency without contention | at most 12 cycles | 10 | bench `test=latency`, 5f0a875 |
| slice setup, SS, both modes | no negative slack | +2.6 ps | slice sign-off, 58e8b5e |
| slice hold, FF, both modes | no negative slack | +4.4 ps | slice sign-off, 58e8b5e |
| top setup, SS | no negative slack | -341.9 ps on 709 endpoints, outputs -358.5 ps (open) | top sign-off, 5f0a875 |
| top hold, FF | no negative slack | -23.4 ps on 303 endpoints, scan inputs of the mid station (open) | top sign-off, 5f0a875 |
| port registers within 5% of the period of the mean clock | sign-off's bar | 625 of 5,225 over at SS, up to 64.9 ps (open) | top sign-off, 5f0a875 |
| router markers, top | none | 14,344 (open) | top flow, 5f0a875 |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 657.7 ps at a spine flop (open) | flat timing, 5f0a875 |
| skew within a slice, SRAM pins included | at most 60 ps | 47.2 ps | flat timing, 5f0a875 |
| skew across the block | at most 120 ps | 106.5 ps | flat timing, 5f0a875 |
| hold buffers | under 7% of cell area | slice 0.75%, top 2.49%, block 1.08% | `make top-scripts`, 5f0a875 |
| SLVT share | at most 35% of cells | slice 16.6%, the top's own cells 33.0%, block 20.7% | `make top-scripts`, 5f0a875 |
| static IR drop, slice | at most 1.0% | 0.74% VSS, 0.73% VDD | slice sign-off, 58e8b5e |
| static IR drop, top | at most 2% | 5.54% VDD, 7.08% VSS (open) | top sign-off, 5f0a875 |
| static IR drop, slice and top added | at most 3% | 0.87% VDD and 0.93% VSS at the slice instances (the top's share there 0.14% and 0.18%) | `make top-scripts`, 5f0a875 |
| static IR drop while shifting, random fill | the limits above | slice 0.08% VDD and VSS, top 0.69% VDD and 0.72% VSS | `make shift-power`, f5bb692 |
| slice utilization | 62% | 63.3% | `make slice-scripts`, 58e8b5e |
| line and branch coverage | at least 90% | 100% and 100% at both levels | CI of 5f0a875 |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% at both levels | CI of 5f0a875 |
| cells, slice | 70,000 limit | 38,921 synthesized | slice sign-off, 58e8b5e |
| cells, top | 70,000 limit | 48,057 synthesized | top flow, 5f0a875 |

Closed: the specification, interface, models and review table; the RTL at full
size with `NUM_SLICES` 8 (builds at 4), frozen; the bench's 12 runs, which pass
in the two-state and four-state simulators and cover every line and branch
of both levels; every mutant caught at both levels; the slice's whole
sign-off; the top's gate-level runs, reset crossing and SLVT share;
equivalence of both levels' routed netlists with the RTL; the scan shift of
all 73 chains at the top and 8 in the slice (`runs/scan-shift.rst`); flat
timing of the top with its slices (`runs/flat-timing.rst`), which now judges
the clock limits; the skew limits; the flow gate on both routed levels, with
every fault it finds on the top listed.

Open, each with its figure in `signoff/pending`:

- Top timing: setup -341.9 ps and output setup -358.5 ps at SS, hold -23.4 ps
  at FF, on the head's input, output and return-lane paths, which detour round
  the spine's congested top right corner, and on scan inputs of the mid
  station (`runs/top-fixes.rst`).
- Top clock: port 3's registers in the head are clocked up to 64.9 ps after
  the mean arrival, against 33.3 ps, and the latest spine flop is 657.7 ps
  from the clock port, against 650 ps.
- Top routing: 14,344 router markers after eight rounds of detailed routing,
  200 tracks of global-route overflow in the same corner, 1,043 shorts in the
  LVS trace, and 3,338 DRC markers in 11 rules on sign-off's sample of 880
  windows.
- Top electrical: 624 pins over the 320 ps slew limit and 3 drivers over
  their load limit on the same nets.
- Top IR drop: 5.54% on VDD and 7.08% on VSS against 2%, at the spine's
  edges and ends, with bumps every 40 um along each M9 strap.
- Top supply: on the layout of 2026-12-23 07:33 the bottom row of VSS bumps
  (y 4 to 16 um, 36 of 864 feed points) lies below the VSS M9 straps, which
  start at y 23.47 um. The project's own `func` drop of that layout was 6.04%
  on VDD and 7.08% on VSS, with those points left out
  (`runs/scan-shift-power.rst`).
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
top's detailed route ends after eight rounds and its ECO stage swaps SLVT
cells with setup to spare for LVT), proves both routed netlists
equal to the RTL, runs the early sign-off of both placed layouts, the
floorplan, scan-shift and target scripts, the flat timing table's clock
limits and the shift power table with their bad inputs, and the flow
gate of both routed levels, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal placement or macro, an unconnected
supply, an unrouted net, and a router marker or negative slack that
`signoff/pending` does not list. It took 91 minutes on this machine (run of
5f0a875, beside a whole top sign-off run). `make signoff` rebuilds every level from a clean checkout to GDS and
runs the whole sign-off and the project's scripts; it runs outside CI.
`make model` runs the Murphi models and the performance model.
