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

The pictures are the final layouts of commit fed14cd, after the ECO stage of
each level (`flow/common/picture.tcl` on `build/mtc_top/final.def` and
`build/mtc_slice/final.def`, scaled with ImageMagick's `convert`). The top is
488 x 959.84 um: four pairs of slices (128 x 220 um each) either side of the
210 um spine, the head strip with the traversal ports at the top, the mid
station between pairs 1 and 2, and the foot with the decoder ports at the
bottom.

## Status

Not signed off. Neither level reaches SIGNOFF PASS, and every open item
stands in `signoff/pending` with its figure and reason. The figures below
are of the layouts of fed14cd (run record `runs/rtl-mends.rst`), built once
from the RTL that mends the request credits, the register handshake across
a core reset and two miss-table bypasses, with the top's flow gate judging
the marker report of its final stage and the supply bumps from one rule at
every edge. The commits after fed14cd change the bench, checks, records and
documents, not the layouts.

The slice misses setup by 10.7 ps on 42 fill inputs and by 4.3 ps on 3
outputs, meets hold, and passes every other check. The top, in a run of
every check but DRC (SIGNOFF PARTIAL: 24 checks pass; slack, clocks, ir and
levels open), misses setup by 50.0 ps on 65 endpoints and hold by 5.0 ps on
2 input registers at FF. Its static drop is 2.45% on VDD and 2.44% on VSS
against 2%, worst at the nodes of the right column's slices, and 2,982 of
5,224 port registers at SS (2,152 at TT, 886 at FF) sit over 33.3 ps from
the mean clock arrival. Its levels check stays open while the slice is not
signed off. The top's DRC was not run: the deck cuts the top into 941
windows, and about 90 of them took 48 minutes on four jobs.

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`, the recorded sign-off figures `runs/signoff.csv`, and
excerpts of the whole runs `runs/signoff/`. Layout figures are of the
layouts of fed14cd unless a row names another commit; `make signoff`
rebuilds them from that commit on eight threads.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,677 | bench `test=workload`, d07b3bb |
| sustained workload, four slices | at least 2,500 | 2,592 | `scripts/four_slice.sh`, d07b3bb |
| hit latency without contention | at most 12 cycles | 10 at eight slices and at four | bench `test=latency` and `scripts/four_slice.sh`, d07b3bb |
| slice setup, SS, both modes | no negative slack | -10.7 ps on 42 fill inputs, -4.3 ps on 3 outputs (open) | slice sign-off, fed14cd |
| slice hold, all corners, both modes | no negative slack | +1.7 ps at SS | slice sign-off, fed14cd |
| top setup, SS | no negative slack | -50.0 ps on 65 endpoints, 0.90 ns in all (open) | top sign-off, fed14cd |
| top hold, all corners, both modes | no negative slack | -5.0 ps at FF on 2 input registers (open) | top sign-off, fed14cd |
| top slew and load | 320 ps | met | top sign-off, fed14cd |
| port registers within 5% of the period of the mean clock | sign-off's bar | 2,982 of 5,224 over at SS, 2,152 at TT, 886 at FF, up to 54.4 ps (open) | top sign-off, fed14cd |
| routing, LEF rules and connectivity | sign-off's check | pass, 6 of 6 items | top sign-off, fed14cd |
| router markers | none | 0 at both levels, the top's counted after the ECO's last repair round | flow and flow gate, fed14cd |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 609.8 ps | `make flat-timing`, fed14cd |
| skew within a slice, SRAM pins included | at most 60 ps | 49.2 ps | `make flat-timing`, fed14cd |
| skew across the block | at most 120 ps | 114.8 ps | `make flat-timing`, fed14cd |
| hold buffers | under 7% of cell area | top's own cells 1.67%, slice copies 3.30% | `make top-scripts`, fed14cd |
| SLVT share | at most 35% of cells | top's own cells 32.7% after the ECO swap, slice copies 22.0% | `make top-scripts`, fed14cd |
| static IR drop, slice | at most 1.0% | 0.92% VDD, 0.91% VSS | slice sign-off, fed14cd |
| static IR drop, top | at most 2% | 2.45% VDD, 2.44% VSS, at the right column's slices (open; 2.21% and 3.08% at 2cac5fd) | top sign-off, fed14cd |
| static IR drop, slice and top added | at most 3% | 3.38% VDD, 3.35% VSS at the slice instances (open; 0.94% and 0.93% at 2cac5fd) | `make top-scripts` and both sign-offs, fed14cd |
| static IR drop while shifting at 100 MHz, random fill | the limits above | slice 0.08% on each rail, top 0.69% VDD and 0.72% VSS (layouts of 4355334 and 9ddbae6, typical corner) | `make shift-power`, f5bb692 |
| outline | about twice as tall as wide, at most 480,000 um2 | 488 x 959.84 um, 1.97, 468,402 um2 | `make top-check`, fed14cd |
| slice utilization | 62% | 63.6% | `make slice-scripts`, fed14cd |
| line and branch coverage | at least 90% | 100% and 100% | function checks of both levels, bench of d07b3bb |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 in control at both levels; at the top two proved equivalent and one set aside by sign-off's rule, each redrawn | function checks of both levels, bench of d07b3bb |
| cells, slice | 70,000 limit | 38,837 synthesized, 52,205 placed | slice sign-off, fed14cd |
| cells, top | 70,000 limit | 49,469 synthesized | top sign-off, fed14cd |

Closed: the specification, interface, models, review table and integration
notes; the RTL at full size with `NUM_SLICES` 8 (builds at 4); the bench's
16 tests in 12 runs, which pass in the two-state simulator at eight and at
four slices, all 12 runs in the four-state simulator at two seeds (bench of
245b1be; its later share test at one seed), and cover every line and branch
of both levels; a failing-before test for each mend of fed14cd (`make
bench-before`); the mutants of both levels; the floorplan of the tall
outline with its ratio and channel checks; clock insertion and both skew
limits in flat timing; global routing with no overflow and detailed routing
with no marker at both levels; the hand-off views (`make handoff`, 19 of 19
read back at fed14cd); every sign-off check of the slice but setup; and of
the top at fed14cd: placement, grid, equivalence, crossings, power, the
constraint checks, slew and load, exceptions, corners, parasitics, macros,
the 24 gate-level runs, mutants, LVS and routing.

Open, each with its figure in `signoff/pending`:

- Slice setup: -10.7 ps at SS on 42 fill data inputs and -4.3 ps on 3
  outputs. The ECO could not clock the worst input register later, because
  the path that register launches had 19.3 ps and one lag buffer needs 25,
  and it read the other inputs 1 to 3 ps better than sign-off, where their
  hold of 19 to 21 ps left no room for a lag buffer. An input's window
  between its setup share and the spine's hold budget is about 22 ps.
- Top setup: -50.0 ps at SS on 65 endpoints (0.90 ns). About 35 are paths
  from a head port's slice select bits through the request crossbar's turn
  order and grants into the head port gates' enables and registers (up to
  -38.8 ps), which the rotating turn lengthened; the others are
  `bvh_in_valid` into the foot BVH gate's enable (-50.0 ps), 12 BVH inputs
  of the foot, `miss_ready` into the miss queue's count (-33.6 ps) and
  `rst_core_n` into its synchronizer. The slices' minimum period reads
  -15.7 ps under the top's clock slew.
- Top hold: -5.0 ps at FF on 2 request inputs of the head's ports, whose
  window between the input's setup share and the spine's hold budget is
  narrow.
- Top clocks: 2,982 of 5,224 port registers over the 33.3 ps limit around
  the mean clock arrival at SS, 2,152 at TT and 886 at FF, up to 54.4 ps:
  the head's port registers of the return lanes, the BVH output and the
  request ports sit late. Flat timing reads 114.8 ps of skew across the
  block.
- Top IR drop: 2.45% on VDD and 2.44% on VSS against 2%, worst at the nodes
  of the right column's slices; with the slice's own drop the sum there is
  3.38% and 3.35% against 3% (`make top-scripts`). Why the slices' nodes
  read far more than on the layouts of 2cac5fd was not traced.
- Top levels: open while the slice is not signed off.
- Top DRC was not run: at about two minutes a window for each job (93 of
  its 941 windows took 48 minutes on four jobs at dc2c113), it needs about
  eight hours on four jobs, more time than was given to it beside the other
  checks. `signoff run --release` was not run at either level on these
  layouts; its bars fail on the open slack.
- The scan shift power (`make shift-power`) was not rerun on these
  layouts; its top runs take about an hour each.
- The four-slice throughput (2,592) is under the 2,625 that the performance
  model was sized for, and a one-cycle `rst_csr_n` pulse with `clk_core`
  near `clk_csr`'s speed can let an access take an abandoned read's data
  (design review S5).
- CLEAR and INJECT writes met by a core reset are not tested: before the
  mend their second execution came before the register port could see the
  acknowledge, so the bench cannot tell it from one execution after the
  reset.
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

It runs both levels' function checks with coverage and mutants, every
bench run at four slices with its throughput and hit latency
(`scripts/four_slice.sh`), the bench against a late return arbiter and a
head that doubles a return, and the four tests of the mends of fed14cd
against the RTL before those mends (`make bench-before`, each must fail on
its own rule); it builds both levels to GDS on eight threads, proves both
routed netlists equal to the RTL, runs the early sign-off of both placed
layouts, the floorplan, scan-shift and target scripts, the flat timing
table's clock limits, the hand-off checks, the pin map of the integration
notes and the shift power table with their bad inputs, and the flow gate of
both routed levels. The gate fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal placement or macro, an
unconnected supply, an unrouted net, and a router marker or negative slack
that `signoff/pending` does not list; the top's markers are those that its
ECO stage counts after its last repair round. CI of a8c44f3 passed in 84
minutes on a clean clone with an empty HOME; the commits after it add
records and this README.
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
them; the excerpts of those runs are `runs/signoff/` as tagged. The commits
after the tag change the miss arbiter's credit count and mend the request
credits, the register handshake and the miss table; their layouts are those
of fed14cd, whose figures Status and Results give.

| level | verdict | run |
|---|---|---|
| `mtc_slice` | SIGNOFF OPEN: 27 checks pass; hold -1.4 ps on 2 endpoints open | whole run at 2cac5fd, `runs/signoff/mtc_slice.txt` at the tag |
| `mtc_slice`, release bars | SIGNOFF FAIL: 28 pass; slack fails, since the bars allow nothing open | `signoff run signoff/mtc_slice.toml --release` at 2cac5fd |
| `mtc_top` | SIGNOFF FAIL: 24 checks pass; slack, clocks and ir open; levels fails, since it was judged while the slice's own run had emptied its folder, and run alone afterwards it reads the slice's release bars' run, which says FAIL (the slice's whole run says OPEN); drc not run | run of every check but drc at 2cac5fd, `runs/signoff/mtc_top.txt` at the tag |
| `mtc_top`, release bars | not run: the release bars include DRC, which was not run on the top (see Status) | - |

Misses at the release: the slice's hold (-1.4 ps on 2 endpoints); the top's
setup (-55.2 ps on 68 endpoints), hold (-7.8 ps on 59 input registers at
FF), port registers (1,266 of 5,225 over at SS), static drop (2.21% VDD,
3.08% VSS against 2%) and the minimum period at the slices' clock pins
(-7.4 ps); levels, which needs a slice run that says PASS; the top's DRC not run. `make handoff` built and read
back all 19 views from these layouts; `make flat-timing` gave the
per-instance table (`runs/flat-timing.rst`, section Layout of 2cac5fd).
