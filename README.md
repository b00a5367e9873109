# Herse-MTC

Herse-MTC is the micromesh tessellation cache of one ray-tracing core. It keeps
decoded displaced-micromesh subtriangle blocks (15 vertices of three FP16
coordinates in a 768-bit line with key and parity) so that rays revisiting a
patch skip the micromesh decoder. Four traversal ports look up 36-bit keys,
misses go to the decoder and fills come back from it, and a 512-bit BVH node
bus passes through three stations. It is built in ASAP7 at 1.50 GHz as eight
mirrored slice partitions (`mtc_slice`, 4 tag and 6 data SRAMs each, 80 SRAMs)
around a spine that is the top level (`mtc_top`).

<img src="runs/pictures/mtc_top_routed.png" width="260" alt="mtc_top routed"> <img src="runs/pictures/mtc_slice_routed.png" width="180" alt="mtc_slice routed">

The pictures are the final top of commit 2cac5fd, after its ECO stage
(`flow/common/picture.tcl` on `build/mtc_top/final.def`, scaled to 1,000
pixels with ImageMagick's `convert`), and the final slice of commit 45055dc
(run record `runs/tall-outline.rst`), whose RTL and scripts are unchanged
since. The top is 488 x 959.84 um: four pairs of slices (128 x 220 um each)
either side of the 210 um spine, the head strip with the traversal ports at
the top, the mid station between pairs 1 and 2, and the foot with the
decoder ports at the bottom.

## Status

Not signed off. Neither level reaches SIGNOFF PASS, and every open item
stands in `signoff/pending` with its figure and reason. The figures below
are of the layouts of 2cac5fd, the release 1.0 layouts: the top's M8 straps
stand every 20 um for each rail and each supply bump on an M8 crossing of
its rail (`runs/top-grid-bumps.rst`), which rebuilt the top from its
floorplan; the slice's RTL and scripts are unchanged since 83488cb. The
commit after 2cac5fd adds a useful skew step to the top's ECO that is off
(`runs/top-useful-skew.rst`); with it off the ECO stage writes the same
layout, byte for byte. The commit after the release changes the miss
arbiter's credit count (`runs/top-miss-credit.rst`); its layout was not
signed off, and the figures below are not of it.

The slice misses hold by 1.4 ps on 2 of 29,898 endpoints and passes every
other check. The top, in a run of every check but DRC, misses setup by
55.2 ps on 68 endpoints (67.0 ps on 158 at dc2c113) and hold by 7.8 ps on
59 input registers at FF; its static drop is 2.21% on VDD and 3.08% on VSS
against 2% (5.75% and 4.02% at dc2c113); and 1,266 of 5,225 port registers
at SS (281 at TT, 27 at FF) sit over 33.3 ps from the mean clock arrival.
Sign-off's routing check passes (6 of 6 items). Its levels check fails,
since the slice is not signed off. The top's DRC was not run: the deck cuts the top into 941
windows, and about 90 of them took 48 minutes on four jobs.

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`, the recorded sign-off figures `runs/signoff.csv`, and
excerpts of the whole runs `runs/signoff/`. Layout figures are of the
layouts of 2cac5fd unless a row names another commit; `make signoff`
rebuilds them from that commit on eight threads.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,610 | bench `test=workload`, slice sign-off, 2cac5fd |
| sustained workload, four slices | at least 2,500 | 2,606 | `scripts/four_slice.sh`, da35fdb |
| hit latency without contention | at most 12 cycles | 10 | bench `test=latency`, slice sign-off, 2cac5fd |
| slice setup, SS, both modes | no negative slack | +0.1 ps | slice sign-off, 2cac5fd |
| slice hold, all corners, both modes | no negative slack | -1.4 ps at SS on 2 endpoints (open) | slice sign-off, 2cac5fd |
| top setup, SS | no negative slack | -55.2 ps on 68 endpoints, 1.10 ns in all (open) | top sign-off, 2cac5fd |
| top hold, all corners, both modes | no negative slack | -7.8 ps at FF on 59 input registers (open) | top sign-off, 2cac5fd |
| top slew and load | 320 ps | met | top sign-off, 2cac5fd |
| port registers within 5% of the period of the mean clock | sign-off's bar | 1,266 of 5,225 over at SS, 281 at TT, 27 at FF, up to 45.3 ps (open) | top sign-off, 2cac5fd |
| router markers | none | 0 at both levels | flow, 2cac5fd |
| routing, LEF rules and connectivity | sign-off's check | pass, 6 of 6 items | top sign-off, 2cac5fd |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 589.9 ps (622.4 ps at dc2c113) | `make flat-timing`, 2cac5fd |
| skew within a slice, SRAM pins included | at most 60 ps | 42.9 ps | `make flat-timing`, 2cac5fd |
| skew across the block | at most 120 ps | 84.5 ps (111.6 ps at dc2c113) | `make flat-timing`, 2cac5fd |
| hold buffers | under 7% of cell area | top's own cells 1.20%, slice copies 2.64% | `make top-scripts`, 2cac5fd |
| SLVT share | at most 35% of cells | top's own cells 32.1% after the ECO swap, slice copies 22.8% | `make top-scripts`, 2cac5fd |
| static IR drop, slice | at most 1.0% | 0.92% VDD, 0.91% VSS | slice sign-off, 2cac5fd |
| static IR drop, top | at most 2% | 2.21% VDD, 3.08% VSS, near the bottom edge (open; 5.75% and 4.02% at dc2c113) | top sign-off, 2cac5fd |
| static IR drop, slice and top added | at most 3% | 0.94% VDD, 0.93% VSS at the slice instances; the top's own 3.08% on VSS, in the foot, is over this limit alone | `make top-scripts` and top sign-off, 2cac5fd |
| static IR drop while shifting at 100 MHz, random fill | the limits above | slice 0.08% on each rail, top 0.69% VDD and 0.72% VSS (layouts of 4355334 and 9ddbae6, typical corner) | `make shift-power`, f5bb692 |
| outline | about twice as tall as wide, at most 480,000 um2 | 488 x 959.84 um, 1.97, 468,402 um2 | `make top-check`, 2cac5fd |
| slice utilization | 62% | 63.7% | `make slice-scripts`, 2cac5fd |
| line and branch coverage | at least 90% | 100% and 100% | slice and top sign-off, 2cac5fd |
| mutants caught | 85% of 30, 70% of 20 in control | all but one equivalent survivor at the top (19 of 20 in control) | slice and top sign-off `mutants`, 2cac5fd |
| cells, slice | 70,000 limit | 38,921 synthesized, 55,140 routed | slice sign-off, 2cac5fd; slice flow, 45055dc |
| cells, top | 70,000 limit | 48,634 synthesized | top flow, 2cac5fd |

Closed: the specification, interface, models, review table and integration
notes; the RTL at full size with `NUM_SLICES` 8 (builds at 4); the bench's 12
runs, which pass in the two-state and four-state simulators and cover every
line and branch of both levels; the mutants of both levels, with one
survivor at the top that is equivalent (a lane clock gate's enable stuck at
1 only clocks a register whose output no slice reads in those cycles,
`runs/mutants.rst`); the floorplan of the tall outline with its ratio and
channel checks; clock insertion and both skew limits in flat timing; global
routing with no overflow and detailed routing with no marker at both levels;
the hand-off views (`make handoff`, 19 of 19 read back at 2cac5fd); every
sign-off check of the slice but hold; and of the top at 2cac5fd: placement,
grid, equivalence, crossings, power, the constraint checks, slew and load,
exceptions, corners, parasitics, macros, the 24 gate-level runs, mutants,
LVS and routing.

Open, each with its figure in `signoff/pending`:

- Slice hold: -1.4 ps at SS on 2 input registers that the ECO clocks later
  to meet setup. An input's window between its setup share and the spine's
  hold budget is about 22 ps, and the lag buffer moves a register by about
  20 ps; three attempts each left a few endpoints within 1.5 ps outside it.
- Top setup: -55.2 ps at SS on 68 endpoints (1.10 ns). The worst are
  `miss_ready` into the miss credit counter (-55.2 ps), 19 BVH inputs of
  the foot and its clock gate's enable (-43.5 ps), 26 request inputs of the
  head's ports, and the enables of head port gates; return and BVH lanes
  into the head miss by up to 27.9 ps. The slices' minimum period reads
  -7.4 ps under the top's clock slew. The commit after the release changes
  the credit count so that `miss_ready` only selects; on a trial layout
  built on three threads that path read +0.6 ps and the top -47.3 ps on 48
  endpoints (`runs/top-miss-credit.rst`), but the commit's own layout was
  not built or signed off.
- Top hold: -7.8 ps at FF on 56 request inputs of the head's ports and 3
  fill inputs of the foot, in both modes. Their window between the input's
  setup share and the spine's hold budget is narrow, and the ECO stage,
  which reads their hold about 10 ps better than sign-off, left them
  undelayed. dc2c113 met hold everywhere.
- Top clocks: 1,266 of 5,225 port registers over the 33.3 ps limit around
  the mean clock arrival at SS, 281 at TT and 27 at FF, up to 45.3 ps: the
  head's port registers of one return lane and of the BVH output sit late.
  A useful skew step in the ECO brought dc2c113's count at SS from 586 to
  214 (counted as that record says) but made setup worse, and is off
  (`runs/top-useful-skew.rst`).
- Top IR drop: 2.21% on VDD and 3.08% on VSS against 2%, worst near the
  bottom edge, below the lowest bump rows (`runs/top-grid-bumps.rst`).
- Top levels: fails while the slice is not signed off.
- Top DRC was not run: at about two minutes a window for each job (93 of
  its 941 windows took 48 minutes on four jobs at dc2c113), it needs about
  eight hours on four jobs, more than a session here leaves beside the other
  checks. `signoff run --release` was run for the slice only, for the same
  reason.
- The scan shift power (`make shift-power`) was not rerun on these
  layouts; its top runs take about an hour each.
- The four-slice throughput (2,606) is under the 2,625 that the performance
  model was sized for, and a one-cycle `rst_csr_n` pulse with `clk_core`
  near `clk_csr`'s speed can let an access take an abandoned read's data
  (design review S5).
- The bench's check that a slice never returns on two ports in one cycle is
  seen to fail only at bench seed 62305 (`make bench-bad-double`), the one
  seed found that gives two ports the same first ray tag; a change in the
  bench's order of random draws ends that, and the target then fails.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, models, design review, integration notes, slice budgets |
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
KLayout, Python 3 and ImageMagick (for the README's picture only), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Rumur is needed for `make model` only. `build/` is the build
folder; it may be a link to a folder elsewhere.

## Hand-off views

    make handoff

writes into `build/handoff/` the slice's LEF abstract, Liberty at SS, TT and
FF (each corner in a session of its own), netlist, SPEF, SDC of both modes
and GDS, and the top's assembled GDS, hierarchical netlist, SPEF of the top
and of each slice instance, SDC of both modes, LEF and Liberty, all from the
final stage of each level. It fails when a view is missing, empty, does not
load, or when a tool step reported an error. `make slice-budgets` writes the
slice's port and clock budgets into `doc/slice_budgets.rst`, and
`make doc-pins` the pin map of the integration notes. The per-instance
table of insertion and boundary slack is in `runs/flat-timing.rst`.

## Test

The test command, which CI runs:

    make ci

It runs both levels' function checks with coverage and mutants, the
four-slice throughput script and the bench against a late return arbiter,
builds both levels to GDS on eight threads, proves both routed netlists
equal to the RTL, runs the early sign-off of both placed layouts, the
floorplan, scan-shift and target scripts, the flat timing table's clock
limits, the hand-off checks, the pin map of the integration notes and the
shift power table with their bad inputs, and the flow gate of both routed levels, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
placement or macro, an unconnected supply, an unrouted net, and a router
marker or negative slack that `signoff/pending` does not list. CI of dc2c113
passed in 84 minutes on a clean clone with an empty HOME. A CI run of
c609b5a (this code with a change of the miss arbiter that follows the
release) failed at the top's flow gate, whose timing session the kernel
killed for memory while the top's sign-off ran beside it; CI was started
again on that commit and passed in 80 minutes on a clean clone with an
empty HOME. The commits after it add records and a `bumps.py` option whose
default prints the same table.
`make signoff` rebuilds every level from a clean checkout to GDS and runs
the whole sign-off and the project's scripts; it runs outside CI, and for
the top it includes DRC, which takes about eight hours on four jobs. `make
model` runs the Murphi models and the performance model.

## Release 1.0

Release 1.0 is not signed off. It is the commit tagged `release-1.0`, whose
RTL, constraints and scripts are those of 2cac5fd; the commits between them
add an ECO step that is off (and leaves the layout as it was) and records.
From a clean checkout of it, `make slice-gds` and
`make top-gds` on eight threads build the layouts below, `make handoff`
writes and reads back the hand-off views, and the sign-off runs below judge
them. The commit after the tag changes the miss arbiter's credit count; its
layout was not signed off.

| level | verdict | run |
|---|---|---|
| `mtc_slice` | SIGNOFF OPEN: 27 checks pass; hold -1.4 ps on 2 endpoints open | whole run at 2cac5fd, `runs/signoff/mtc_slice.txt` |
| `mtc_slice`, release bars | SIGNOFF FAIL: 28 pass; slack fails, since the bars allow nothing open | `signoff run signoff/mtc_slice.toml --release` at 2cac5fd |
| `mtc_top` | SIGNOFF FAIL: 24 checks pass; slack, clocks and ir open; levels fails, since it was judged while the slice's own run had emptied its folder, and run alone afterwards it reads the slice's release bars' run, which says FAIL (the slice's whole run says OPEN); drc not run | run of every check but drc at 2cac5fd, `runs/signoff/mtc_top.txt` |
| `mtc_top`, release bars | not run: the release bars include DRC, which the top could not finish in a session (see Status) | - |

Misses at the release: the slice's hold (-1.4 ps on 2 endpoints); the top's
setup (-55.2 ps on 68 endpoints), hold (-7.8 ps on 59 input registers at
FF), port registers (1,266 of 5,225 over at SS), static drop (2.21% VDD,
3.08% VSS against 2%) and the minimum period at the slices' clock pins
(-7.4 ps); levels, which needs a slice run that says PASS; the top's DRC not run. `make handoff` built and read
back all 19 views from these layouts; `make flat-timing` gave the
per-instance table (`runs/flat-timing.rst`, section Layout of 2cac5fd).
