#!/usr/bin/env python3
"""Put the flat timing sessions of one build side by side.

Reads summary.csv and instances.csv of each session folder, prints the
session figures and then the instance table of every session, and exits
with 1 when a session or one of its sections is missing or empty.
"""

import csv
import os
import sys

SESSION_COLUMNS = [
    ("setup_wns_ps", "setup WNS"),
    ("setup_tns_ps", "setup TNS"),
    ("hold_wns_ps", "hold WNS"),
    ("unconstrained_endpoints", "unconstrained"),
    ("run_time_s", "time s"),
    ("peak_memory_mb", "memory MB"),
]

INSTANCE_COLUMNS = [
    ("instance", "instance"),
    ("sinks", "sinks"),
    ("latency_min_ps", "min"),
    ("latency_mean_ps", "mean"),
    ("latency_max_ps", "max"),
    ("setup_into_ps", "setup in"),
    ("setup_out_ps", "out"),
    ("setup_within_ps", "within"),
    ("hold_into_ps", "hold in"),
    ("hold_out_ps", "out"),
    ("hold_within_ps", "within"),
]


def read_session(folder):
    with open(os.path.join(folder, "summary.csv"), newline="") as stream:
        summary = {row["key"]: row["value"] for row in csv.DictReader(stream)}
    with open(os.path.join(folder, "instances.csv"), newline="") as stream:
        instances = list(csv.DictReader(stream))
    return summary, instances


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)) for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main(argv):
    if len(argv) < 3:
        print("usage: flat_table.py OUT SESSION...", file=sys.stderr)
        return 1
    out, sessions = argv[1], argv[2:]
    problems = []
    loaded = {}
    for session in sessions:
        try:
            summary, instances = read_session(os.path.join(out, session))
        except OSError as error:
            problems.append(f"{session}: {error}")
            continue
        if not instances:
            problems.append(f"{session}: instance table is empty")
        for key, _ in SESSION_COLUMNS:
            if not summary.get(key):
                problems.append(f"{session}: no {key}")
        for row in instances:
            for key, _ in INSTANCE_COLUMNS:
                if not row.get(key):
                    problems.append(f"{session}: {row.get('instance', '?')} has no {key}")
        loaded[session] = (summary, instances)

    rows = [[session] + [summary.get(key, "") for key, _ in SESSION_COLUMNS]
            for session, (summary, _) in loaded.items()]
    print(table(["session"] + [title for _, title in SESSION_COLUMNS], rows))
    for session, (_, instances) in loaded.items():
        print()
        print(f"{session}: clock insertion (ps) and worst slack across and within each instance (ps)")
        print(table([title for _, title in INSTANCE_COLUMNS],
                    [[row.get(key, "") for key, _ in INSTANCE_COLUMNS] for row in instances]))

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
