#!/usr/bin/env python3
"""Draw the global router's congestion report over the die as a PNG."""

import argparse
import math
import re
import struct
import zlib


def read_def(path):
    units = 1000
    die = None
    macros = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, macros


def read_report(path):
    edges = []
    overflow = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                overflow = int(match.group(2)) - int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and overflow is not None:
                edges.append((overflow, *[float(value) for value in match.groups()]))
                overflow = None
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF whose macros are drawn as outlines")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        name = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))

    (die_width, die_height), macros = read_def(args.def_file)
    width = int(die_width * args.scale) + 1
    height = int(die_height * args.scale) + 1
    heat = [0] * (width * height)
    edges = read_report(args.report)
    for overflow, x0, y0, x1, y1 in edges:
        for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            for column in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                heat[row * width + column] += overflow

    # white die, grey slices, overflow from yellow to dark red
    pixels = bytearray([255] * (width * height * 3))
    for master, x, y in macros:
        if master not in sizes:
            continue
        macro_width, macro_height = sizes[master]
        for row in range(int(y * args.scale), min(height, int((y + macro_height) * args.scale))):
            for column in range(int(x * args.scale), min(width, int((x + macro_width) * args.scale))):
                index = ((height - 1 - row) * width + column) * 3
                pixels[index:index + 3] = b"\xc8\xc8\xc8"
    peak = max(heat) if heat else 0
    for row in range(height):
        for column in range(width):
            value = heat[row * width + column]
            if value <= 0:
                continue
            level = math.log1p(value) / math.log1p(max(peak, 1))
            colour = (255, int(230 * (1 - level)), 0) if level < 0.5 else (int(255 - 150 * (level - 0.5)), 0, 0)
            index = ((height - 1 - row) * width + column) * 3
            pixels[index:index + 3] = bytes(colour)
    write_png(args.out, width, height, pixels)
    total = sum(edge[0] for edge in edges)
    print(f"{args.out}: {len(edges)} congested gcell edges, {total} tracks of overflow, peak {peak} in one pixel")


if __name__ == "__main__":
    main()
