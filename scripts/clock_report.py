#!/usr/bin/env python3
"""Clock tree report"""

import argparse
import os
import shutil
import subprocess
import sys
import time

CORNERS = ("slow", "fast")
MODES = {
    "func": ["constraints/hoist_sync_func_case.sdc", "constraints/hoist_sync_func.sdc"],
    "shift": ["constraints/hoist_sync_shift.sdc"],
}
GROUPS = ("tree", "flops", "macros", "ports")


def fail(message):
    print(f"FAIL clock report: {message}")
    sys.exit(1)


def parse(lines, label):
    result = {"latency": {}, "sinks": {}, "limits": {}, "slew": {}, "over": [], "unclocked": [], "done": False,
              "branches": [], "ends": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "sinks":
                result["sinks"][words[1]] = tuple(int(word) for word in words[2:5])
            elif words[0] == "latency" and words[3] == "0":
                result["latency"][(words[1], words[2])] = None
            elif words[0] == "latency":
                low, mean, high, skew = (float(word) for word in words[4:8])
                result["latency"][(words[1], words[2])] = {
                    "count": int(words[3]), "min": low, "mean": mean, "max": high, "skew": skew,
                    "min_pin": words[8], "max_pin": words[9]}
            elif words[0] == "slew_limit" and words[1] != "none":
                result["limits"][words[1]] = float(words[2])
            elif words[0] == "slew" and words[2] == "0":
                result["slew"][words[1]] = None
            elif words[0] == "slew":
                result["slew"][words[1]] = (int(words[2]), float(words[3]), words[4])
            elif words[0] == "over":
                result["over"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "branch":
                result["branches"].append((words[1], words[2], int(words[3]), *(float(word) for word in words[4:7])))
            elif words[0] in ("early", "late"):
                result["ends"].append((words[0], words[1], float(words[2]), words[3], words[4]))
            elif words[0] == "unclocked":
                result["unclocked"].append((words[1], words[2]))
            elif line.strip() == "clock report done":
                result["done"] = True
        except (IndexError, ValueError):
            fail(f"{label}: cannot read line: {line.strip()}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--spef", help="parasitics; default: final.spef beside a final DEF, else estimated")
    parser.add_argument("--mode", action="append", default=[],
                        help="NAME=SDC[,SDC...] in place of the project's modes")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", default="build/own/clock")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings holding clock_skew_bound")
    args = parser.parse_args()

    # Skew bound of the physical plan, judged at the slow corner
    bound = None
    if os.path.isfile(args.settings):
        for line in open(args.settings):
            words = line.split()
            if len(words) == 3 and words[:2] == ["set", "clock_skew_bound"]:
                bound = float(words[2])
    if bound is None:
        fail(f"no clock_skew_bound in {args.settings}")

    # Inputs
    modes = MODES
    if args.mode:
        modes = {}
        for entry in args.mode:
            name, _, files = entry.partition("=")
            modes[name] = files.split(",")
    spef = args.spef
    if spef is None and os.path.basename(args.def_file) == "final.def":
        candidate = os.path.join(os.path.dirname(args.def_file), "final.spef")
        spef = candidate if os.path.isfile(candidate) else None
    for path in [args.def_file] + ([spef] if spef else []) + [file for files in modes.values() for file in files]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if shutil.which(args.openroad) is None:
        fail(f"{args.openroad} is not on the path")
    os.makedirs(args.out, exist_ok=True)
    print(f"layout {args.def_file}, parasitics {spef or 'estimated from placement'}")
    if spef:
        print("the one set of extracted parasitics serves both corners")

    # One session for each mode and corner
    stamps = {path: os.path.getmtime(path) for path in [args.def_file] + ([spef] if spef else [])}
    results = {}
    for mode, sdc_files in modes.items():
        for corner in CORNERS:
            log = os.path.join(args.out, f"{mode}_{corner}.log")
            environment = dict(os.environ, NUM_CORES=str(args.threads), CLOCK_DEF=args.def_file,
                               CLOCK_SPEF=spef or "", CLOCK_MODE=mode, CLOCK_CORNER=corner,
                               CLOCK_SDC=" ".join(sdc_files))
            print(f"timing {mode} at the {corner} corner, log in {log}")
            start = time.time()
            with open(log, "w") as handle:
                try:
                    status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit",
                                             "scripts/clock_report.tcl"], env=environment, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    fail(f"{mode} {corner}: over {args.timeout} s")
            lines = open(log, errors="replace").read().splitlines()
            result = parse(lines, f"{mode} {corner}")
            if status != 0 or not result["done"]:
                print("\n".join(line for line in lines[-10:]))
                fail(f"{mode} {corner}: the session failed (exit {status}), see {log}")
            print(f"  done in {time.time() - start:.0f} s")
            results[(mode, corner)] = result

    # Every session must have read the same layout
    if any(os.path.getmtime(path) != stamp for path, stamp in stamps.items()):
        fail("the layout was rewritten during the run; run it again")

    # Table
    problems = []
    rows = []
    header = (f"{'mode':6} {'corner':6} {'clock':9} {'group':7} {'sinks':>6} {'min ns':>8} {'mean ns':>8} "
              f"{'max ns':>8} {'skew ns':>8}")
    for (mode, corner), result in results.items():
        if not result["sinks"]:
            problems.append(f"{mode} {corner}: no clock found")
        for clock, counts in result["sinks"].items():
            if counts[0] == 0:
                problems.append(f"{mode} {corner}: {clock} reaches no register")
            for group in GROUPS:
                figures = result["latency"].get((clock, group))
                if figures is None:
                    if group != "macros":
                        problems.append(f"{mode} {corner}: {clock} has no {group} latency")
                    continue
                rows.append(f"{mode:6} {corner:6} {clock:9} {group:7} {figures['count']:6d} {figures['min']:8.3f} "
                            f"{figures['mean']:8.3f} {figures['max']:8.3f} {figures['skew']:8.3f}")
        for clock, pin in result["unclocked"]:
            problems.append(f"{mode} {corner}: {clock} pin {pin} has no arrival")
    print("insertion delay and skew, midway between early and late arrival (ports: registers on port paths)")
    print(header)
    print("\n".join(rows))

    # Branches and the earliest and latest sinks, functional mode at the slow corner
    detail = results.get(("func", "slow"))
    if detail:
        print("latency of each branch, func at the slow corner (tree: no clock gate; :sram: SRAM clock pins)")
        print(f"{'clock':9} {'branch':52} {'sinks':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8}")
        for clock, branch, count, low, mean, high in detail["branches"]:
            print(f"{clock:9} {branch:52} {count:6d} {low:8.3f} {mean:8.3f} {high:8.3f}")
        for end, clock, value, pin, branch in detail["ends"]:
            print(f"{end:5} {clock:9} {value:8.3f} {pin} ({branch})")
        if not detail["branches"]:
            problems.append("func slow: no branch latency was reported")

    # Skew against the bound at the slow corner
    for (mode, corner), result in results.items():
        if corner != "slow":
            continue
        for clock in result["sinks"]:
            figures = result["latency"].get((clock, "tree"))
            if figures and figures["skew"] > bound:
                problems.append(f"{mode} {corner}: {clock} skew {figures['skew']:.3f} ns over the bound of {bound} ns")
    print(f"skew bound {bound} ns at the slow corner, from the layout settings")

    # Slew along the clock paths, where a limit is set
    limited = False
    for (mode, corner), result in results.items():
        for clock, limit in result["limits"].items():
            limited = True
            figures = result["slew"].get(clock)
            if figures is None:
                problems.append(f"{mode} {corner}: no clock-path pin of {clock} was checked")
                continue
            over = [item for item in result["over"] if item[0] == clock]
            print(f"{mode} {corner} {clock}: {figures[0]} clock-path pins, worst slew {figures[1]:.3f} ns at "
                  f"{figures[2]} (limit {limit} ns), {len(over)} over")
            for item in over[:10]:
                print(f"  over: {item[1]} {item[2]:.3f} ns")
            if over:
                problems.append(f"{mode} {corner}: {len(over)} {clock} clock-path pins over {limit} ns")
    if not limited:
        print("the constraints set no clock-path slew limit, so clock-path slew is not judged")

    # Summary
    with open(os.path.join(args.out, "clock_report.txt"), "w") as handle:
        handle.write(header + "\n" + "\n".join(rows) + "\n")
    slow = results.get(("func", "slow"), next(iter(results.values())))
    figure = ", ".join(f"{clock} skew {slow['latency'][(clock, 'tree')]['skew']:.3f} ns"
                       for clock in slow["sinks"] if slow["latency"].get((clock, "tree")))
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL clock report: {len(problems)} faults; {figure}")
        return 1
    print(f"PASS clock report: {figure} at the slow corner, within {bound} ns; "
          f"{'clock-path slew within its limits' if limited else 'no clock-path slew limit set'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
