#!/usr/bin/env python3
"""Check that every hand-off view exists, is not empty and reads as its format, and list them with their digests."""

import argparse
import hashlib
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = {"V1": "M2", "V2": "M3", "V3": "M4", "V4": "M5", "V5": "M6", "V6": "M7", "V7": "M8", "V8": "M9", "V9": "Pad"}


def text_of(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def check_lef(path, top_layer):
    text = text_of(path)
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[-1] != "END LIBRARY":
        return "does not end with END LIBRARY"
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        return f"holds {len(macros)} macros, expected one"
    if not re.search(r"^\s*USE POWER", text, re.M) or not re.search(r"^\s*USE GROUND", text, re.M):
        return "has no power or no ground pin"
    if not re.search(r"^\s*OBS\b", text, re.M):
        return "has no obstructions"
    if top_layer:
        limit = LAYER_ORDER.index(top_layer)
        used = set(re.findall(r"^\s*LAYER\s+(\S+)", text, re.M))
        metal = {layer: CUTS.get(layer, layer) for layer in used if CUTS.get(layer, layer) in LAYER_ORDER}
        above = sorted(layer for layer, below in metal.items() if LAYER_ORDER.index(below) > limit)
        if above:
            return f"has shapes above {top_layer}: {', '.join(above)}"
    return None


def check_liberty(path, cell):
    text = text_of(path)
    if not re.match(r"\s*(/\*.*?\*/\s*)?library\s*\(", text, re.S):
        return "does not begin with a library group"
    if not re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text, re.M):
        return f"has no cell {cell}"
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        return "is cut short: its groups do not close"
    return None


def check_verilog(path, modules):
    text = text_of(path)
    found = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if sorted(found) != sorted(modules):
        return f"defines the modules {', '.join(found) or 'none'}, expected {', '.join(modules)}"
    if len(re.findall(r"^\s*endmodule\b", text, re.M)) != len(found):
        return "is cut short: a module has no endmodule"
    return None


def check_spef(path, design):
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
        stream.seek(max(0, os.path.getsize(path) - 4096))
        tail = stream.read()
    if not head.startswith("*SPEF"):
        return "does not begin with *SPEF"
    if f'*DESIGN "{design}"' not in head:
        return f"is not of design {design}"
    if not tail.rstrip().endswith("*END"):
        return "is cut short: it does not end with *END"
    return None


def check_sdc(path, clocks):
    text = text_of(path)
    for clock in clocks:
        if not re.search(r"^create_clock .*-name %s\b" % re.escape(clock), text, re.M):
            return f"creates no clock {clock}"
    for command in ("set_input_delay", "set_output_delay"):
        if not re.search(r"^%s\b" % command, text, re.M):
            return f"has no {command}"
    return None


def check_gds(path):
    with open(path, "rb") as stream:
        header = stream.read(4)
    if header != b"\x00\x06\x00\x02":
        return "does not begin with a GDS header record"
    return None


def check_parasitics(path, count):
    text = text_of(path)
    found = len(re.findall(r"^read_spef\b", text, re.M))
    if found != count:
        return f"reads {found} parasitics files, expected {count}"
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder; views are named relative to it")
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("FILE", "TOP_LAYER"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("FILE", "CELL"))
    parser.add_argument("--verilog", nargs=2, action="append", default=[], metavar=("FILE", "MODULES"),
                        help="modules separated by commas")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("FILE", "DESIGN"))
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("FILE", "CLOCKS"),
                        help="clocks separated by commas")
    parser.add_argument("--gds", action="append", default=[], metavar="FILE")
    parser.add_argument("--parasitics", nargs=2, action="append", default=[], metavar=("FILE", "COUNT"))
    parser.add_argument("--fact", action="append", default=[], metavar="NAME=VALUE", help="run fact for the list")
    parser.add_argument("--manifest", help="list of the views, their sizes and digests, written when all pass")
    args = parser.parse_args(argv)

    checks = [(name, check_lef, layer) for name, layer in args.lef]
    checks += [(name, check_liberty, cell) for name, cell in args.lib]
    checks += [(name, check_verilog, modules.split(",")) for name, modules in args.verilog]
    checks += [(name, check_spef, design) for name, design in args.spef]
    checks += [(name, check_sdc, clocks.split(",")) for name, clocks in args.sdc]
    checks += [(name, lambda path, _: check_gds(path), None) for name in args.gds]
    checks += [(name, check_parasitics, int(count)) for name, count in args.parasitics]

    failed = 0
    sizes = []
    for name, check, expected in checks:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            fault = "missing"
        elif not os.path.getsize(path):
            fault = "empty"
        else:
            fault = check(path, expected)
        if fault:
            print(f"FAIL {name}: {fault}")
            failed += 1
        else:
            size = os.path.getsize(path)
            sizes.append((name, size, path))
            print(f"PASS {name}: {size:,} bytes")
    print(f"{'PASS' if not failed else 'FAIL'} views: {len(checks) - failed} of {len(checks)} read")

    if failed:
        if args.manifest and os.path.exists(args.manifest):
            os.remove(args.manifest)
        return 1
    if args.manifest:
        with open(args.manifest, "w") as stream:
            for fact in args.fact:
                stream.write(f"# {fact}\n")
            stream.write("file\tbytes\tsha256\n")
            for name, size, path in sizes:
                stream.write(f"{name}\t{size}\t{digest(path)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
