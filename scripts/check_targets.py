#!/usr/bin/env python3
"""Hold a routed slice, or the routed top with its slices, to the targets that sign-off does not measure.

Each rule prints one line, PASS or FAIL, and the script exits with 1 when any
rule fails or cannot be checked.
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


def read_components(path):
    """Design name and {instance: master} of a DEF, read no further than its components."""
    design = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                design = match.group(1)
            if re.match(r"\s*COMPONENTS\s+\d+", line):
                break
        else:
            raise ValueError(f"{path} has no COMPONENTS section")
        components = {}
        entry = ""
        for line in handle:
            if re.match(r"\s*END\s+COMPONENTS", line):
                return design, components
            entry += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
            entry = ""
    raise ValueError(f"{path} ends inside its COMPONENTS section")


def standard_cells(components, macros, report, rule, skip=()):
    """Standard cells of {instance: master} with their areas; None if a master has no LEF."""
    cells = []
    missing = set()
    for name, master in components.items():
        if master in skip:
            continue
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


# Hold repair names its buffers hold<N>, whatever their master. The HB delay
# cells are barred in every other step and enter only during hold repair,
# where some of them are named rebuffer<N>, so every HB cell counts as well.
def is_hold_cell(name, master):
    return bool(re.match(r"hold\d+$", name)) or master.startswith("HB")


def cell_figures(cells):
    hold = [area for name, master, area in cells if is_hold_cell(name, master)]
    return {
        "cells": len(cells),
        "area": sum(area for _, _, area in cells),
        "hold_cells": len(hold),
        "hold_area": sum(hold),
        "slvt": sum(1 for _, master, _ in cells if master.endswith("_SL")),
    }


def check_hold_cells(report, components, macros, limit):
    cells = standard_cells(components, macros, report, "hold buffers")
    if cells is None:
        return
    figures = cell_figures(cells)
    share = 100.0 * figures["hold_area"] / figures["area"]
    report.item(share < limit, "hold buffers",
                f"{figures['hold_cells']} cells, {figures['hold_area']:.1f} um2, {share:.2f}% of "
                f"{figures['area']:.1f} um2 of cells (under {limit}%)")


def check_slvt(report, components, macros, limit):
    cells = standard_cells(components, macros, report, "slvt share")
    if cells is None:
        return
    figures = cell_figures(cells)
    share = 100.0 * figures["slvt"] / figures["cells"]
    report.item(share <= limit, "slvt share",
                f"{figures['slvt']} of {figures['cells']} cells, {share:.1f}% (at most {limit}%)")


def check_top_cells(report, top, piece, slices, hold_limit, slvt_limit):
    """Hold and SLVT shares of the top's own cells and of the whole block."""
    block = {key: top[key] + slices * piece[key] for key in top}
    for level, figures in (("top", top), ("block", block)):
        share = 100.0 * figures["hold_area"] / figures["area"]
        report.item(share < hold_limit, f"hold buffers {level}",
                    f"{figures['hold_cells']} cells, {figures['hold_area']:.1f} um2, {share:.2f}% of "
                    f"{figures['area']:.1f} um2 of cells (under {hold_limit}%)")
    for level, figures in (("top", top), ("block", block)):
        share = 100.0 * figures["slvt"] / figures["cells"]
        report.item(share <= slvt_limit, f"slvt share {level}",
                    f"{figures['slvt']} of {figures['cells']} cells, {share:.1f}% (at most {slvt_limit}%)")


def read_rail(directory, rail):
    """Supply and {instance: volts} of one rail from the sign-off IR report of one level.

    An instance with several pins on the rail keeps the one farthest from the supply.
    """
    log = os.path.join(directory, f"{rail}.log")
    with open(log) as handle:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
    if not match:
        raise ValueError(f"{log} gives no supply voltage")
    supply = float(match.group(1))
    volts = {}
    table = os.path.join(directory, f"{rail}.voltage.csv")
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle)
        if not {"Instance", "Voltage"} <= set(reader.fieldnames or ()):
            raise ValueError(f"{table} lacks the Instance or Voltage column")
        for row in reader:
            name = row["Instance"].replace("\\", "")
            value = float(row["Voltage"])
            if name not in volts or abs(value - supply) > abs(volts[name] - supply):
                volts[name] = value
    if not volts:
        raise ValueError(f"{table} has no instances")
    return supply, volts


def check_ir_sum(report, rails, slice_dir, top_dir, instances, limit):
    """Worst drop in the slice plus the top's worst drop at a slice instance, per rail."""
    levels = {}
    for level, directory in (("slice", slice_dir), ("top", top_dir)):
        for rail in rails:
            try:
                levels[level, rail] = read_rail(directory, rail)
            except OSError as error:
                levels[level, rail] = f"no IR report of the {level}: {error.filename}: {error.strerror}"
            except ValueError as error:
                levels[level, rail] = f"no IR report of the {level}: {error}"

    # drops are taken against the highest supply, that of the power rail
    supplies = {level: max((levels[level, rail][0] for rail in rails
                            if isinstance(levels[level, rail], tuple)), default=0.0)
                for level in ("slice", "top")}

    for rail in rails:
        slice_pin = None
        if isinstance(levels["slice", rail], tuple) and supplies["slice"] > 0:
            rail_volts, volts = levels["slice", rail]
            slice_pin = max(volts, key=lambda name: abs(volts[name] - rail_volts))
            slice_drop = abs(volts[slice_pin] - rail_volts)
            slice_share = 100.0 * slice_drop / supplies["slice"]

        problems = [levels[level, rail] for level in ("slice", "top") if isinstance(levels[level, rail], str)]
        if problems:
            if slice_pin is not None:
                problems.append(f"the slice alone gives {slice_share:.2f}% at {slice_pin}")
            report.item(False, f"ir sum {rail}", "; ".join(problems))
            continue
        if supplies["slice"] <= 0 or supplies["slice"] != supplies["top"]:
            report.item(False, f"ir sum {rail}",
                        f"supplies of {supplies['slice']} V in the slice and {supplies['top']} V at the top")
            continue
        supply = supplies["slice"]

        rail_volts, volts = levels["top", rail]
        found = [name for name in instances if name in volts]
        if len(found) < len(instances):
            absent = sorted(set(instances) - set(found))
            report.item(False, f"ir sum {rail}",
                        f"the top's report lacks {len(absent)} of {len(instances)} slice instances, such as {absent[0]}")
            continue
        top_pin = max(found, key=lambda name: abs(volts[name] - rail_volts))
        top_drop = abs(volts[top_pin] - rail_volts)

        top_share = 100.0 * top_drop / supply
        report.item(slice_share + top_share <= limit, f"ir sum {rail}",
                    f"{slice_share:.2f}% in the slice at {slice_pin} ({1000 * slice_drop:.1f} mV) and "
                    f"{top_share:.2f}% at {top_pin} ({1000 * top_drop:.1f} mV), "
                    f"{slice_share + top_share:.2f}% of {supply} V (at most {limit}%)")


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


def check_slice(report, args, macros):
    try:
        design = read_def(args.def_file)
    except OSError as error:
        report.item(False, "layout", str(error))
        return
    components = {name: component["master"] for name, component in design["components"].items()}
    check_utilization(report, design, macros, args.utilization, args.tolerance)
    check_hold_cells(report, components, macros, args.max_hold_share)
    check_slvt(report, components, macros, args.max_slvt)
    try:
        sinks = read_sinks(args.clock_sinks)
    except (OSError, KeyError, ValueError) as error:
        report.item(False, "clock latency", f"no clock sink table: {error}")
        report.item(False, "clock skew", f"no clock sink table: {error}")
    else:
        check_clock(report, sinks, args.max_latency, args.max_skew)


def check_top(report, args, macros):
    try:
        _, top = read_components(args.def_file)
        slice_name, piece = read_components(args.slice_def)
    except (OSError, ValueError) as error:
        detail = f"{error.filename}: {error.strerror}" if isinstance(error, OSError) else str(error)
        report.item(False, "layout", detail)
        report.item(False, "ir sum", "no slice instances without the layouts")
        return
    instances = sorted(name for name, master in top.items() if master == slice_name)
    if not instances:
        report.item(False, "layout", f"the top has no instance of {slice_name}")
        report.item(False, "ir sum", "no slice instances in the top")
        return
    print(f"top: {len(instances)} instances of {slice_name}, counted as {args.slice_def}")

    top_cells = standard_cells(top, macros, report, "top cells", skip={slice_name})
    slice_cells = standard_cells(piece, macros, report, "slice cells")
    if top_cells is not None and slice_cells is not None:
        check_top_cells(report, cell_figures(top_cells), cell_figures(slice_cells), len(instances),
                        args.max_hold_share, args.max_slvt)
    check_ir_sum(report, args.rails, args.slice_ir, args.top_ir, instances, args.max_ir_sum)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the slice's DEF, or the top's with --slice-def")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--max-hold-share", type=float, default=7.0, help="percent of cell area")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of cells")

    slice_group = parser.add_argument_group("slice")
    slice_group.add_argument("--clock-sinks", help="the flow's clock sink table")
    slice_group.add_argument("--utilization", type=float, default=62.0)
    slice_group.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    slice_group.add_argument("--max-latency", type=float, help="clock pin to sink, ps")
    slice_group.add_argument("--max-skew", type=float, default=60.0, help="ps")

    top_group = parser.add_argument_group("top")
    top_group.add_argument("--slice-def", help="the slice's DEF, counted for each of its instances in the top")
    top_group.add_argument("--slice-ir", help="the slice's sign-off IR folder")
    top_group.add_argument("--top-ir", help="the top's sign-off IR folder")
    top_group.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    top_group.add_argument("--max-ir-sum", type=float, default=3.0, help="percent of the supply, both levels")
    args = parser.parse_args()
    if args.slice_def and not (args.slice_ir and args.top_ir):
        parser.error("the top needs --slice-ir and --top-ir")
    if not args.slice_def and not (args.clock_sinks and args.max_latency is not None):
        parser.error("the slice needs --clock-sinks and --max-latency")

    report = Report()
    try:
        _, macros = read_lefs(args.lef)
    except OSError as error:
        print(f"FAIL layout: {error}")
        return 1
    if args.slice_def:
        check_top(report, args, macros)
    else:
        check_slice(report, args, macros)
    print(f"{'FAIL' if report.failed else 'PASS'} targets: {report.failed} rules missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
