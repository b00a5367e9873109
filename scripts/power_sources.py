#!/usr/bin/env python3
"""Print the slice's [power] feed points for signoff/mtc_slice.toml.

The top's M7 straps cross the slice in VDD and VSS pairs 1.28 um apart,
centred at the distances below from either edge of the slice, with VDD on
the side nearer that edge. Every crossing with one of the slice's own M6
straps of the same net is a feed point.
"""

import argparse
import re
import sys

PAIR_CENTRES = (7.96, 24.60, 41.88, 61.72)
PAIR_SPACING = 1.28


def strap_positions(width):
    positions = {"VDD": [], "VSS": []}
    for centre in PAIR_CENTRES:
        for net, x in (("VDD", centre - PAIR_SPACING / 2), ("VSS", centre + PAIR_SPACING / 2)):
            positions[net] += [x, width - x]
    return positions


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        raise ValueError(f"{path}: no units, die area or special nets")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    straps = {}
    for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        for match in re.finditer(
            r"M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block
        ):
            width, ax, ay, bx, by = match.groups()
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            straps.setdefault(net, []).append(
                (int(ax) / dbu, int(ay) / dbu, int(bx) / dbu, int(by) / dbu)
            )
    return (x1 - x0) / dbu, straps


def feed_points(width, straps):
    points = {}
    for net, positions in strap_positions(width).items():
        found = []
        for x in positions:
            for ax, ay, bx, by in straps.get(net, []):
                if ay == by and min(ax, bx) <= x <= max(ax, bx):
                    found.append((x, ay))
        if not found:
            raise ValueError(f"no M6 strap of {net} under the top's M7 straps")
        points[net] = sorted(found, key=lambda point: (point[0], point[1]))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        width, straps = read_def(args.def_file)
        points = feed_points(width, straps)
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    print(f"# {sum(len(found) for found in points.values())} crossings of the top's M7 straps "
          f"with the slice's M6 straps, slice width {width:g} um")
    for net, found in points.items():
        print(f"sources.{net} = [")
        for x, y in found:
            print(f'  ["M6", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
