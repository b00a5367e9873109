#!/usr/bin/env python3
"""Print the top's [power] table of supply bumps for signoff/mtc_top.toml.

Each rail has a bump every 40 um along every M9 strap of its net (VDD straps
at x = 6 + 40k, VSS at 26 + 40k). Both rails' rows start 30 um above the
bottom edge, within reach of the foot's cells, because the VSS straps on M9
begin 23.47 um up and a row lower down would lie off them. A bump is
fed at three points 6 um apart along its strap, under a 16 um pad.
"""

import argparse

PITCH = 40.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def points(columns, rows):
    return [(x, y + offset) for x in columns for y in rows for offset in PAD_POINTS]


def table(net, feeds):
    lines = [f"sources.{net} = ["]
    entries = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in feeds]
    for start in range(0, len(entries), 6):
        lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, default=488.0, help="die width, um")
    parser.add_argument("--height", type=float, default=959.84, help="die height, um")
    args = parser.parse_args()

    vdd_columns = [6.0 + PITCH * index for index in range(int((args.width - 6.0) // PITCH) + 1)]
    vss_columns = [26.0 + PITCH * index for index in range(int((args.width - 26.0) // PITCH) + 1)]
    vdd_rows = [30.0 + PITCH * index for index in range(int((args.height - 40.0) // PITCH) + 1)]
    vss_rows = [30.0 + PITCH * index for index in range(int((args.height - 40.0) // PITCH) + 1)]
    print('[power]\nmode = "func"')
    print(table("VDD", points(vdd_columns, vdd_rows)))
    print(table("VSS", points(vss_columns, vss_rows)))


if __name__ == "__main__":
    main()
