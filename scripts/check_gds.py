#!/usr/bin/env python3
"""Check that a streamed GDS holds the layouts it should: its top cell, the blocks placed in it and their cells."""

import argparse
import re
import sys

import klayout.db as db


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, rule, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failed += 1

    def note(self, rule, detail):
        print(f"NOTE {rule}: {detail}")


def lef_size(path, macro):
    """(width, height) in um of one macro of a LEF file."""
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    raise ValueError(f"{path} gives no SIZE for {macro}")


def placements(layout, top):
    """{cell name: number of placements under top}, arrays counted by their members."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def contents(layout, cell):
    """Shapes on each layer and placements of each child cell, of one cell's own level."""
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--lef", help="abstract whose SIZE the top cell must fill")
    parser.add_argument("--tolerance", type=float, default=0.1, help="um that shapes may pass the outline by")
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell placed COUNT times under the top")
    parser.add_argument("--same", action="append", default=[], metavar="NAME=GDS",
                        help="a cell whose own level equals the top cell of another GDS")
    parser.add_argument("--black-box", action="append", default=[], metavar="NAME",
                        help="a cell that may be empty, its layout merged later")
    args = parser.parse_args(argv)
    report = Report()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        report.item(False, "read", f"{args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    report.item(tops == [args.top], "top cell", f"{', '.join(tops) or 'none'} (expected {args.top})")
    top = layout.cell(args.top)
    if top is None:
        return 1

    if args.lef:
        try:
            width, height = lef_size(args.lef, args.top)
        except (OSError, ValueError) as error:
            report.item(False, "outline", str(error))
        else:
            box = top.dbbox()
            gaps = [abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)]
            report.item(max(gaps) <= args.tolerance, "outline",
                        f"shapes span {box.left:g} {box.bottom:g} to {box.right:g} {box.top:g} um, "
                        f"abstract {width:g} x {height:g} um (within {args.tolerance:g})")

    placed = placements(layout, top)
    for spec in args.cell:
        match = re.fullmatch(r"(\S+)=(\d+)", spec)
        if not match:
            report.item(False, "cell", f"unreadable --cell {spec}")
            continue
        name, expected = match.group(1), int(match.group(2))
        count = placed.get(name, 0)
        report.item(count == expected, f"placements {name}", f"{count} under {args.top} (expected {expected})")

    for spec in args.same:
        name, _, reference = spec.partition("=")
        cell = layout.cell(name)
        other = db.Layout()
        try:
            other.read(reference)
        except RuntimeError as error:
            report.item(False, f"layout {name}", f"{reference}: {error}")
            continue
        reference_tops = list(other.top_cells())
        if cell is None or len(reference_tops) != 1:
            report.item(False, f"layout {name}", f"no cell {name} here, or {reference} has no single top cell")
            continue
        mine = contents(layout, cell)
        theirs = contents(other, reference_tops[0])
        shapes = sum(mine[0].values())
        report.item(mine == theirs, f"layout {name}",
                    f"{shapes:,} shapes on {len(mine[0])} layers and {sum(mine[1].values()):,} placements, "
                    f"{'equal to' if mine == theirs else 'unlike'} the top cell of {reference}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name in placed)
    for name in empty:
        if name in args.black_box:
            report.note(f"black box {name}", f"{placed[name]} placements of an empty cell, listed as a black box")
    faults = [name for name in empty if name not in args.black_box]
    report.item(not faults, "empty cells",
                f"{len(faults)} placed cells without layout{': ' + ', '.join(faults[:5]) if faults else ''}")

    report.item(not report.failed, "gds", f"{report.failed} rules missed in {args.gds}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
