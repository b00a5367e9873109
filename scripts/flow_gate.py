#!/usr/bin/env python3
"""Judge the facts of one routed level against signoff/pending.

Each rule prints one PASS or FAIL line. A fault passes only where a pending
row names its sign-off item as NAME:CHECK or NAME:CHECK:ITEM. A missing file
or a line that cannot be read fails.
"""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict

SLACK_CHECKS = ("setup", "output_setup", "hold", "output_hold")
FACT_KEYS = {
    "design", "mode", "corner", "database", "constraints", "parasitics", "unconstrained_count",
    "unconstrained", "unconstrained_listed", "slack", "unplaced", "unplaced_count", "placement_check",
    "macro_fault", "macro_count", "macro_faults", "supply_fault", "supply_faults", "grid", "supply_nets",
    "unrouted", "routed_nets", "unrouted_nets", "unparsed",
}
LOGGER_LINE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+[A-Z]+-\d+\]\s*(.*)$")
NO_MATCH = re.compile(r"not found|matche[sd] nothing|no match", re.IGNORECASE)
MARKER_BOX = re.compile(r"^\s*bbox = \(.*\) - \(.*\) on Layer (\S+)$")


class Unreadable(Exception):
    pass


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0

    def covering(self, check, item):
        """The pending row that covers LEVEL:CHECK:ITEM, or None."""
        for key, name, row_check, row_item, reason in self.pending:
            if row_check != check:
                continue
            # NAME covers its variants too, NAME-VARIANT that variant alone
            if not (fnmatch.fnmatchcase(self.level, name) or fnmatch.fnmatchcase(self.level, name + "-*")):
                continue
            if row_item is None or fnmatch.fnmatchcase(item, row_item):
                return key, reason
        return None

    def report(self, rule, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failed += 1

    def judge(self, rule, faults, clean):
        """faults: (check, item, text) of each fault; passes where every one is listed."""
        if not faults:
            self.report(rule, True, clean)
            return
        open_faults = []
        listed = []
        for check, item, text in faults:
            row = self.covering(check, item)
            if row:
                reason = row[1] if len(row[1]) <= 40 else row[1][:40].rsplit(" ", 1)[0] + " ..."
                listed.append(f"{text} (listed as {row[0]}: {reason})")
            else:
                open_faults.append(f"{text} ({self.level}:{check}:{item})")
        shown = open_faults if open_faults else listed
        more = f", and {len(shown) - 5} more" if len(shown) > 5 else ""
        count = f"{len(faults)} fault{'s' if len(faults) > 1 else ''}"
        if open_faults:
            count += f", {len(open_faults)} not in pending"
        self.report(rule, not open_faults, f"{count}: " + "; ".join(shown[:5]) + more)


def read_pending(path):
    """Rows keyed NAME:CHECK or NAME:CHECK:ITEM, and the rows that cannot be read.

    Rows without a colon in their key are the project's own and cover nothing.
    """
    rows, unparsed = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            key = fields[0]
            if ":" not in key:
                continue
            parts = key.split(":")
            if len(fields) < 2 or len(parts) not in (2, 3) or not all(parts):
                unparsed.append(f"line {number}: {text}")
                continue
            item = parts[2] if len(parts) == 3 else None
            rows.append((key, parts[0], parts[1], item, fields[1]))
    return rows, unparsed


def read_facts(path):
    """Facts of one session as (key, fields) pairs, with whether the session ended."""
    facts, ended = [], False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split(" ")
            if fields == ["end"]:
                ended = True
            elif fields[0]:
                facts.append((fields[0], fields[1:]))
    return facts, ended


def constraint_window(path, mode):
    """Lines that the tool printed while it read the mode's constraints, and what went wrong."""
    start = f"gate: constraints of mode {mode} from "
    stop = f"gate: constraints of mode {mode} read"
    lines, inside, closed = [], False, False
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(start):
                inside, lines = True, []
            elif line == stop and inside:
                closed = True
                break
            elif inside:
                lines.append(line)
    if not inside:
        return None, "no start marker"
    if not closed:
        return lines, "the constraints stopped before their end"
    return lines, None


def read_drc(path):
    """Router markers as a Counter of (type, layer), and the lines that are not markers."""
    groups, unparsed = Counter(), []
    kind = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("violation type:"):
                if kind is not None:
                    unparsed.append(f"line {number}: marker without a box")
                kind = text.split(":", 1)[1].strip()
            elif text.strip().startswith("srcs:") and kind is not None:
                continue
            else:
                match = MARKER_BOX.match(text)
                if match and kind is not None:
                    groups[(kind, match.group(1))] += 1
                    kind = None
                elif text.strip():
                    unparsed.append(f"line {number}: {text.strip()}")
    if kind is not None:
        unparsed.append("last marker without a box")
    return groups, unparsed


def placement_faults(path, message):
    """Faults of check_placement's marker report, one a category; the message where it is unreadable."""
    try:
        with open(path) as handle:
            categories = json.load(handle)["DPL"]["category"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [("placement", "legal", f"check_placement failed ({message}), report unreadable: {error}")]
    faults = []
    for name, category in categories.items():
        violations = category.get("violations", [])
        names = [source.get("name", "?") for violation in violations for source in violation.get("sources", [])]
        shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
        faults.append(("placement", "legal", f"{len(violations)} {name} ({shown})"))
    return faults or [("placement", "legal", f"check_placement failed ({message}) with an empty report")]


def check_constraints(gate, session, mode, log):
    rule = f"constraints {session}"
    try:
        lines, problem = constraint_window(log, mode)
    except OSError as error:
        gate.report(rule, False, f"no log: {error}")
        return
    if lines is None or problem:
        gate.report(rule, False, f"{problem} in {log}")
        return
    faults, unparsed = [], []
    for line in lines:
        match = LOGGER_LINE.match(line)
        if match:
            severity, text = match.groups()
            if severity == "INFO":
                continue
            kind = "matched nothing" if NO_MATCH.search(text) else severity.lower()
            faults.append(("sdc", f"read/{mode}", f"{kind}: {text}"))
        elif line.strip():
            unparsed.append(line)
    if unparsed:
        gate.report(rule, False, f"{len(unparsed)} unparsed lines, first: {unparsed[0]}")
        return
    gate.judge(rule, faults, "every name matched")


def first(values, key, default=None):
    """Fields of the first fact of a key, or default."""
    return values[key][0] if values.get(key) else default


def number(values, key, kind=int):
    """The first field of a key's fact as a number; a missing or bad one is unreadable."""
    fields = first(values, key)
    try:
        return kind(fields[0])
    except (TypeError, IndexError, ValueError):
        raise Unreadable(f"no readable {key} in the facts") from None


def check_session(gate, mode, corner, facts, layout_seen):
    session = f"{mode}/{corner}"
    values = defaultdict(list)
    for key, fields in facts:
        values[key].append(fields)

    found = (first(values, "design"), first(values, "mode"), first(values, "corner"))
    if found != ([gate.level], [mode], [corner]):
        gate.report(f"facts {session}", False, f"facts of {found}, not of {gate.level} {mode} {corner}")
        return
    unparsed = [" ".join(fields) for fields in values.get("unparsed", [])]
    unparsed += [" ".join([key] + fields) for key, fields in facts if key not in FACT_KEYS]
    if unparsed:
        gate.report(f"facts {session}", False, f"{len(unparsed)} lines the session could not read, first: {unparsed[0]}")
        return
    gate.report(f"facts {session}", True, f"{' '.join(first(values, 'database', ['?']))} with "
                f"{' '.join(first(values, 'constraints', ['?']))}")

    # parasitics
    state = first(values, "parasitics", ["missing"])
    estimated = state[0] not in ("extracted", "read")
    if estimated:
        gate.report(f"parasitics {session}", False, f"{' '.join(state)}, timed on placement estimates")
    elif state[0] == "read":
        gate.report(f"parasitics {session}", True, f"read from {' '.join(state[1:])}")
    else:
        gate.report(f"parasitics {session}", True, "extracted from the routed wires")

    # unconstrained endpoints
    ends = values.get("unconstrained", [])
    count = number(values, "unconstrained_count")
    rule = f"unconstrained {session}"
    if count != len(ends) or count != number(values, "unconstrained_listed"):
        gate.report(rule, False, f"the check counts {count} endpoints but lists {len(ends)}")
    else:
        faults = [("constrained", f"endpoints/{mode}", " ".join(fields)) for fields in ends]
        gate.judge(rule, faults, "no unconstrained endpoint")

    # worst slack of each check
    slack = {fields[0]: fields[1:] for fields in values.get("slack", []) if fields}
    items = [f"{check}/{mode}/{corner}" for check in SLACK_CHECKS]
    if all(slack.get(item) == ["none"] for item in items[:2]):
        gate.report(f"slack {session}", False, "no setup path is timed")
    for item in items:
        fields = slack.get(item)
        if not fields:
            gate.report(f"slack {item}", False, "missing from the facts")
        elif fields == ["none"]:
            gate.report(f"slack {item}", True, "no such path")
        else:
            try:
                value = float(fields[0])
            except ValueError:
                raise Unreadable(f"slack {item} is not a number: {fields[0]}") from None
            text = f"{value:.1f} ps at {fields[1] if len(fields) > 1 else '?'}"
            if estimated:
                text += " on placement estimates"
            gate.judge(f"slack {item}", [("slack", item, text)] if value < 0 else [], text)

    if values.get("macro_faults") is None:
        return
    layout_seen.append(session)

    # placement
    faults = [("placement", "placed", f"{fields[0]} unplaced") for fields in values.get("unplaced", [])]
    state = first(values, "placement_check", ["missing"])
    if state[0] not in ("clean", "failed") or number(values, "unplaced_count") != len(faults):
        gate.report("placement", False, "no placement check in the facts, or the unplaced count differs")
    else:
        if state[0] == "failed":
            faults.extend(placement_faults(state[1] if len(state) > 1 else "", " ".join(state[2:])))
        gate.judge("placement", faults, "every instance placed, check_placement clean")

    # macros
    items = {"unplaced": "placed", "outside_die": "inside", "off_grid": "on_grid", "overlaps": "overlap"}
    faults = []
    for fields in values.get("macro_fault", []):
        item = items.get(fields[1], fields[1]) if len(fields) > 1 else "?"
        faults.append(("placement" if item == "placed" else "macros", item, " ".join(fields)))
    if number(values, "macro_faults") != len(faults):
        gate.report("macros", False, "the fault count and the listed faults differ")
    else:
        gate.judge("macros", faults, f"{first(values, 'macro_count', ['?'])[0]} macros inside the die, "
                   "on the grid and apart")

    # supplies
    pins = values.get("supply_fault", [])
    faults = [("grid", "pins", " ".join(fields)) for fields in pins]
    grids = [fields for fields in values.get("grid", []) if fields]
    for fields in grids:
        if fields[1:2] != ["connected"]:
            faults.append(("grid", f"connected/{fields[0]}", " ".join([f"{fields[0]} not in one piece"] + fields[2:])))
    if not grids or number(values, "supply_nets") != len(grids):
        gate.report("supply", False, f"{len(grids)} supply nets checked")
    elif number(values, "supply_faults") != len(pins):
        gate.report("supply", False, "the fault count and the listed faults differ")
    else:
        gate.judge("supply", faults, f"every supply pin on a net of its kind, {', '.join(f[0] for f in grids)} "
                   "each in one piece")

    # unrouted nets
    unrouted = values.get("unrouted", [])
    if number(values, "unrouted_nets") != len(unrouted):
        gate.report("unrouted", False, "the net count and the listed nets differ")
    else:
        faults = [("routing", "opens", f"{' '.join(fields[:1])} ({' '.join(fields[1:2])} pins) has no wire")
                  for fields in unrouted]
        gate.judge("unrouted", faults, f"{first(values, 'routed_nets', ['?'])[0]} nets of two pins or more, "
                   "each with a wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="design name, as in signoff/pending")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--session", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "FACTS", "LOG"))
    args = parser.parse_args()

    try:
        pending, unparsed = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL pending: {error}")
        print(f"gate {args.level}: FAIL, 1 rules failed")
        return 1
    gate = Gate(args.level, pending)
    gate.report("pending", not unparsed, f"{len(pending)} rows that can cover the gate" if not unparsed
                else f"{len(unparsed)} unparsed rows, first {unparsed[0]}")

    layout_seen = []
    for mode, corner, facts_path, log in args.session:
        session = f"{mode}/{corner}"
        check_constraints(gate, session, mode, log)
        try:
            facts, ended = read_facts(facts_path)
        except OSError as error:
            gate.report(f"facts {session}", False, f"missing: {error}")
            continue
        if not ended:
            gate.report(f"facts {session}", False, f"{facts_path} stops before its end, the session failed")
            continue
        try:
            check_session(gate, mode, corner, facts, layout_seen)
        except Unreadable as error:
            gate.report(f"facts {session}", False, str(error))
    if len(layout_seen) != 1:
        gate.report("layout", False, f"layout facts in {len(layout_seen)} sessions, expected one")

    # router markers, grouped by rule and layer
    try:
        groups, unparsed = read_drc(args.drc)
    except OSError as error:
        gate.report("router drc", False, f"no report: {error}")
    else:
        if unparsed:
            gate.report("router drc", False, f"{len(unparsed)} unparsed lines in {args.drc}, first {unparsed[0]}")
        else:
            faults = [("routing", f"rules/{kind.replace(' ', '')}/{layer}", f"{count} {kind} on {layer}")
                      for (kind, layer), count in groups.most_common()]
            total = sum(groups.values())
            if faults:
                faults[0] = (faults[0][0], faults[0][1], f"{total} markers, {faults[0][2]}")
            gate.judge("router drc", faults, f"no marker in {args.drc}")

    print(f"gate {args.level}: {'FAIL' if gate.failed else 'PASS'}, {gate.failed} rules failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
