#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan rules.

Each rule prints one line, PASS or FAIL, and the script exits with 1 when any
rule fails or cannot be checked.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    """Plain `set name value` lines of a flow setup file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"\s*set\s+(\w+)\s+\[flow_env\s+\w+\s+(\S+)\]\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Layer order and directions, and each macro's size and pin shapes."""
    layers = []
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                rects = [tuple(float(v) for v in rect.groups())
                         for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                 pin.group(2))]
                pins[pin.group(1)] = rects
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "block": bool(klass and klass.group(1) == "BLOCK"),
                "pins": pins,
            }
    return layers, macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "blockages": []}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "placed": bool(place),
                "x": int(place.group(2)) / scale if place else 0.0,
                "y": int(place.group(3)) / scale if place else 0.0,
                "orient": ORIENTATIONS.get(place.group(4), place.group(4)) if place else "",
            }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                continue
            design["pins"][match.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
            }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = [(inst.replace("\\", ""), pin)
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
            design["nets"][match.group(1).replace("\\", "")] = {"pins": connections, "layers": layers}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return design


def footprint(component, macro):
    """Placed box of a component from its LEF size and orientation."""
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, macro):
    """The edge of the placed macro that holds its signal pins: left, right, bottom or top."""
    width, height = macro["width"], macro["height"]
    counts = defaultdict(int)
    for rects in macro["pins"].values():
        for x0, y0, x1, y1 in rects:
            gaps = {"left": x0, "right": width - x1, "bottom": y0, "top": height - y1}
            counts[min(gaps, key=gaps.get)] += 1
    if not counts:
        return None
    edge = max(counts, key=counts.get)
    flip = {
        "R0": {},
        "MY": {"left": "right", "right": "left"},
        "MX": {"top": "bottom", "bottom": "top"},
        "R180": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
    }
    if component["orient"] not in flip:
        return None
    return flip[component["orient"]].get(edge, edge)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_utilization(report, design, macros, target, tolerance):
    if not design["rows"]:
        report.item(False, "utilization", "the DEF has no rows")
        return
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = count_x * step_x if step_x else 0
        height = count_y * step_y if step_y else 0
        master_height = min((m["height"] for m in macros.values() if not m["block"] and m["height"] > 0),
                            default=0)
        height = max(height, master_height)
        core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            missing.add(component["master"])
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += macro["width"] * macro["height"]
    if missing:
        report.item(False, "utilization", f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    percent = 100.0 * used / core_area
    report.item(abs(percent - target) <= tolerance, "utilization",
                f"{percent:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                f"target {target}% within {tolerance}")


def check_placed(report, design):
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    report.item(not unplaced, "placed", f"{len(design['components'])} components, {len(unplaced)} unplaced")


def check_halos(report, design, macros, halo, allowed=()):
    boxes = []
    cells = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or not component["placed"]:
            continue
        box = footprint(component, macro)
        if macro["block"]:
            boxes.append((name, box))
        else:
            cells.append((name, box))
    if not boxes:
        report.item(True, "halos", "no macros")
        return
    margin = halo - 1e-3
    intruders = []
    excused = 0
    for macro_name, box in boxes:
        keep_out = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for name, cell in cells:
            if overlap(keep_out, cell):
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
                    excused += 1
                else:
                    intruders.append((name, macro_name))
    detail = f"{len(boxes)} macros, no cell within {halo} um"
    if excused:
        detail += f" but {excused} allowed by name ({', '.join(allowed)})"
    if intruders:
        detail = f"{len(intruders)} cells within {halo} um of a macro, such as {intruders[0][0]} at {intruders[0][1]}"
    report.item(not intruders, "halos", detail)
    crossed = [name for name, box in boxes for other, second in boxes if name < other and overlap(box, second)]
    report.item(not crossed, "macro overlap", f"{len(crossed)} overlapping pairs")


def check_orientations(report, design, macros, rules, side_rules):
    die = design["die"]
    for rule in rules:
        pattern, allowed = rule.split(":", 1)
        allowed = allowed.split(",")
        found = [(name, c["orient"]) for name, c in design["components"].items()
                 if fnmatch.fnmatch(c["master"], pattern)]
        wrong = [f"{name} {orient}" for name, orient in found if orient not in allowed]
        report.item(bool(found) and not wrong, f"orientation {pattern}",
                    f"{len(found)} placed, allowed {','.join(allowed)}"
                    + (f", wrong: {wrong[0]}" if wrong else ""))
    for rule in side_rules:
        pattern, left, right = rule.split(":")
        middle = (die[0] + die[2]) / 2
        found = []
        wrong = []
        for name, component in design["components"].items():
            if not fnmatch.fnmatch(component["master"], pattern):
                continue
            box = footprint(component, macros[component["master"]])
            expected = left if (box[0] + box[2]) / 2 < middle else right
            found.append(name)
            if component["orient"] != expected:
                wrong.append(f"{name} {component['orient']} where {expected} is due")
        report.item(bool(found) and not wrong, f"orientation by side {pattern}",
                    f"{len(found)} placed, {left} left and {right} right"
                    + (f", wrong: {wrong[0]}" if wrong else ""))


def check_pin_edges(report, design, macros, reach):
    """No macro's pin edge may face the back of a neighbouring macro."""
    placed = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro and macro["block"] and component["placed"] and macro["pins"]:
            placed.append((name, footprint(component, macro), pin_edge(component, macro)))
    opposite = {"left": "right", "right": "left", "top": "bottom", "bottom": "top"}
    faults = []
    unknown = [name for name, _, edge in placed if edge is None]
    for name, box, edge in placed:
        if edge is None:
            continue
        nearest = None
        for other, second, other_edge in placed:
            if other == name:
                continue
            if edge in ("left", "right"):
                if not (box[1] < second[3] and second[1] < box[3]):
                    continue
                gap = box[0] - second[2] if edge == "left" else second[0] - box[2]
            else:
                if not (box[0] < second[2] and second[0] < box[2]):
                    continue
                gap = box[1] - second[3] if edge == "bottom" else second[1] - box[3]
            if 0 <= gap <= reach and (nearest is None or gap < nearest[0]):
                nearest = (gap, other, other_edge)
        if nearest and nearest[2] != opposite[edge]:
            faults.append(f"{name} faces the back of {nearest[1]} at {nearest[0]:.1f} um")
    report.item(not faults and not unknown, "pin edges",
                f"{len(placed)} macros" + (f", {faults[0]}" if faults else "")
                + (f", orientation of {unknown[0]} not understood" if unknown else ""))


def check_pins(report, design, rules, max_layer, layers):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.item(not unplaced, "pins placed", f"{len(pins)} pins, {len(unplaced)} unplaced")
    tolerance = 1.0
    for rule in rules:
        edge, patterns = rule.split(":", 1)
        patterns = patterns.split(",")
        chosen = [name for name in pins if any(fnmatch.fnmatch(name, p) for p in patterns)]
        wrong = []
        for name in chosen:
            pin = pins[name]
            if pin["x"] is None:
                continue
            distance = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                        "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}[edge]
            if distance > tolerance:
                wrong.append(name)
        report.item(bool(chosen) and not wrong, f"pins on {edge} edge",
                    f"{len(chosen)} pins matching {','.join(patterns)}"
                    + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    if max_layer in layers:
        limit = layers.index(max_layer)
        high = [name for name, pin in pins.items() if pin["layer"] in layers and layers.index(pin["layer"]) > limit]
        report.item(not high, "pin layers", f"every pin at or below {max_layer}"
                    if not high else f"{len(high)} pins above {max_layer}, such as {high[0]}")


def check_layers(report, design, layers, max_layer, max_supply_layer):
    for limit_name in (max_layer, max_supply_layer):
        if limit_name not in layers:
            report.item(False, "routing layers", f"{limit_name} is no routing layer of the technology LEF")
            return
    limit = layers.index(max_layer)
    used = set()
    for net in design["nets"].values():
        used |= net["layers"]
    high = sorted(layer for layer in used if layer in layers and layers.index(layer) > limit)
    report.item(not high, "routing layers",
                f"signal wires on {','.join(sorted(used)) or 'no layer yet'}, limit {max_layer}"
                + (f", above it: {','.join(high)}" if high else ""))
    supply_limit = layers.index(max_supply_layer)
    straps = set(design["special_layers"])
    high = sorted(layer for layer in straps if layer in layers and layers.index(layer) > supply_limit)
    report.item(not high, "supply layers",
                f"supply straps on {','.join(sorted(straps)) or 'no layer yet'}, limit {max_supply_layer}"
                + (f", above it: {','.join(high)}" if high else ""))


def check_outline(report, design, ratio):
    low, high = (float(value) for value in ratio.split(":"))
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if width <= 0 or height <= 0:
        report.item(False, "outline ratio", f"die of {width:.1f} x {height:.1f} um")
        return
    value = height / width
    report.item(low <= value <= high, "outline ratio",
                f"{width:.1f} x {height:.1f} um, height over width {value:.2f}, allowed {low} to {high}")


def check_channels(report, design, macros, rule):
    """Plain channels beside the blocks of one master: to the die's side edge,
    between blocks stacked in a column, and to the rows on the inner side."""
    pattern, limit = rule.split(":")
    limit = float(limit)
    names = (f"channel to die edge {pattern}", f"channel between pairs {pattern}",
             f"channel to spine {pattern}")
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    blocks = []
    for name, component in design["components"].items():
        if not fnmatch.fnmatch(component["master"], pattern) or not component["placed"]:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            for item in names:
                report.item(False, item, f"no LEF for {component['master']}")
            return
        box = footprint(component, macro)
        blocks.append((name, box, (box[0] + box[2]) / 2 < middle))
    if not blocks:
        for item in names:
            report.item(False, item, f"no placed instance of {pattern}")
        return

    def judge(item, gaps, what, extra=""):
        if not gaps:
            report.item(False, item, f"no {what} found" + extra)
            return
        widest = max(gaps)
        narrowest = min(gaps)
        ok = narrowest[0] >= -1e-3 and widest[0] <= limit + 1e-3
        detail = f"{len(gaps)} {what}, widest {widest[0]:.2f} um at {widest[1]}, at most {limit:g}"
        if narrowest[0] < -1e-3:
            detail += f", {narrowest[1]} overlaps by {-narrowest[0]:.2f} um"
        report.item(ok, item, detail + extra)

    edge = [((box[0] - die[0]) if left else (die[2] - box[2]), name) for name, box, left in blocks]
    top = die[3] - max(box[3] for _, box, _ in blocks)
    bottom = min(box[1] for _, box, _ in blocks) - die[1]
    judge(names[0], edge, "side channels",
          f"; the strips above and below the blocks ({top:.2f} and {bottom:.2f} um) are not channels")

    pairs = []
    for side in (True, False):
        column = sorted(((box, name) for name, box, left in blocks if left == side), key=lambda entry: entry[0][1])
        for (lower, lower_name), (upper, upper_name) in zip(column, column[1:]):
            if lower[0] < upper[2] and upper[0] < lower[2]:
                pairs.append((upper[1] - lower[3], f"{lower_name} and {upper_name}"))
    judge(names[1], pairs, "channels")

    rows = [(x, y, x + count_x * step_x) for x, y, count_x, _, step_x, _ in design["rows"]]
    spine = []
    bare = []
    for name, box, left in blocks:
        beside = [row for row in rows if box[1] <= row[1] < box[3]]
        if left:
            gaps = [row[0] - box[2] for row in beside if row[0] >= box[2] - 1e-3]
        else:
            gaps = [box[0] - row[2] for row in beside if row[2] <= box[0] + 1e-3]
        if gaps:
            spine.append((min(gaps), name))
        else:
            bare.append(name)
    if bare:
        report.item(False, names[2], f"no rows on the inner side of {len(bare)} blocks, such as {bare[0]}")
    else:
        judge(names[2], spine, "inner channels")


def check_chains(report, design, first, chains, max_flops, in_format, out_format, avoid_last):
    by_net = design["nets"]
    pin_net = {}
    for net_name, net in by_net.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name
    loads = defaultdict(list)
    for net_name, net in by_net.items():
        for inst, pin in net["pins"]:
            loads[net_name].append((inst, pin))
    components = design["components"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    stitched = set()
    lengths = []

    def follow(net):
        """The next scan flop on a net or behind its buffers, or "end" at the chain output."""
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin == end:
                    return "end"
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" and master.startswith("SDF"):
                    return inst
                if pin == "A" and master.startswith(("BUF", "HB", "INV")) and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return None

    for chain in range(first, first + chains):
        start = in_format % chain
        end = out_format % chain
        net = pin_net.get(("PIN", start))
        length = 0
        last = None
        steps = 0
        reached = False
        while net is not None and steps < 100000:
            steps += 1
            found = follow(net)
            if found is None:
                break
            if found == "end":
                reached = True
                break
            length += 1
            last = found
            stitched.add(found)
            net = pin_net.get((found, "QN"))
        lengths.append(length)
        ok = reached and 0 < length <= max_flops
        detail = f"{start} to {end}, {length} flops"
        if not reached:
            detail += ", does not reach its output"
        if avoid_last and last and fnmatch.fnmatch(last, avoid_last):
            ok = False
            detail += f", ends on synchronizer stage {last}"
        report.item(ok, f"scan chain {chain}", detail)
    loose = scan_flops - stitched
    report.item(bool(scan_flops) and not loose, "scan flops in chains",
                f"{len(stitched)} of {len(scan_flops)} scan flops stitched, longest chain {max(lengths, default=0)}")
    plain = [name for name, c in components.items()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", c["master"])]
    report.item(not plain, "no plain flops", f"{len(plain)} flops without scan"
                + (f", such as {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's flow setup file")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    parser.add_argument("--pins", action="append", default=[], metavar="EDGE:PATTERNS",
                        help="ports that must lie on an edge, such as left:*")
    parser.add_argument("--orient", action="append", default=[], metavar="MASTER:ORIENTS",
                        help="orientations allowed for a master, such as fakeram*:R0,MY")
    parser.add_argument("--orient-by-side", action="append", default=[], metavar="MASTER:LEFT:RIGHT",
                        help="orientation due in the left and right halves of the die")
    parser.add_argument("--chain-first", type=int, default=0, help="number of the level's first own chain")
    parser.add_argument("--chain-in", default="scan_in[%d]")
    parser.add_argument("--chain-out", default="scan_out[%d]")
    parser.add_argument("--avoid-last", default="*stage1*", help="flops that may not end a chain")
    parser.add_argument("--ratio", metavar="LOW:HIGH", help="range of the die's height over its width")
    parser.add_argument("--channels", action="append", default=[], metavar="MASTER:MICRONS",
                        help="widest plain channel beside each placed block of a master")
    parser.add_argument("--halo-allow", action="append", default=[], metavar="PATTERN",
                        help="cells that may stand inside a halo, by name")
    parser.add_argument("--pin-reach", type=float, default=30.0,
                        help="distance up to which a macro's pin edge counts as facing another macro")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    needed = ("max_layer", "macro_halo", "scan_chains", "scan_max_flops")
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"FAIL settings: {args.settings} sets no {', '.join(missing)}")
        return 1
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None:
        print(f"FAIL def: {args.def_file} has no die area")
        return 1

    report = Report()
    check_placed(report, design)
    if "utilization" in settings:
        check_utilization(report, design, macros, float(settings["utilization"]), args.tolerance)
    else:
        print("N/A utilization: the level sets no target")
    check_halos(report, design, macros, float(settings["macro_halo"]), args.halo_allow)
    check_orientations(report, design, macros, args.orient, args.orient_by_side)
    check_pin_edges(report, design, macros, args.pin_reach)
    if args.ratio:
        check_outline(report, design, args.ratio)
    for rule in args.channels:
        check_channels(report, design, macros, rule)
    check_pins(report, design, args.pins, settings["max_layer"], layers)
    check_layers(report, design, layers, settings["max_layer"],
                 settings.get("max_supply_layer", settings["max_layer"]))
    check_chains(report, design, args.chain_first, int(settings["scan_chains"]), int(settings["scan_max_flops"]),
                 args.chain_in, args.chain_out, args.avoid_last)
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan: {report.failed} rules missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
