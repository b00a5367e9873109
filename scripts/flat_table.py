#!/usr/bin/env python3
"""Put the flat timing sessions of one build side by side.

Reads summary.csv and instances.csv of each session folder, prints the
session figures and then the instance table of every session, and judges
the clock at every SS session: insertion to the latest flop or SRAM clock
pin, the spread within each slice (SRAM pins included) and across the
block. Exits with 1 when a limit is missed or a session or one of its
sections is missing or empty.
"""

import argparse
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that holds one folder for each session")
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER")
    parser.add_argument("--max-insertion", type=float, default=650.0, help="ps")
    parser.add_argument("--max-slice-skew", type=float, default=60.0, help="ps")
    parser.add_argument("--max-block-skew", type=float, default=120.0, help="ps")
    args = parser.parse_args(argv[1:])
    out, sessions = args.out, args.sessions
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

    verdicts = []
    judged = [session for session in loaded if session.endswith("_SS")]
    if not judged:
        problems.append("no SS session to judge the clock on")
    for session in judged:
        verdicts += judge_clock(session, loaded[session][1], args)
    print()
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems or not all(passed for passed, _ in verdicts) else 0


def judge_clock(session, instances, args):
    """(passed, text) for the insertion and the spreads of one session."""
    verdicts = []
    try:
        latencies = [(row["instance"], float(row["latency_min_ps"]), float(row["latency_max_ps"]))
                     for row in instances]
    except (KeyError, ValueError) as error:
        return [(False, f"clock {session}: unreadable latency ({error})")]
    if not latencies:
        return [(False, f"clock {session}: no instances")]
    latest = max(latencies, key=lambda entry: entry[2])
    verdicts.append((latest[2] <= args.max_insertion,
                     f"clock insertion {session}: {latest[2]:.1f} ps in {latest[0]} "
                     f"(at most {args.max_insertion:g})"))
    low = min(entry[1] for entry in latencies)
    verdicts.append((latest[2] - low <= args.max_block_skew,
                     f"clock skew block {session}: {latest[2] - low:.1f} ps "
                     f"(at most {args.max_block_skew:g})"))
    slices = [entry for entry in latencies if entry[0] != "spine"]
    if not slices:
        verdicts.append((False, f"clock skew slice {session}: no slice instances"))
    else:
        widest = max(slices, key=lambda entry: entry[2] - entry[1])
        verdicts.append((widest[2] - widest[1] <= args.max_slice_skew,
                         f"clock skew slice {session}: {widest[2] - widest[1]:.1f} ps in {widest[0]} "
                         f"(at most {args.max_slice_skew:g})"))
    return verdicts


if __name__ == "__main__":
    sys.exit(main(sys.argv))
