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

The pictures are the routed top and the final slice of commit 45055dc (run
record `runs/tall-outline.rst`); the layouts of dc2c113 keep that floorplan
and add the clock port's buffer rows at the left edge. The top is
488 x 959.84 um: four pairs of slices (128 x 220 um each) either side of the
210 um spine, the head strip with the traversal ports at the top, the mid
station between pairs 1 and 2, and the foot with the decoder ports at the
bottom.

## Status

Not signed off. Neither level reaches SIGNOFF PASS, and every open item
stands in `signoff/pending` with its figure and reason. The current layouts
are those of dc2c113, whose top ECO stage now ends with a repair on
extracted wires and leaves the mid station's return lane gates unpadded
(`runs/top-eco-repair.rst`). The slice misses hold by 1.4 ps on 2 of 29,898
endpoints and passes every other check (whole run at 8c4a8f7, run again at
1dea678 with the same result; the slice's RTL and scripts are unchanged
since 83488cb). The top, in a run of every check but DRC at dc2c113, meets
hold at every corner and misses setup by 67.0 ps on 158 endpoints
(82.6 ps on 633 at a5bc103); its static drop is 5.75% on VDD against 2%; and 502 of 5,225 port
registers at SS (229 at TT, 176 at FF) sit over 33.3 ps from the mean clock
arrival, where a5bc103 had 17, because the unpadded mid station lanes moved
the mean. Its VSS drop is 4.02%. Routing, levels, goals and record had not ended
when this was committed.

## Results

Figures from the runs named, at the commits given; the runs table is
`runs/runs.rst`, the recorded sign-off figures `runs/signoff.csv`, and
excerpts of the whole runs `runs/signoff/`. Layout figures are of the
layouts of dc2c113 unless a row names another commit; CI rebuilds them from
that commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained workload, eight slices | at least 3,000 lookups per 1,000 cycles | 3,610 | bench `test=workload`, slice sign-off, 8c4a8f7 |
| sustained workload, four slices | at least 2,500 | 2,606 | `scripts/four_slice.sh`, da35fdb |
| hit latency without contention | at most 12 cycles | 10 | bench `test=latency`, slice sign-off, 8c4a8f7 |
| slice setup, SS, both modes | no negative slack | +0.1 ps | slice sign-off, 8c4a8f7 |
| slice hold, all corners, both modes | no negative slack | -1.4 ps at SS on 2 endpoints (open) | slice sign-off, 8c4a8f7 |
| top setup, SS | no negative slack | -67.0 ps on 158 endpoints, 2.40 ns in all (open) | top sign-off, dc2c113 |
| top hold, all corners, both modes | no negative slack | +6.8 ps at FF | top sign-off, dc2c113 |
| top slew and load | 320 ps | met | top sign-off, dc2c113 |
| port registers within 5% of the period of the mean clock | sign-off's bar | 502 of 5,225 over at SS, 229 at TT, 176 at FF, up to 43.1 ps (17 at TT and FF at a5bc103) (open) | top sign-off, dc2c113 |
| router markers | none | 0 at both levels | flow, dc2c113 |
| clock insertion, port to every flop and SRAM pin | at most 650 ps | 622.4 ps (572.3 ps at 45055dc) | `make flat-timing`, dc2c113 |
| skew within a slice, SRAM pins included | at most 60 ps | 42.9 ps | `make flat-timing`, dc2c113 |
| skew across the block | at most 120 ps | 111.6 ps (95.4 ps at a5bc103) | `make flat-timing`, dc2c113 |
| hold buffers | under 7% of cell area | top's own cells 0.81%, slice copies 2.64% | `make top-scripts`, dc2c113 |
| SLVT share | at most 35% of cells | top's own cells 33.0% after the ECO swap, slice copies 22.9% | `make top-scripts`, dc2c113 |
| static IR drop, slice | at most 1.0% | 0.92% VDD, 0.91% VSS | slice sign-off, 8c4a8f7 |
| static IR drop, top | at most 2% | 5.75% VDD, 4.02% VSS (open) | top sign-off, dc2c113 |
| static IR drop, slice and top added | at most 3% | not measured at this commit | `make top-scripts`, 45055dc |
| static IR drop while shifting at 100 MHz, random fill | the limits above | slice 0.08% on each rail, top 0.69% VDD and 0.72% VSS (layouts of 4355334 and 9ddbae6, typical corner) | `make shift-power`, f5bb692 |
| outline | about twice as tall as wide, at most 480,000 um2 | 488 x 959.84 um, 1.97, 468,402 um2 | `make top-check`, 45055dc |
| slice utilization | 62% | 63.7% | `make slice-scripts`, 45055dc |
| line and branch coverage | at least 90% | 100% and 100% | slice and top sign-off, 8c4a8f7 and a5bc103 |
| mutants caught | 85% of 30, 70% of 20 in control | all but one equivalent survivor at the top (19 of 20 in control) | sign-off `mutants`, da35fdb |
| cells, slice | 70,000 limit | 38,931 synthesized, 55,140 routed | slice flow, 45055dc |
| cells, top | 70,000 limit | 48,642 synthesized, 153,692 routed | top flow, 45055dc |

Closed: the specification, interface, models, review table and integration
notes; the RTL at full size with `NUM_SLICES` 8 (builds at 4); the bench's 12
runs, which pass in the two-state and four-state simulators and cover every
line and branch of both levels; the mutants of both levels, with one
survivor at the top that is equivalent (a lane clock gate's enable stuck at
1 only clocks a register whose output no slice reads in those cycles,
`runs/mutants.rst`); the floorplan of the tall outline with its ratio and
channel checks; clock insertion and both skew limits in flat timing; global
routing with no overflow and detailed routing with no marker at both levels;
every sign-off check of the slice but hold; and of the top at dc2c113:
hold at every corner in both modes, placement, grid, equivalence, crossings,
power, the constraint check with the clock port driven by the port limits'
BUFx2, slew and load, exceptions, corners, parasitics, macros, the 24
gate-level runs, mutants and LVS (routing passed at 45055dc and had not
finished at a5bc103 or at this commit).

Open, each with its figure in `signoff/pending`:

- Slice hold: -1.4 ps at SS on 2 input registers that the ECO clocks later
  to meet setup. An input's window between its setup share and the spine's
  hold budget is about 22 ps, and the lag buffer moves a register by about
  20 ps; three attempts each left a few endpoints within 1.5 ps outside it.
- Top setup: -67.0 ps at SS on 158 endpoints (2.40 ns). The worst are the
  enable of the foot's BVH clock gate and the miss credit counter behind
  `miss_ready`, the enables of two mid station lane gates launched in the
  head, and request lanes into the top pair of slices; 77 return lane bits
  into the head still miss, by up to 35.7 ps. The slices' minimum period
  reads -7.4 ps under the top's clock slew. The router's extraction reads
  about 9% less capacitance on the long lanes than sign-off's, so the flow
  sees these paths about 40 ps better than sign-off does.
- Top clock tree: the upper pairs' slice pins are clocked about 30 ps after
  the lower pairs', because the trunk's upper nets were routed on M5 and M3
  (`runs/top-clock-port.rst`); insertion is 622.4 ps flat, 2.4 ps over the
  layout budget of 620 ps and within the 650 ps limit.
- Top clocks: 502 of 5,225 port registers over the 33.3 ps limit around the
  mean clock arrival at SS, 229 at TT and 176 at FF, up to 43.1 ps (17 at
  TT and FF at a5bc103). The mid station's unpadded lanes moved the mean of
  all registers earlier, away from the head's late port registers.
- Top IR drop: 5.75% on VDD and 4.02% on VSS against 2% (6.18% and 4.05%
  at 45055dc). The solver ties each slice's current to all of its supply
  pin shapes, so a slice acts as one node; drawn at its 408 crossings
  instead (`scripts/ir_estimate.sh --spread`) the drop is 9.85% and
  10.08%, worst at the slices' outer straps, whose M7 straps end short of
  the nearest M8 strap. M8 straps at the slices' edges were not tried.
- Top DRC was not run on these layouts (it took most of the earlier whole runs).
- The scan shift power (`make shift-power`) and `make handoff` were not
  rerun on the layouts of dc2c113.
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
KLayout and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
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
passed in 84 minutes on a clean clone with an empty HOME; the commits after
it add the bench's second bad case (`make bench-bad-double`, passed
locally), the four-state bench's seeds and records.
`make signoff` rebuilds every level from a clean checkout to GDS and runs
the whole sign-off and the project's scripts; it runs outside CI. `make
model` runs the Murphi models and the performance model.

## Release 1.0

Release 1.0 is not signed off. Its layouts are those of dc2c113, built from
a clean state by `make top-gds`; the slice's layout is unchanged since
83488cb.

| level | verdict | run |
|---|---|---|
| `mtc_slice` | SIGNOFF OPEN: 27 checks pass, hold -1.4 ps on 2 endpoints open | whole runs at 8c4a8f7 and 1dea678, `runs/signoff/mtc_slice.txt` |
| `mtc_top` | no verdict yet: open slack, clocks and ir, 22 checks passed (sdc 23 of 23, LVS 7 of 7 and electrical among them); routing, levels, goals and record had not ended at this commit; drc not run | run of every check but drc at dc2c113, `runs/signoff/mtc_top.txt` |

`make handoff` built and read back all 19 views from the layouts of a5bc103
and was not rerun on dc2c113; `make flat-timing` gave the per-instance table
(`runs/flat-timing.rst`, section Layout of dc2c113). The release bars (`signoff run --release`) were
not run for either level: both have open items, which the bars do not
allow.
