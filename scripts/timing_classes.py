#!/usr/bin/env python3
"""Setup endpoints of the core clock sorted by class"""

import argparse
import re
import sys

CLASSES = [
    ("ports", "ports"),
    ("sram_read", "SRAM read data"),
    ("sram_inputs", "SRAM inputs"),
    ("gate_enables", "clock-gate enables"),
    ("broadcast", "broadcast into the lag trees"),
    ("code_window", "code window"),
    ("accumulation", "per-lag accumulation"),
    ("tree_sum", "lag tree sum"),
    ("profile", "profile read-modify-write"),
    ("estimator", "estimator and divider"),
    ("scan_data", "scan data inputs"),
    ("other", "front end, sweep, buffer and registers"),
]

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[0-9.]+)$")


def classify(start, start_kind, end, end_kind):
    """Name the class of one path, first rule that matches"""
    if start_kind == "input" or end_kind == "output":
        return "ports"
    if "u_macro/A_DOUT" in start:
        return "sram_read"
    if "u_macro/" in end:
        return "sram_inputs"
    if end.endswith("/GATE"):
        return "gate_enables"
    if end.endswith("/SCD") or end.endswith("/SCE"):
        return "scan_data"
    if start.startswith(("u_sample_buffer.row_data", "u_correlator.tree_row")) and ".u_tree." in end:
        return "broadcast"
    if end.startswith("u_correlator.tree_row"):
        return "broadcast"
    if start.startswith(("u_code_store.window", "u_correlator.tree_window")) or end.startswith(
            ("u_code_store.window", "u_correlator.tree_window")):
        return "code_window"
    if end.startswith(("u_correlator.acc_", "u_correlator.hold_i", "u_correlator.hold_q")):
        return "accumulation"
    if ".u_tree.sum_" in end:
        return "tree_sum"
    if end.startswith("u_profile_acc."):
        return "profile"
    if end.startswith("u_estimator."):
        return "estimator"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="report_checks -format summary of the core clock's endpoints")
    parser.add_argument("--near", type=float, default=0.1, help="slack counted as near, ns")
    parser.add_argument("--title", default="", help="line printed above the table")
    args = parser.parse_args()

    # Read every endpoint line
    paths = []
    with open(args.listing) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip()
            if not line or line.startswith("Startpoint") or set(line) == {"-"}:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"timing classes: FAIL, line {number} not understood: {line}")
            start, start_kind, end, end_kind, slack = match.groups()
            paths.append((float(slack), start, start_kind, end, end_kind))
    if not paths:
        sys.exit("timing classes: FAIL, no endpoint in the listing")

    # Sort into classes
    table = {key: [] for key, _ in CLASSES}
    for slack, start, start_kind, end, end_kind in paths:
        table[classify(start, start_kind, end, end_kind)].append((slack, start, end))

    # Print the table, worst class first
    if args.title:
        print(args.title)
    print(f"{'class':40s} {'endpoints':>9s} {'failing':>7s} {'near':>5s} {'worst':>7s}  worst path")
    rows = [(min(table[key])[0] if table[key] else None, key, name) for key, name in CLASSES]
    rows.sort(key=lambda row: (row[0] is None, row[0]))
    for worst, key, name in rows:
        entries = table[key]
        if not entries:
            print(f"{name:40s} {0:9d} {0:7d} {0:5d} {'-':>7s}")
            continue
        failing = sum(1 for slack, _, _ in entries if slack < 0)
        near = sum(1 for slack, _, _ in entries if 0 <= slack < args.near)
        slack, start, end = min(entries)
        print(f"{name:40s} {len(entries):9d} {failing:7d} {near:5d} {slack:7.3f}  {start} -> {end}")
    total_failing = sum(1 for path in paths if path[0] < 0)
    print(f"timing classes: {len(paths)} endpoints, {total_failing} failing, worst {min(paths)[0]:.3f} ns")


if __name__ == "__main__":
    main()
