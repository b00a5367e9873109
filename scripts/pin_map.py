#!/usr/bin/env python3
"""Write the pin map of a DEF of the top as reStructuredText tables."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter, defaultdict

EDGES = ("top", "bottom", "left", "right")
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class DefError(Exception):
    pass


def sections(path, names):
    """Yield (section, line number, line) for the lines inside the named sections."""
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in names:
                current = words[0]
                yield current, number, line
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is not None:
                yield current, number, line
            elif words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                yield words[0], number, line
    if current is not None:
        raise DefError(f"{path}: section {current} has no END")


def parse_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise DefError(f"{where}: unread point '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens, where):
    """One pin statement, without its closing semicolon."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: unread pin statement '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: unread item '{tokens[index]}' in pin {pin['name']}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            x0, y0, index = parse_point(tokens, index, where)
            x1, y1, index = parse_point(tokens, index, where)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"{where}: pin {pin['name']} is placed before it has a shape")
            x, y, index = parse_point(tokens, index, where)
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ORIENTS:
                raise DefError(f"{where}: unread orientation '{orient}' of pin {pin['name']}")
            port["place"] = (x, y, orient)
            index += 1
        else:
            raise DefError(f"{where}: unread item '+ {keyword}' in pin {pin['name']}")
    return pin


def read_def(path, strap_layers, masters):
    design = None
    units = None
    die = None
    declared = None
    pins = []
    statement = []
    statement_line = 0
    straps = []
    macros = []
    net = None
    seen = set()
    for section, number, line in sections(path, ("PINS", "SPECIALNETS", "COMPONENTS")):
        where = f"{path}:{number}"
        words = line.split()
        seen.add(section)
        if section == "DESIGN":
            design = words[1]
        elif section == "UNITS":
            units = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise DefError(f"{where}: only a rectangular die is read")
            die = tuple(numbers)
        elif section == "PINS":
            if words[0] == "PINS":
                declared = int(words[1])
                continue
            if not statement:
                statement_line = number
            statement.extend(line.replace(";", " ; ").split())
            while ";" in statement:
                end = statement.index(";")
                pins.append(parse_pin(statement[:end], f"{path}:{statement_line}"))
                statement = statement[end + 1:]
                statement_line = number
        elif section == "SPECIALNETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                              r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
            if match and match.group(1) in strap_layers:
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                straps.append((net, match.group(1), int(match.group(2)), x0, y0, x1, y1))
        elif section == "COMPONENTS" and masters:
            match = COMPONENT.match(line)
            if match and match.group(2) in masters:
                macros.append((match.group(2), match.group(1).replace("\\", ""), int(match.group(4)),
                               int(match.group(5)), match.group(6)))
    if statement:
        raise DefError(f"{path}:{statement_line}: pin statement without its semicolon")
    for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", declared)):
        if value is None:
            raise DefError(f"{path}: no {name}")
    if declared != len(pins):
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return {"design": design, "units": units, "die": die, "pins": pins, "straps": straps, "macros": macros}


def pin_rects(pin, where):
    """Absolute shapes (layer, x0, y0, x1, y1) of every port of a pin."""
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"{where}: pin {pin['name']} is not placed")
        px, py, orient = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [ORIENTS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] + px for corner in corners)
            ys = sorted(corner[1] + py for corner in corners)
            rects.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not rects:
        raise DefError(f"{where}: pin {pin['name']} has no shape")
    return rects


def edge_of(rects, die):
    dx0, dy0, dx1, dy1 = die
    x0 = min(rect[1] for rect in rects)
    y0 = min(rect[2] for rect in rects)
    x1 = max(rect[3] for rect in rects)
    y1 = max(rect[4] for rect in rects)
    touches = [edge for edge, hit in (("left", x0 <= dx0), ("right", x1 >= dx1),
                                      ("bottom", y0 <= dy0), ("top", y1 >= dy1)) if hit]
    return touches, (x0, y0, x1, y1)


def split_name(name):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    """Contiguous runs of bit numbers, highest first, as [a:b] or [a]."""
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(runs))


def port_summary(names):
    buses = defaultdict(list)
    order = []
    for name in names:
        base, bit = split_name(name)
        if base not in buses:
            order.append(base)
        buses[base].append(bit)
    parts = []
    for base in sorted(order):
        bits = buses[base]
        if bits == [None]:
            parts.append(f"``{base}``")
        else:
            parts.append(f"``{base}{bit_ranges(bits)}``")
    return ", ".join(parts)


def assign_groups(signal_pins, groups, lanes):
    """Map each signal pin to exactly one group label."""
    widths = defaultdict(int)
    for pin in signal_pins:
        base, bit = split_name(pin["name"])
        if bit is not None:
            widths[base] = max(widths[base], bit + 1)
    members = defaultdict(list)
    errors = []
    for pin in signal_pins:
        base, bit = split_name(pin["name"])
        labels = [label for label, patterns in groups
                  if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if not labels:
            errors.append(f"pin {pin['name']} is in no group")
            continue
        if len(labels) > 1:
            errors.append(f"pin {pin['name']} is in groups {', '.join(labels)}")
            continue
        label = labels[0]
        if "{}" in label:
            if bit is None or widths[base] % lanes:
                errors.append(f"pin {pin['name']} is no bit of a bus of {lanes} lanes")
                continue
            label = label.replace("{}", str(bit // (widths[base] // lanes)))
        members[label].append(pin)
    return members, errors


def smallest_gap(values):
    values = sorted(values)
    gaps = [b - a for a, b in zip(values, values[1:])]
    return min(gaps) if gaps else None


def microns(value, units):
    return f"{value / units:.3f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def strap_rows(straps, die, units):
    rows = []
    grouped = defaultdict(list)
    for net, layer, width, x0, y0, x1, y1 in straps:
        vertical = x0 == x1
        grouped[(layer, net, vertical)].append((width, x0, y0, x1, y1))
    for (layer, net, vertical), shapes in sorted(grouped.items()):
        extent = (die[3] - die[1]) if vertical else (die[2] - die[0])
        full = [shape for shape in shapes
                if (abs(shape[4] - shape[2]) if vertical else abs(shape[3] - shape[1])) >= extent / 2]
        if not full:
            continue
        positions = sorted({shape[1] if vertical else shape[2] for shape in full})
        gaps = Counter(b - a for a, b in zip(positions, positions[1:]))
        pitch = gaps.most_common(1)[0][0] if gaps else None
        width = Counter(shape[0] for shape in full).most_common(1)[0][0]
        low = min(min(shape[2], shape[4]) if vertical else min(shape[1], shape[3]) for shape in full)
        high = max(max(shape[2], shape[4]) if vertical else max(shape[1], shape[3]) for shape in full)
        axis, along = ("x", "y") if vertical else ("y", "x")
        rows.append([layer, net, "vertical" if vertical else "horizontal", str(len(positions)),
                     microns(width, units), microns(pitch, units) if pitch else "-",
                     f"{axis} {microns(positions[0], units)} to {microns(positions[-1], units)}",
                     f"{along} {microns(low, units)} to {microns(high, units)}",
                     str(len(shapes) - len(full))])
    return rows


def render(layout, members, args, digest):
    units = layout["units"]
    die = layout["die"]
    lines = [f".. Generated by scripts/pin_map.py (make doc-pins) from {args.source} of {layout['design']},",
             f"   built from commit {args.commit} ({args.def_path}, sha256 {digest[:16]}).",
             "   Do not edit; run make doc-pins again.", "",
             ".. pin_map: outline", ""]
    lines.append(f"Die area of ``{layout['design']}`` in the DEF: {microns(die[2] - die[0], units)} x "
                 f"{microns(die[3] - die[1], units)} um, origin at its lower left corner.")
    lines.append("")

    if layout["macros"]:
        rows = [[f"``{name}``", f"``{master}``", microns(x, units), microns(y, units), DEF_ORIENTS[orient]]
                for master, name, x, y, orient in sorted(layout["macros"], key=lambda m: (-m[3], m[2]))]
        header = ["instance", "master", "lower left x (um)", "lower left y (um)", "orientation"]
        lines += list_table("Hardened blocks", header, rows, [34, 14, 14, 14, 24])

    lines += [".. pin_map: pins", ""]
    by_edge = defaultdict(list)
    for label, pins in members.items():
        rects = [(pin, pin_rects(pin, args.def_path)) for pin in pins]
        edges = {edge for pin, pin_rect in rects for edge in edge_of(pin_rect, die)[0]}
        for edge in sorted(edges):
            on_edge = [(pin, pin_rect) for pin, pin_rect in rects if edge in edge_of(pin_rect, die)[0]]
            along = 0 if edge in ("top", "bottom") else 1
            by_layer = defaultdict(list)
            low = None
            high = None
            for pin, pin_rect in on_edge:
                box = edge_of(pin_rect, die)[1]
                centre = (box[along] + box[along + 2]) / 2
                for layer in {rect[0] for rect in pin_rect}:
                    by_layer[layer].append(centre)
                low = box[along] if low is None else min(low, box[along])
                high = box[along + 2] if high is None else max(high, box[along + 2])
            layers = []
            for layer in sorted(by_layer):
                pitch = smallest_gap(by_layer[layer])
                layers.append(f"{layer} {len(by_layer[layer]):,}" +
                              (f" at {microns(pitch, units)}" if pitch is not None else ""))
            by_edge[edge].append((low, [
                label, port_summary([pin["name"] for pin, _ in on_edge]), f"{len(on_edge):,}",
                microns(low, units), microns(high, units), ", ".join(layers)]))

    for edge in EDGES:
        if edge not in by_edge:
            continue
        axis = "x" if edge in ("top", "bottom") else "y"
        rows = [row for _, row in sorted(by_edge[edge], key=lambda item: item[0])]
        count = sum(int(row[2].replace(",", "")) for row in rows)
        lines += list_table(f"{edge.capitalize()} edge, {count:,} signal pin{'' if count == 1 else 's'}",
                            ["window", "ports", "pins", f"{axis} from (um)", f"{axis} to (um)",
                             "pins a layer at their smallest pitch (um)"],
                            rows, [11, 41, 7, 9, 9, 23])

    lines += [".. pin_map: straps", ""]
    if args.straps:
        rows = strap_rows(layout["straps"], die, units)
        lines += list_table("Supply straps", ["layer", "net", "direction", "straps", "width (um)", "pitch (um)",
                                              "centres (um)", "extent (um)", "shorter pieces"],
                            rows, [7, 7, 11, 7, 8, 8, 20, 20, 12])
    lines += [".. pin_map: end"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN,...",
                        help="port group; patterns match the port's name without its bit, and a {} in the "
                             "label splits the group into lanes")
    parser.add_argument("--lanes", type=int, default=4, help="lanes of a packed bus (default 4)")
    parser.add_argument("--straps", default="", help="supply layers to list, comma-separated")
    parser.add_argument("--macro", action="append", default=[], help="master whose instances are listed")
    parser.add_argument("--source", default="a DEF", help="how the DEF is named in the generated comment")
    parser.add_argument("--commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--out", help="file to write (default: standard output)")
    args = parser.parse_args()

    groups = []
    for text in args.group:
        label, _, patterns = text.partition("=")
        if not label or not patterns:
            parser.error(f"group '{text}' is not LABEL=PATTERN,...")
        groups.append((label, patterns.split(",")))
    if not groups:
        parser.error("no --group given")
    strap_layers = [layer for layer in args.straps.split(",") if layer]

    errors = []
    try:
        layout = read_def(args.def_path, strap_layers, args.macro)
        signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
        members, errors = assign_groups(signal_pins, groups, args.lanes)
        for label, patterns in groups:
            if "{}" not in label and label not in members:
                errors.append(f"group {label} has no pin")
            if "{}" in label and not any(fnmatch.fnmatchcase(key, label.replace("{}", "*")) for key in members):
                errors.append(f"group {label} has no pin")
        for pin in signal_pins:
            touches, _ = edge_of(pin_rects(pin, args.def_path), layout["die"])
            if not touches:
                errors.append(f"pin {pin['name']} is on no edge of the die")
            elif len(touches) > 1:
                errors.append(f"pin {pin['name']} is in a corner ({' and '.join(touches)})")
        for layer in strap_layers:
            if not any(strap[1] == layer for strap in layout["straps"]):
                errors.append(f"no supply strap on {layer}")
        for master in args.macro:
            if not any(macro[0] == master for macro in layout["macros"]):
                errors.append(f"no instance of {master}")
    except DefError as error:
        errors.append(str(error))
    except (OSError, ValueError, IndexError) as error:
        errors.append(f"{args.def_path}: {error}")
    if errors:
        for error in errors:
            print(f"ERROR {error}", file=sys.stderr)
        return 1

    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    text = render(layout, members, args, digest) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
