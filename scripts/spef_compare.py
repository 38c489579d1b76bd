#!/usr/bin/env python3
"""Compare the total capacitance of each net in two SPEF files of one layout.

Prints the sum over the nets that both hold, and the median and the 10th and
90th percentile of the per-net ratio of the first file to the second. Fails
when a file holds no net, when the files hold different nets, or when their
capacitance units differ in kind.
"""

import argparse
import re
import statistics
import sys

UNIT = re.compile(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)")


def load(path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and re.match(r"\*[A-Z_]+", line):
                in_map = False
            if scale is None:
                unit = UNIT.match(line)
                if unit:
                    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
                    continue
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    sys.exit(f"spef_compare: FAIL, unparsed line in {path}: {line.strip()}")
                totals[names.get(parts[1], parts[1])] = float(parts[2])
            elif in_map and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if scale is None:
        sys.exit(f"spef_compare: FAIL, no *C_UNIT in {path}")
    if not totals:
        sys.exit(f"spef_compare: FAIL, no net in {path}")
    return {name: cap * scale for name, cap in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--small", type=float, default=15.0, help="upper bound of a small net in fF")
    args = parser.parse_args()
    first = load(args.first)
    second = load(args.second)
    if set(first) != set(second):
        only = sorted(set(first) ^ set(second))
        sys.exit(f"spef_compare: FAIL, {len(only)} nets are in one file only, such as {only[0]}")
    names = sorted(first)
    total_first = sum(first[n] for n in names)
    total_second = sum(second[n] for n in names)
    ratios = sorted(first[n] / second[n] for n in names if second[n] > 2.0)
    small = sorted(first[n] / second[n] for n in names if 2.0 < second[n] < args.small)
    if not ratios or not small:
        sys.exit("spef_compare: FAIL, no net above 2 fF to compare")
    print(f"nets: {len(names)}")
    print(f"total capacitance: {total_first:.1f} fF against {total_second:.1f} fF, ratio {total_first / total_second:.4f}")
    print(f"per-net ratio (nets above 2 fF, {len(ratios)}): median {statistics.median(ratios):.4f}, "
          f"10th percentile {ratios[len(ratios) // 10]:.4f}, 90th {ratios[9 * len(ratios) // 10]:.4f}")
    print(f"per-net ratio (nets of 2 to {args.small:g} fF, {len(small)}): median {statistics.median(small):.4f}")


if __name__ == "__main__":
    main()
