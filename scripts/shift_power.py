#!/usr/bin/env python3
"""Inputs and figures of the power and static IR drop of both levels while shifting.

sources writes each rail's feed points from a sign-off configuration, macros
prints its SRAM estimates, activity turns a SAIF file into the activity of
every net, and table sets the shift runs beside the functional workload of
sign-off. A missing input or report section, or a line that is not read,
ends the script with exit 1.
"""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402
from check_targets import check_ir_sum, read_components  # noqa: E402

LEVELS = ("mtc_slice", "mtc_top")
RAILS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_config(path):
    """A sign-off configuration with the files it includes, tables merged."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    include = config.pop("include", None)
    if include:
        merged = read_config(include)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key] = {**merged[key], **value}
            else:
                merged[key] = value
        return merged
    return config


# feed points and sram estimates

def stripe_widths(path, net):
    """{layer: widest stripe in um} of one special net of a DEF."""
    widths = {}
    units = None
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if re.match(r"\s*SPECIALNETS\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*END\s+SPECIALNETS", line):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            if current != net:
                continue
            for layer, width in re.findall(r"(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE", line):
                widths[layer] = max(widths.get(layer, 0.0), int(width) / units)
    if units is None:
        raise InputError(f"{path} gives no units")
    return widths


def sources(args):
    feeds = read_config(args.config).get("power", {}).get("sources", {})
    if not feeds:
        raise InputError(f"{args.config} gives no [power] sources")
    os.makedirs(args.out, exist_ok=True)
    for net, points in sorted(feeds.items()):
        widths = stripe_widths(args.def_file, net)
        lines = []
        for layer, x, y in points:
            if layer not in widths:
                raise InputError(f"{args.def_file} has no {net} stripe on {layer}")
            lines.append(f"{layer},{x:.3f},{y:.3f},{widths[layer]:.3f}")
        with open(os.path.join(args.out, f"{net}.sources"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{net}: {len(points)} sources, squares of {widths[points[0][0]]:.3f} um on {points[0][0]}")


def macro_estimates(config):
    return read_config(config).get("power", {}).get("macro_mw", {})


def macros(args):
    print(" ".join(f"{name} {mw}" for name, mw in sorted(macro_estimates(args.config).items())))


# activity

SAIF_NET = re.compile(r"\(\s*((?:\\.|[^\s()\\])+)\s+((?:\(\s*T[01XC]\s+\d+\s*\)\s*)+)\)")
SAIF_FIELD = re.compile(r"\(\s*(T[01XC])\s+(\d+)\s*\)")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise InputError("the file ends inside a bracket")


def saif_nets(path, scope):
    """Duration in ns and {net: (T0, T1, TX in ns, TC)} of the nets directly in one scope."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", text)
    if not match or match.group(2) not in TIME_UNITS:
        raise InputError(f"{path} has no timescale")
    tick = int(match.group(1)) * TIME_UNITS[match.group(2)]
    match = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    if not match or not int(match.group(1)):
        raise InputError(f"{path} has no duration")
    duration = int(match.group(1)) * tick

    start, end = 0, len(text)
    for name in scope.split("/"):
        found = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s").search(text, start, end)
        if not found:
            raise InputError(f"{path} has no instance {name} of scope {scope}")
        start, end = found.end(), closing(text, found.start())
    block = re.compile(r"\(NET\b").search(text, start, end)
    inner = re.compile(r"\(INSTANCE\b").search(text, start, end)
    if not block or (inner and inner.start() < block.start()):
        raise InputError(f"{path} has no nets in {scope}")
    body = text[block.end():closing(text, block.start())]

    nets = {}
    for match in SAIF_NET.finditer(body):
        fields = {key: int(value) for key, value in SAIF_FIELD.findall(match.group(2))}
        if "TC" not in fields or "T1" not in fields:
            raise InputError(f"{path}: net {match.group(1)} lacks T1 or TC")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        nets[name] = (fields.get("T0", 0) * tick, fields["T1"] * tick, fields.get("TX", 0) * tick, fields["TC"])
    if not nets:
        raise InputError(f"{path} has no nets in {scope}")
    return duration, nets


def activity(args):
    duration, nets = saif_nets(args.saif, args.scope)
    unknown = 0
    with open(args.out, "w") as handle:
        handle.write("net\tdensity_per_ns\tduty\n")
        for name, (low, high, x_time, toggles) in sorted(nets.items()):
            # A net that is unknown for part of the window is taken at its rate while known.
            known = low + high
            if x_time > 0:
                unknown += 1
            if known <= 0:
                continue
            handle.write(f"{name}\t{toggles / known:.6g}\t{high / known:.6g}\n")
    summary = {"scope": args.scope, "window_ns": duration, "nets": len(nets), "partly_unknown": unknown}
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{args.scope}: {len(nets)} nets over {duration:.1f} ns, {unknown} of them unknown for part of it")


# figures

def read_report_power(path):
    """Internal, switching, leakage and total mW of report_power's total row."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not match:
        raise InputError(f"{path} has no Total row")
    internal, switching, leakage, total = [1000 * float(value) for value in match.groups()]
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total}


def read_annotation(path):
    """Share of pins with an activity, from report_activity_annotation."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total or "unannotated" not in counts:
        raise InputError(f"{path} gives no pin counts")
    return 100.0 * (total - counts["unannotated"]) / total


def read_ir(path):
    """Supply, worst drop and total power of one rail's IR report."""
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for key, label, unit in (("supply", "Supply voltage", "V"), ("drop_v", "Worstcase IR drop", "V"),
                             ("drop_pct", "Percentage drop", "%"), ("power_w", "Total power", "W")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*{unit}\s*$", text, re.M)
        if not match:
            raise InputError(f"{path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_signoff(directory):
    """Power figures in mW of a sign-off report."""
    path = os.path.join(directory, "report.json")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    names = {"total": "power_mw", "internal": "internal_power_mw", "switching": "switching_power_mw",
             "leakage": "leakage_power_mw"}
    missing = [figure for figure in names.values() if figure not in figures]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return {key: float(figures[figure]) for key, figure in names.items()}


def limit_of(config):
    limits = read_config(config).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise InputError(f"{config} and its includes give no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def count_masters(def_file):
    counts = {}
    for master in read_components(def_file)[1].values():
        counts[master] = counts.get(master, 0) + 1
    return counts


def table(args):
    report = Report()
    rows = []
    defs = {"mtc_slice": args.slice_def, "mtc_top": args.top_def}
    configs = {"mtc_slice": args.slice_config, "mtc_top": args.top_config}
    ir_dirs = {}

    for level in LEVELS:
        short = level.split("_")[1]
        limit = limit_of(configs[level])
        counts = count_masters(defs[level])
        signoff_dir = os.path.join(args.signoff, level)

        # the workload, as sign-off measured it
        power = read_signoff(signoff_dir)
        drops = {rail: read_ir(os.path.join(signoff_dir, "ir", f"{rail}.log")) for rail in RAILS}
        estimate = sum(mw * counts.get(name, 0) for name, mw in macro_estimates(configs[level]).items())
        rows.append((level, "func", "workload", power, estimate, None, None, drops))
        ir_dirs[level, "func"] = os.path.join(signoff_dir, "ir")

        # the project's IR set-up on sign-off's own instance powers
        for rail in RAILS:
            own = read_ir(os.path.join(args.runs, f"{short}_func", "ir", f"{rail}.log"))["drop_v"]
            theirs = drops[rail]["drop_v"]
            report.item(abs(own - theirs) <= 0.02 * theirs, f"calibration {level} {rail}",
                        f"{1000 * own:.2f} mV from sign-off's func instance powers, "
                        f"{1000 * theirs:.2f} mV in sign-off's report (within 2%)")

        for pattern in args.patterns:
            run = os.path.join(args.runs, f"{short}_{pattern}")
            power = read_report_power(os.path.join(run, "power", "power.txt"))
            annotated = read_annotation(os.path.join(run, "power", "annotation.txt"))
            with open(os.path.join(run, "activity.json")) as handle:
                window = json.load(handle)
            estimate = args.macro_scale * sum(mw * counts.get(name, 0)
                                              for name, mw in macro_estimates(configs[level]).items())
            power["total"] += estimate
            drops = {rail: read_ir(os.path.join(run, "ir", f"{rail}.log")) for rail in RAILS}
            rows.append((level, "shift", pattern, power, estimate, annotated, window, drops))
            ir_dirs[level, pattern] = os.path.join(run, "ir")
            report.item(annotated >= args.min_annotated, f"activity {level} {pattern}",
                        f"{annotated:.2f}% of pins over {window['window_ns']:.0f} ns, "
                        f"{window['partly_unknown']} of {window['nets']} nets unknown for part of it "
                        f"(at least {args.min_annotated}%)")
            for rail in RAILS:
                drop = drops[rail]
                report.item(drop["drop_pct"] <= limit, f"ir {level} {pattern} {rail}",
                            f"{drop['drop_pct']:.2f}% ({1000 * drop['drop_v']:.2f} mV, "
                            f"{1000 * drop['power_w']:.2f} mW) (at most {limit}%)")

    # both levels added at the slice instances, as the top's targets add them
    instances = sorted(name for name, master in read_components(args.top_def)[1].items()
                       if master == read_components(args.slice_def)[0])
    for mode in ["func"] + args.patterns:
        print(f"{mode}:")
        check_ir_sum(report, list(RAILS), ir_dirs["mtc_slice", mode], ir_dirs["mtc_top", mode],
                     instances, args.max_ir_sum)

    print()
    head = ("level", "mode", "activity", "total mW", "internal mW", "switching mW", "leakage mW",
            "SRAM estimate mW", "pins annotated", "IR VDD", "IR VSS")
    print("  ".join(f"{name:>14}" for name in head))
    for level, mode, pattern, power, estimate, annotated, window, drops in rows:
        cells = [level, mode, pattern, f"{power['total']:.2f}", f"{power['internal']:.2f}",
                 f"{power['switching']:.2f}", f"{power['leakage']:.3f}", f"{estimate:.2f}",
                 "-" if annotated is None else f"{annotated:.2f}%"]
        cells += [f"{drops[rail]['drop_pct']:.2f}%" for rail in RAILS]
        print("  ".join(f"{cell:>14}" for cell in cells))
    print()
    if report.failed:
        print(f"SHIFT POWER FAIL: {report.failed} items failed")
        return 1
    print("SHIFT POWER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("sources", help="feed points of each rail from a sign-off configuration")
    first.add_argument("config")
    first.add_argument("def_file", help="the layout, for the stripe widths")
    first.add_argument("--out", required=True)
    second = commands.add_parser("macros", help="SRAM estimates of a sign-off configuration, name and mW")
    second.add_argument("config")
    third = commands.add_parser("activity", help="net activity from a SAIF file")
    third.add_argument("saif")
    third.add_argument("--scope", required=True, help="instance path of the design, with / between names")
    third.add_argument("--out", required=True)
    fourth = commands.add_parser("table", help="shift runs beside sign-off's workload")
    fourth.add_argument("--runs", required=True, help="folder of the shift runs")
    fourth.add_argument("--signoff", required=True, help="folder of both levels' sign-off runs")
    fourth.add_argument("--patterns", nargs="+", required=True)
    fourth.add_argument("--slice-config", required=True)
    fourth.add_argument("--top-config", required=True)
    fourth.add_argument("--slice-def", required=True)
    fourth.add_argument("--top-def", required=True)
    fourth.add_argument("--macro-scale", type=float, required=True, help="SRAM estimates' share while shifting")
    fourth.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    fourth.add_argument("--max-ir-sum", type=float, default=3.0, help="percent of the supply, both levels")
    args = parser.parse_args()
    commands = {"sources": sources, "macros": macros, "activity": activity, "table": table}
    try:
        return commands[args.command](args) or 0
    except (OSError, InputError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        detail = f"{error.filename}: {error.strerror}" if isinstance(error, OSError) else str(error)
        print(f"SHIFT POWER FAIL: {detail}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
