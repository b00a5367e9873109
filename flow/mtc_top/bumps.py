#!/usr/bin/env python3
"""Print the top's [power] table of supply bumps for signoff/mtc_top.toml.

Each rail has a bump every 40 um along every M9 strap of its net (VDD straps
at x = 6 + 40k, VSS at 26 + 40k). Each bump stands where its M9 strap crosses
an M8 strap of the same net, so that its current goes down the via stack
under it and does not run along the 2 um M9 strap first. The M8 straps
alternate every 10 um from y = 4.27 um, VDD first (the rows start 0.27 um up
and the grid's M8 offset is 4 um). VDD rows stand at 24.27 + 40k, since a
16 um pad at 4.27 um would overhang the die's bottom edge, and VSS rows at
34.27 + 40k, 10 um above them; the top row of each rail keeps its pad
inside the die. A bump is fed at three points 6 um apart along its strap, under a 16 um
pad; a point beyond the end of its strap (VDD 3.47 to 945.07 um, VSS 13.47
to 955.07 um, from the outermost M8 straps of the net) is left out.
"""

import argparse

PITCH = 40.0
PAD_POINTS = (-6.0, 0.0, 6.0)


# where the M9 straps of each net begin and end, um
STRAP_SPAN = {"VDD": (3.47, 945.07), "VSS": (13.47, 955.07)}
# the M8 straps of each net: first crossing, um
M8_FIRST = {"VDD": 24.27, "VSS": 34.27}


def points(net, columns, rows):
    low, high = STRAP_SPAN[net]
    return [(x, y + offset) for x in columns for y in rows for offset in PAD_POINTS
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
    parser.add_argument("--vss-first", type=float, default=M8_FIRST["VSS"],
                        help="lowest VSS row, um; a VSS M8 crossing (14.27 + 20k)")
    args = parser.parse_args()

    vdd_columns = [6.0 + PITCH * index for index in range(int((args.width - 6.0) // PITCH) + 1)]
    vss_columns = [26.0 + PITCH * index for index in range(int((args.width - 26.0) // PITCH) + 1)]
    rows = {}
    for net in ("VDD", "VSS"):
        high = min(STRAP_SPAN[net][1], args.height - 8.0)
        first = args.vss_first if net == "VSS" else M8_FIRST[net]
        rows[net] = [first + PITCH * index for index in range(int((high - first) // PITCH) + 1)]
    print('[power]\nmode = "func"')
    print(table("VDD", points("VDD", vdd_columns, rows["VDD"])))
    print(table("VSS", points("VSS", vss_columns, rows["VSS"])))


if __name__ == "__main__":
    main()
