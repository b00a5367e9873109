# Herse-MTC

Herse-MTC is the micromesh tessellation cache of one ray-tracing core: it keeps
decoded displaced-micromesh subtriangle blocks (15 vertices of three FP16
coordinates in a 768-bit line) so that rays revisiting a patch skip the
decoder. Four traversal ports look up 36-bit keys, misses go to the micromesh
decoder and fills come back from it. It is built in ASAP7 at 1.50 GHz as eight
mirrored slice partitions (`mtc_slice`, 4 tag and 6 data SRAMs each, 80 SRAMs)
around a spine that is the top level (`mtc_top`).

![placed mtc_top](runs/pictures/mtc_top_placed.png)

## Status

This repository is not signed off. See [Results](#results) for what is met and
what is open, and `signoff/pending` and `tb/pending` for every open item with
its figure and reason.

## Results

Figures from commit `(filled in at landing)`; each names the run that made it.

| target | limit | measured | run |
|---|---|---|---|

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, models, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench, SRAM models, open bench items |
| `model/` | Murphi models, Python reference and performance models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock and routing scripts of both levels |
| `tools/` | the tool layer: commands of synthesis, place and route, simulation and equivalence; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | runs table, run records and layout pictures |

## Tools

The build needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Yosys, Verilator, KLayout and Python 3. `build/` is the build folder;
it may be a link to a folder elsewhere.

## Test

The test command, which CI runs:

    make ci

`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off and the project's scripts; it runs outside CI.
