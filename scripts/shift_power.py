#!/usr/bin/env python3
"""Inputs and table of the power and static IR drop of both levels, in func and while shifting."""

import argparse
import glob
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
BLOCK = "mtc_slice"


class InputError(Exception):
    pass


class Notes(Report):
    """Items that are shown and not judged."""

    def item(self, ok, name, detail):
        print(f"INFO {name}: {detail}")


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


# feed points

def stripes(path, net):
    """[(layer, width, x0, y0, x1, y1)] in um of the stripes of one special net of a DEF."""
    found = []
    units = None
    inside = False
    current = None
    shape = re.compile(r"(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                       r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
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
            for layer, width, x0, y0, x1, y1 in shape.findall(line):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                found.append((layer, int(width) / units, *(int(value) / units for value in (x0, y0, x1, y1))))
    if units is None:
        raise InputError(f"{path} gives no units")
    return found


def on_stripe(layer, x, y, shapes):
    for shape_layer, width, x0, y0, x1, y1 in shapes:
        half = width / 2
        if (shape_layer == layer and min(x0, x1) - half <= x <= max(x0, x1) + half
                and min(y0, y1) - half <= y <= max(y0, y1) + half):
            return True
    return False


def sources(args):
    """Feed points that lie on their net's stripes, each a square of the stripe's width.

    A point off every stripe of its net feeds nothing in the layout, so it is
    left out and counted in the output and in off_stripes.txt.
    """
    feeds = read_config(args.config).get("power", {}).get("sources", {})
    if not feeds:
        raise InputError(f"{args.config} gives no [power] sources")
    os.makedirs(args.out, exist_ok=True)
    off = []
    for net, points in sorted(feeds.items()):
        shapes = stripes(args.def_file, net)
        widths = {}
        for layer, width, *_ in shapes:
            widths[layer] = max(widths.get(layer, 0.0), width)
        lines = []
        for layer, x, y in points:
            if layer not in widths:
                raise InputError(f"{args.def_file} has no {net} stripe on {layer}")
            if not on_stripe(layer, x, y, shapes):
                off.append(f"{net} {layer} {x:.3f} {y:.3f}")
                continue
            lines.append(f"{layer},{x:.3f},{y:.3f},{widths[layer]:.3f}")
        if not lines:
            raise InputError(f"no {net} source of {args.config} lies on a {net} stripe of {args.def_file}")
        with open(os.path.join(args.out, f"{net}.sources"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        left = len(points) - len(lines)
        print(f"{net}: {len(lines)} of {len(points)} sources on its stripes, squares of "
              f"{widths[points[0][0]]:.3f} um on {points[0][0]}" + (f", {left} off them left out" if left else ""))
    with open(os.path.join(args.out, "off_stripes.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in off))


# sram estimates and slices

def macro_estimates(config):
    return read_config(config).get("power", {}).get("macro_mw", {})


def macros(args):
    print(" ".join(f"{name} {mw * args.scale:.6g}" for name, mw in sorted(macro_estimates(args.config).items())))


def block_power(args):
    print(f"{BLOCK} {level_power(args.run, args.config, args.def_file, args.scale)['total']:.6g}")


# the workload on the netlists

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def modules_of(path):
    with open(path, errors="replace") as handle:
        return set(MODULE.findall(handle.read()))


def bench(args):
    """Files of the testbench's workload run on the netlists of a scan run's file list."""
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.shift_files) as handle:
        netlist_files = [line.strip() for line in handle if line.strip()]
    netlist_files = [path for path in netlist_files if not path.endswith(f"/{args.skip}.sv")]
    defined = set()
    for path in netlist_files:
        defined |= modules_of(path)

    bench = design["bench"]
    lines = [f"+incdir+{path}" for path in design["inc"] + bench["inc"]]
    lines += [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    lines += netlist_files
    kept = []
    for path in design["files"] + sorted(glob.glob("tb/cells/*.sv")) + bench["files"]:
        found = modules_of(path)
        if found and found <= defined:
            continue
        if found & defined:
            raise InputError(f"{path} defines {', '.join(sorted(found & defined))} beside other modules")
        defined |= found
        kept.append(os.path.abspath(path))
    lines += kept

    runs = [run for run in bench["plusargs"] if "workload" in run]
    if not runs:
        raise InputError(f"{args.design} has no workload run")
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "top.txt"), "w") as handle:
        handle.write(bench["top"] + "\n")
    with open(os.path.join(args.out, "run.txt"), "w") as handle:
        handle.write(f"{runs[0]} +period_ns={period}\n")
    print(f"workload: {runs[0]} at {period} ns, {len(netlist_files)} netlist and cell files, {len(kept)} others")


# activity

SAIF_NET = re.compile(r"\(\s*((?:\\.|[^\s()\\])+)\s+((?:\(\s*T[01XCIGB]\s+\d+\s*\)\s*)+)\)")
SAIF_FIELD = re.compile(r"\(\s*(T[01XCIGB])\s+(\d+)\s*\)")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_nets(path, scope):
    """Duration in ns and {net: (T0, T1, TX in ns, TC)} of the nets directly in one scope.

    The file is read a line at a time: each net stands on one line, and each
    INSTANCE and NET group opens on a line of its own.
    """
    target = scope.split("/")
    tick = duration = None
    nets = {}
    found = False
    depth = 0
    instances = []
    net_group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            bare = re.sub(r"\\.", "", line) if "\\" in line else line
            if tick is None:
                match = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", line)
                if match and match.group(2) in TIME_UNITS:
                    tick = int(match.group(1)) * TIME_UNITS[match.group(2)]
            if duration is None:
                match = re.match(r"\s*\(DURATION\s+(\d+)\s*\)", line)
                if match:
                    duration = int(match.group(1))
            match = re.match(r"\s*\(INSTANCE\s+((?:\\.|[^\s()\\])+)", line)
            if match:
                instances.append((depth, unescape(match.group(1))))
            inside = net_group is not None and [name for _, name in instances] == target
            if re.match(r"\s*\(NET\b", line):
                net_group = depth
                inside = False
                found |= [name for _, name in instances] == target
            elif inside and depth == net_group + 1:
                match = SAIF_NET.fullmatch(line.strip())
                if match:
                    fields = {key: int(value) for key, value in SAIF_FIELD.findall(match.group(2))}
                    if "TC" not in fields or "T1" not in fields:
                        raise InputError(f"{path}:{number}: net {match.group(1)} lacks T1 or TC")
                    nets[unescape(match.group(1))] = (fields.get("T0", 0), fields["T1"], fields.get("TX", 0),
                                                      fields["TC"])
                elif line.strip() != ")":
                    raise InputError(f"{path}:{number}: unread line in the nets of {scope}: {line.strip()[:60]}")
            depth += bare.count("(") - bare.count(")")
            if net_group is not None and depth <= net_group:
                net_group = None
            while instances and instances[-1][0] >= depth:
                instances.pop()
    if depth != 0:
        raise InputError(f"{path} ends inside a bracket")
    if tick is None:
        raise InputError(f"{path} has no timescale")
    if not duration:
        raise InputError(f"{path} has no duration")
    if not found or not nets:
        raise InputError(f"{path} has no nets in {scope}")
    return duration * tick, {name: (low * tick, high * tick, unknown * tick, toggles)
                             for name, (low, high, unknown, toggles) in nets.items()}


def activity(args):
    duration, nets = saif_nets(args.saif, args.scope)
    unknown = 0
    rates = []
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
            rates.append(toggles / known * args.period)
    toggles = sum(rates) / len(rates) if rates else 0.0
    summary = {"scope": args.scope, "window_ns": duration, "nets": len(nets), "partly_unknown": unknown,
               "period_ns": args.period, "toggles_per_cycle": toggles}
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{args.scope}: {len(nets)} nets over {duration:.1f} ns, {unknown} of them unknown for part of it, "
          f"{toggles:.3f} toggles a net a cycle")


# figures

GROUPS = ("internal", "switching", "leakage", "total")


def read_report_power(path):
    """Internal, switching, leakage and total mW of report_power's total row."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not match:
        raise InputError(f"{path} has no Total row")
    return dict(zip(GROUPS, (1000 * float(value) for value in match.groups())))


def read_instances(path, master):
    """mW of each group over the instances of one master."""
    sums = dict.fromkeys(GROUPS, 0.0)
    count = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise InputError(f"{path} has no instance table header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}: unread line '{line.strip()}'")
            if fields[1] != master:
                continue
            count += 1
            for group, value in zip(GROUPS, fields[2:]):
                sums[group] += 1000 * float(value)
    return count, sums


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


def level_power(run, config, def_file, scale, block=None):
    """mW of one level's run: its own cells and SRAM estimates, and each slice at its own run's total."""
    power = read_report_power(os.path.join(run, "power", "power.txt"))
    counts = count_masters(def_file)
    sram = scale * sum(mw * counts.get(name, 0) for name, mw in macro_estimates(config).items())
    own = dict(power)
    blocks = 0.0
    if block is not None:
        count, liberty = read_instances(os.path.join(run, "power", "instances.tsv"), BLOCK)
        if count != counts.get(BLOCK, 0):
            raise InputError(f"{run}: {count} {BLOCK} instances in the power table, {counts.get(BLOCK, 0)} in the layout")
        for group in GROUPS:
            own[group] -= liberty[group]
        blocks = count * block["total"]
    own["sram"] = sram
    own["own"] = own["total"] + sram
    own["blocks"] = blocks
    own["total"] = own["own"] + blocks
    return own


def table(args):
    report = Report()
    notes = Notes()
    rows = []
    defs = {"mtc_slice": args.slice_def, "mtc_top": args.top_def}
    configs = {"mtc_slice": args.slice_config, "mtc_top": args.top_config}
    shift_modes = [mode for mode in args.modes if mode != "func"]
    ir_dirs = {}

    for level in LEVELS:
        short = level.split("_")[1]
        limit = limit_of(configs[level])
        with open(os.path.join(args.runs, short, "sources", "off_stripes.txt")) as handle:
            off = [line.split() for line in handle if line.strip()]
        for net in RAILS:
            points = [point for point in off if point[0] == net]
            if points:
                notes.item(False, f"sources {level} {net}", f"{len(points)} feed points off every {net} stripe left "
                           f"out, such as {' '.join(points[0][1:])}")
        for mode in args.modes:
            run = os.path.join(args.runs, f"{short}_{mode}")
            scale = 1.0 if mode == "func" else args.macro_scale
            block = None
            if level == "mtc_top":
                block = next(row[3] for row in rows if row[0] == "mtc_slice" and row[1] == mode)
            power = level_power(run, configs[level], defs[level], scale, block)
            annotated = read_annotation(os.path.join(run, "power", "annotation.txt"))
            with open(os.path.join(run, "activity.json")) as handle:
                window = json.load(handle)
            drops = {rail: read_ir(os.path.join(run, "ir", f"{rail}.log")) for rail in RAILS}
            rows.append((level, mode, window, power, annotated, drops))
            ir_dirs[level, mode] = os.path.join(run, "ir")

            report.item(annotated >= args.min_annotated, f"activity {level} {mode}",
                        f"{annotated:.2f}% of pins over {window['window_ns']:.0f} ns, "
                        f"{window['partly_unknown']} of {window['nets']} nets unknown for part of it "
                        f"(at least {args.min_annotated}%)")
            judge = report if mode in shift_modes else notes
            for rail in RAILS:
                drop = drops[rail]
                judge.item(drop["drop_pct"] <= limit, f"ir {level} {mode} {rail}",
                           f"{drop['drop_pct']:.2f}% ({1000 * drop['drop_v']:.2f} mV at "
                           f"{1000 * drop['power_w']:.2f} mW) (at most {limit}%)")

    # both levels added at the slice instances, as the top's targets add them
    slice_name = read_components(args.slice_def)[0]
    instances = sorted(name for name, master in read_components(args.top_def)[1].items() if master == slice_name)
    for mode in args.modes:
        print(f"{mode}:")
        check_ir_sum(report if mode in shift_modes else notes, list(RAILS), ir_dirs["mtc_slice", mode],
                     ir_dirs["mtc_top", mode], instances, args.max_ir_sum)

    print()
    head = ("level", "mode", "toggles", "total mW", "own mW", "internal", "switching", "leakage", "SRAM est.",
            "annotated", "IR VDD", "IR VSS")
    widths = (10, 12, 8, 9, 8, 9, 10, 8, 10, 10, 7, 7)
    print("  ".join(f"{name:>{width}}" for name, width in zip(head, widths)))
    for level, mode, window, power, annotated, drops in rows:
        cells = [level, mode, f"{window['toggles_per_cycle']:.3f}", f"{power['total']:.2f}", f"{power['own']:.2f}",
                 f"{power['internal']:.2f}", f"{power['switching']:.2f}", f"{power['leakage']:.3f}",
                 f"{power['sram']:.2f}", f"{annotated:.2f}%"]
        cells += [f"{drops[rail]['drop_pct']:.2f}%" for rail in RAILS]
        print("  ".join(f"{cell:>{width}}" for cell, width in zip(cells, widths)))
    print()
    if report.failed:
        print(f"SHIFT POWER FAIL: {report.failed} items failed")
        return 1
    print("SHIFT POWER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources", help="feed points of each rail from a sign-off configuration")
    command.add_argument("config")
    command.add_argument("def_file", help="the layout, for the stripe widths")
    command.add_argument("--out", required=True)
    command = commands.add_parser("macros", help="SRAM estimates of a sign-off configuration, master and mW")
    command.add_argument("config")
    command.add_argument("--scale", type=float, required=True, help="share of the estimates")
    command = commands.add_parser("block", help="a slice run's total, master and mW")
    command.add_argument("run")
    command.add_argument("--config", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--scale", type=float, required=True, help="share of the SRAM estimates")
    command = commands.add_parser("bench", help="files of the workload run on a scan run's netlists")
    command.add_argument("--design", required=True)
    command.add_argument("--shift-files", required=True, help="files.f of a scan run")
    command.add_argument("--skip", default="scan_shift_tb", help="the scan run's testbench")
    command.add_argument("--out", required=True)
    command = commands.add_parser("activity", help="net activity from a SAIF file")
    command.add_argument("saif")
    command.add_argument("--scope", required=True, help="instance path of the design, with / between names")
    command.add_argument("--period", type=float, required=True, help="clock period in ns")
    command.add_argument("--out", required=True)
    command = commands.add_parser("table", help="func and shift runs of both levels")
    command.add_argument("--runs", required=True, help="folder of the runs")
    command.add_argument("--modes", nargs="+", required=True, help="func and the shift patterns")
    command.add_argument("--slice-config", required=True)
    command.add_argument("--top-config", required=True)
    command.add_argument("--slice-def", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--macro-scale", type=float, required=True, help="SRAM estimates' share while shifting")
    command.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    command.add_argument("--max-ir-sum", type=float, default=3.0, help="percent of the supply, both levels")
    args = parser.parse_args()
    commands = {"sources": sources, "macros": macros, "block": block_power,
                "bench": bench, "activity": activity, "table": table}
    try:
        return commands[args.command](args) or 0
    except (OSError, InputError, KeyError, ValueError, StopIteration, tomllib.TOMLDecodeError) as error:
        if isinstance(error, OSError):
            detail = f"{error.filename}: {error.strerror}"
        elif isinstance(error, StopIteration):
            detail = "the top's run has no slice run of the same mode"
        else:
            detail = str(error)
        print(f"SHIFT POWER FAIL: {detail}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
