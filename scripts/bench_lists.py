#!/usr/bin/env python3
import glob
import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bench_lists.py DESIGN.json OUT_DIR")

design = json.load(open(sys.argv[1]))
bench = design["bench"]
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# the kit's clock gate comes from tb/cells, which the sign-off command replaces with its own cells
lines = [f"+incdir+{path}" for path in design["inc"] + bench["inc"]]
lines += [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
lines += design["files"] + sorted(glob.glob("tb/cells/*.sv")) + bench["files"]
(out / "files.f").write_text("\n".join(lines) + "\n")

# every run gets the first clock's period last, as the sign-off bench check adds it
period = design["clocks"][0]["period_ns"]
runs = [f"{args} +period_ns={period}" for args in bench["plusargs"]]
if not runs:
    sys.exit(f"{sys.argv[1]}: the bench has no runs")
(out / "runs.txt").write_text("".join(run + "\n" for run in runs))
(out / "top.txt").write_text(bench["top"] + "\n")
