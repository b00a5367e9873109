#!/usr/bin/env python3
"""Print the top's [power] table of supply bumps for signoff/mtc_top.toml.

Every bump follows one rule: its 16 um pad is centred on a crossing of an M9
strap with an M8 strap of the same net, so that its current goes down the via
stack under it and does not run along the 2 um M9 strap first, and the whole
pad lies inside the die. A crossing whose pad would cross an edge of the die
gets no bump. The M9 straps stand at x = 6 + 40k (VDD) and 26 + 40k (VSS),
and the M8 straps alternate every 10 um from y = 4.27 um, VDD first. Along
each strap a bump stands every 40 um, from the lowest crossing of its net
whose pad fits. A bump is fed at three points 6 um apart along its strap,
under the pad; a point beyond the end of its strap (VDD 3.47 to 945.07 um,
VSS 13.47 to 955.07 um, from the outermost M8 straps of the net) is left out.
"""

import argparse

PITCH = 40.0
PAD = 16.0
PAD_POINTS = (-6.0, 0.0, 6.0)

# M9 strap of each net nearest the origin, and its pitch, um
M9_FIRST = {"VDD": 6.0, "VSS": 26.0}
M9_PITCH = 40.0
# M8 straps of each net: the lowest and the pitch, um
M8_FIRST = {"VDD": 4.27, "VSS": 14.27}
M8_PITCH = 20.0
# where the M9 straps of each net begin and end, um
STRAP_SPAN = {"VDD": (3.47, 945.07), "VSS": (13.47, 955.07)}


def inside(centre, extent):
    return centre - PAD / 2 >= 0.0 and centre + PAD / 2 <= extent


def columns(net, width):
    found = []
    x = M9_FIRST[net]
    while x <= width:
        if inside(x, width):
            found.append(x)
        x += M9_PITCH
    return found


def rows(net, height):
    crossings = []
    y = M8_FIRST[net]
    while y <= STRAP_SPAN[net][1]:
        crossings.append(y)
        y += M8_PITCH
    fitting = [y for y in crossings if inside(y, height)]
    first = fitting[0]
    step = int(round(PITCH / M8_PITCH))
    return [y for y in fitting if int(round((y - first) / M8_PITCH)) % step == 0]


def points(net, xs, ys):
    low, high = STRAP_SPAN[net]
    return [(x, y + offset) for x in xs for y in ys for offset in PAD_POINTS
            if low <= y + offset <= high]


def table(net, feeds):
    lines = [f"sources.{net} = ["]
    entries = [f'["M9", {x:.1f}, {y:.2f}]' for x, y in feeds]
    for start in range(0, len(entries), 6):
        lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, default=488.0, help="die width, um")
    parser.add_argument("--height", type=float, default=959.84, help="die height, um")
    parser.add_argument("--summary", action="store_true",
                        help="print the columns, rows and bump counts instead of the table")
    args = parser.parse_args()

    if args.summary:
        for net in ("VDD", "VSS"):
            xs = columns(net, args.width)
            ys = rows(net, args.height)
            print(f"{net}: columns {xs[0]:g} to {xs[-1]:g} ({len(xs)}), rows {ys[0]:.2f} to {ys[-1]:.2f} "
                  f"({len(ys)}), {len(xs) * len(ys)} bumps, {len(points(net, xs, ys))} points")
        return

    print('[power]\nmode = "func"')
    for net in ("VDD", "VSS"):
        print(table(net, points(net, columns(net, args.width), rows(net, args.height))))


if __name__ == "__main__":
    main()
