#!/usr/bin/env python3
"""Hold a routed slice to the targets that sign-off does not measure.

From the DEF: utilization, the hold buffers' share of cell area and the SLVT
share of cells. From the flow's table of clock sink latencies: insertion delay
and skew, SRAM clock pins included. Each rule prints one line, PASS or FAIL,
and the script exits with 1 when any rule fails or cannot be checked.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, check_utilization, read_def, read_lefs  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def standard_cells(design, macros, report, rule):
    """Placed standard cells with their areas; None if a master has no LEF."""
    cells = []
    missing = set()
    for name, component in design["components"].items():
        master = component["master"]
        macro = macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        if macro["block"] or master.startswith(PHYSICAL):
            continue
        cells.append((name, master, macro["width"] * macro["height"]))
    if missing:
        report.item(False, rule, f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
        return None
    if not cells:
        report.item(False, rule, "the DEF has no standard cells")
        return None
    return cells


def check_hold_cells(report, design, macros, limit):
    cells = standard_cells(design, macros, report, "hold buffers")
    if cells is None:
        return
    total = sum(area for _, _, area in cells)
    hold = [(name, area) for name, master, area in cells
            if re.match(r"hold\d+$", name) or master.startswith("HB")]
    share = 100.0 * sum(area for _, area in hold) / total
    report.item(share < limit, "hold buffers",
                f"{len(hold)} cells, {sum(area for _, area in hold):.1f} um2, {share:.2f}% of "
                f"{total:.1f} um2 of cells (under {limit}%)")


def check_slvt(report, design, macros, limit):
    cells = standard_cells(design, macros, report, "slvt share")
    if cells is None:
        return
    slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.item(share <= limit, "slvt share",
                f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {limit}%)")


def read_sinks(path):
    """{corner: {pin: (kind, late ps)}} from the flow's clock sink table."""
    sinks = defaultdict(dict)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            sinks[row["corner"]][row["pin"]] = (row["kind"], float(row["late_ps"]))
    return sinks


def check_clock(report, sinks, max_latency, max_skew):
    if not sinks:
        report.item(False, "clock latency", "the table has no clock sinks")
        report.item(False, "clock skew", "the table has no clock sinks")
        return
    for corner, pins in sorted(sinks.items()):
        kinds = {kind for kind, _ in pins.values()}
        if "macro" not in kinds or "register" not in kinds:
            report.item(False, f"clock skew {corner}", "the table lacks registers or SRAM clock pins")
            continue
        latest = max(pins.items(), key=lambda item: item[1][1])
        earliest = min(pins.items(), key=lambda item: item[1][1])
        latency = latest[1][1]
        skew = latency - earliest[1][1]
        report.item(latency <= max_latency, f"clock latency {corner}",
                    f"{latency:.1f} ps at {latest[0]} over {len(pins)} sinks (at most {max_latency})")
        report.item(skew <= max_skew, f"clock skew {corner}",
                    f"{skew:.1f} ps, from {earliest[0]} to {latest[0]} (at most {max_skew})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--clock-sinks", required=True, help="the flow's clock sink table")
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    parser.add_argument("--max-hold-share", type=float, default=7.0, help="percent of cell area")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--max-latency", type=float, required=True, help="clock pin to sink, ps")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps")
    args = parser.parse_args()

    report = Report()
    try:
        _, macros = read_lefs(args.lef)
        design = read_def(args.def_file)
    except OSError as error:
        print(f"FAIL layout: {error}")
        return 1
    check_utilization(report, design, macros, args.utilization, args.tolerance)
    check_hold_cells(report, design, macros, args.max_hold_share)
    check_slvt(report, design, macros, args.max_slvt)
    try:
        sinks = read_sinks(args.clock_sinks)
    except (OSError, KeyError, ValueError) as error:
        report.item(False, "clock latency", f"no clock sink table: {error}")
        report.item(False, "clock skew", f"no clock sink table: {error}")
    else:
        check_clock(report, sinks, args.max_latency, args.max_skew)
    print(f"{'FAIL' if report.failed else 'PASS'} targets: {report.failed} rules missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
