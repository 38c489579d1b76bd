#!/usr/bin/env python3
"""Utilization of the L-shaped core"""

import argparse
import os
import re
import subprocess
import sys

LINE = re.compile(r"^(PASS|FAIL) placed utilization: placed cells (\d+) um2 and macros (\d+) um2 over the L: "
                  r"([\d.]+) \(at most ([\d.]+)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--log", help="where the floorplan check's own output goes")
    args = parser.parse_args()
    label = os.path.basename(args.def_file)

    # Run the floorplan check, which owns the L's geometry
    print(f"running the floorplan check on {args.def_file}")
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", args.def_file,
                             "--start-def", args.start_def, "--settings", args.settings], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as handle:
            handle.write(output)
    others = [line for line in output.splitlines() if line.startswith("FAIL") and "placed utilization" not in line]
    for line in others:
        print(f"  floorplan check: {line}")

    # Take its utilization line
    found = [LINE.match(line) for line in output.splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        print(output[-1500:])
        print(f"FAIL L utilization of {label}: no utilization line in the floorplan check's output "
              f"(exit {result.returncode})")
        return 1
    verdict, cells, macros, utilization, limit = found[0].groups()
    print(f"standard cells {cells} um2, macros {macros} um2")
    print(f"{verdict} L utilization of {label}: {float(utilization):.4f} of the L core (at most {limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
