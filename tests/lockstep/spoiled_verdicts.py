#!/usr/bin/env python3
"""Verdict comparison against spoiled run logs"""

import argparse
import os
import re
import shutil
import subprocess
import sys

VERDICTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "lockstep_verdicts.py")
FAILURE_LINE = re.compile(r"BENCH FAIL at (\d+\.\d) ns: (.* at drive cycle )(\d+)(.*)\n")


def read(path):
    with open(path) as handle:
        return handle.readlines()


def write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


def summary_index(lines, run):
    for index, line in enumerate(lines):
        if line.split()[:1] == [run] and re.search(r" (pass|FAIL) ", line):
            return index
    raise SystemExit(f"spoiled verdicts: no verdict line of {run} in the good run.log")


def summary(run, verdict, status=0):
    if verdict == "pass":
        return f"{run:<12} pass     0.1 s\n"
    return f"{run:<12} FAIL     0.1 s  (exit {status}, logs/{run}.log)\n"


def first_failure(lines):
    for index, line in enumerate(lines):
        if line.startswith("BENCH FAIL at "):
            return index
    raise SystemExit("spoiled verdicts: no failure line in the good log")


def closing(lines, text):
    index = next(index for index in range(len(lines) - 1, -1, -1) if not lines[index].startswith("- "))
    if lines[index].rstrip("\n") != text:
        raise SystemExit(f"spoiled verdicts: the good log does not end in {text}")
    return index


# Cases that spoil a failure, and need a failing pair where both good runs pass
NEEDS_FAILURE = ("first failure one cycle more", "first failure not moved", "drive cycle moved but not the time",
                 "bench passes on one release only", "first failure differs", "one failure fewer",
                 "ID in a failure line", "third ID in a failure line", "simulator stop", "bench error limit",
                 "the same failures on both")


# Make a passing pair fail alike with two failures, the newer's moved by the output delay
def failing_pair(sides, run, period, delay):
    for side, cycles in zip(sides, (0, delay or 0)):
        index = closing(side["log"], "BENCH PASS")
        time = 5000.0 + cycles * float(period)
        side["log"][index:index + 1] = [
            f"BENCH FAIL at {time:.1f} ns: sync word 0 at drive cycle {700 + cycles}: "
            "got 0000000000000001, expected 0000000000000000\n",
            f"BENCH FAIL at {time + float(period):.1f} ns: sync word 1 at drive cycle {701 + cycles}: "
            "got 0000000000000003, expected 0000000000000002\n",
            "BENCH FAIL\n"]
        side["summary"] = summary(run, "FAIL")


# Write the older release's first failure into the newer log, moved by whole clk cycles
def moved_failure(sides, cycles, time_cycles, period):
    before, after = sides
    match = FAILURE_LINE.fullmatch(before["log"][first_failure(before["log"])])
    if match is None:
        raise SystemExit("spoiled verdicts: the good first failure names no drive cycle")
    time = float(match.group(1)) + time_cycles * float(period)
    after["log"][first_failure(after["log"])] = (f"BENCH FAIL at {time:.1f} ns: {match.group(2)}"
                                                 f"{int(match.group(3)) + cycles}{match.group(4)}\n")


def spoil(case, run, sides, ids, period, delay):
    before, after = sides
    if case == "bench passes on one release only":
        after["log"] = [line for line in after["log"]
                        if not line.startswith("BENCH FAIL") and "%Error" not in line and "stopping after" not in line]
        finish = next(index for index, line in enumerate(after["log"]) if "Verilog $finish" in line)
        after["log"].insert(finish, "BENCH PASS\n")
        after["summary"] = summary(run, "pass")
    elif case == "bench fails on one release only":
        index = closing(after["log"], "BENCH PASS")
        after["log"][index:index + 1] = ["BENCH FAIL at 5000.0 ns: sync word 0 at drive cycle 700: spoiled\n",
                                         "BENCH FAIL\n"]
        after["summary"] = summary(run, "FAIL")
    elif case == "first failure differs":
        index = first_failure(after["log"])
        after["log"][index] = after["log"][index].replace("got ", "got 1", 1)
    elif case == "one failure fewer":
        index = max(index for index, line in enumerate(after["log"]) if line.startswith("BENCH FAIL at "))
        del after["log"][index]
    elif case in ("ID in a failure line", "third ID in a failure line"):
        shown = ids[1] if case == "ID in a failure line" else 0x48530107
        for side, value in ((before, ids[0]), (after, shown)):
            index = first_failure(side["log"])
            side["log"][index] = side["log"][index].rstrip("\n") + f", ID 0x{value:08x}\n"
    elif case == "simulator stop":
        index = first_failure(after["log"]) + 2
        after["log"][index:] = ["%Error: tb/hoist_sync_tb.sv:197: Verilog $stop\n", "Aborting...\n"]
        after["summary"] = summary(run, "FAIL", 1)
    elif case == "bench error limit":
        for side in sides:
            index = first_failure(side["log"]) + 2
            side["log"][index:index] = [f"[112929.2 ns] {run}: stopping after 1 errors\n", "BENCH FAIL\n"]
    elif case == "time-out":
        for side in sides:
            side["log"] = side["log"][:len(side["log"]) // 2]
            side["summary"] = summary(run, "FAIL", 124)
    elif case == "watchdog":
        for side in sides:
            index = closing(side["log"], "BENCH PASS")
            side["log"][index:index + 1] = ["BENCH FAIL at 9000001.0 ns: watchdog: run still going after 9000000 ns\n",
                                            "BENCH FAIL\n"]
            side["summary"] = summary(run, "FAIL")
    elif case == "no $finish":
        after["log"] = [line for line in after["log"] if "Verilog $finish" not in line]
    elif case == "other clock period":
        after["log"] = [line.replace(f"clk period {period} ns", "clk period 7.500 ns") for line in after["log"]]
    elif case == "trace without end line":
        after["trace"] = after["trace"][:len(after["trace"]) // 2]
    elif case == "no verdict line":
        after["summary"] = None
    elif case == "no build":
        after["run"] = [line for line in after["run"] if not line.startswith("built in ")]
    elif case == "missing log":
        after["log"] = None
    elif case == "missing run.log":
        after["run"] = None
    elif case == "first failure not moved":
        moved_failure(sides, 0, 0, period)
    elif case == "first failure one cycle more":
        moved_failure(sides, delay + 1, delay + 1, period)
    elif case == "drive cycle moved but not the time":
        moved_failure(sides, delay, 0, period)


def cases(names, ids, period, delay):
    before, after = (re.escape(name) for name in names)
    moved = [] if delay is None else [
        ("first failure one cycle more", "workload",
         rf"the first failure differs:\n.*drive cycle (\d+).*\n.*{after} .* drive cycle (?!\1)\d+"),
    ]
    if delay:
        moved += [
            ("first failure not moved", "workload", rf"the first failure differs:\n +{before} (.*)\n +{after} \1\n"),
            ("drive cycle moved but not the time", "workload",
             rf"the first failure differs:\n +{before} BENCH FAIL at ([\d.]+) ns.*\n +{after} BENCH FAIL at \1 ns"),
        ]
    return moved + [
        ("the same failures on both", "workload", r"verdicts: PASS"),
        ("bench passes on one release only", "workload", rf"the bench verdict differs: {before} FAIL, {after} pass"),
        ("bench fails on one release only", "reset_loop", rf"the bench verdict differs: {before} pass, {after} FAIL"),
        ("first failure differs", "workload", rf"the first failure differs:\n.*\n.*{after} BENCH FAIL at .*got 1"),
        ("one failure fewer", "workload", rf"the number of failures differs: {before} (\d+), {after} (?!\1)\d+"),
        ("ID in a failure line", "workload", r"1 first failure line is equal only with the IDs mapped"),
        ("third ID in a failure line", "workload", r"the first failure differs:\n.*\n.*0x48530107"),
        ("simulator stop", "workload", rf"the simulator stopped the {after} run: '%Error: .*Verilog \$stop'"),
        ("bench error limit", "workload", rf"the {before} run stopped at the bench's error limit"),
        ("time-out", "reset_loop", rf"the {before} run ended with exit 124"),
        ("watchdog", "reset_loop", rf"the {before} watchdog ended the run"),
        ("no $finish", "reset_loop", rf"the {after} run did not reach \$finish"),
        ("other clock period", "workload", rf"the {after} run does not state a clock period of {re.escape(period)} ns"),
        ("trace without end line", "workload", rf"the {after} trace .* has no end line"),
        ("no verdict line", "reset_start", rf"no verdict line of reset_start in the {after} run.log"),
        ("no build", "reset_start", rf"the {after} testbench was not built"),
        ("missing log", "reset_start", rf"no {after} log "),
        ("missing run.log", "reset_start", rf"no {after} run.log"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="run folder of the older release, with a good run")
    parser.add_argument("--after", required=True, help="run folder of the newer release, with a good run")
    parser.add_argument("--work", required=True, help="folder for the spoiled copies")
    parser.add_argument("--names", default="1.4,1.5", help="release names, older first")
    parser.add_argument("--ids", default="0x48530104,0x48530105", help="ID register values, older first")
    parser.add_argument("--period", required=True, help="clock period in ns of the good runs")
    parser.add_argument("--output-delay", type=int, help="clk cycles by which the newer release's output words "
                        "come later")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))
    period = f"{float(args.period):.3f}"

    passed = 0
    failed = 0
    shift = [] if args.output_delay is None else ["--output-delay", str(args.output_delay)]
    for case, run, pattern in cases(names, ids, period, args.output_delay):
        folder = os.path.join(args.work, re.sub(r"\W+", "_", case).strip("_"))
        shutil.rmtree(folder, ignore_errors=True)
        print(f"== spoiled verdicts: {case}, in {run}")

        # Read the good run of each release
        sides = []
        for source in (args.before, args.after):
            lines = read(os.path.join(source, "run.log"))
            index = summary_index(lines, run)
            sides.append({"run": lines, "index": index, "summary": lines[index],
                          "log": read(os.path.join(source, "logs", run + ".log")), "trace": None,
                          "trace_source": os.path.abspath(os.path.join(source, "traces", run + ".trace"))})
        if case == "trace without end line":
            sides[1]["trace"] = read(sides[1]["trace_source"])
        if case in NEEDS_FAILURE and not any(line.startswith("BENCH FAIL at ") for line in sides[0]["log"]):
            failing_pair(sides, run, period, args.output_delay)
        spoil(case, run, sides, ids, period, args.output_delay)

        # Write the spoiled pair, with the good traces linked
        for side, name in zip(sides, ("before", "after")):
            os.makedirs(os.path.join(folder, name, "logs"))
            os.makedirs(os.path.join(folder, name, "traces"))
            if side["run"] is not None:
                lines = list(side["run"])
                lines[side["index"]] = side["summary"] or ""
                write(os.path.join(folder, name, "run.log"), lines)
            if side["log"] is not None:
                write(os.path.join(folder, name, "logs", run + ".log"), side["log"])
            trace = os.path.join(folder, name, "traces", run + ".trace")
            if side["trace"] is not None:
                write(trace, side["trace"])
            else:
                os.symlink(side["trace_source"], trace)

        # Compare, and require a failure with its reason, or a pass for the mapped ID
        result = subprocess.run([sys.executable, VERDICTS, "--before", os.path.join(folder, "before"),
                                 "--after", os.path.join(folder, "after"), "--names", args.names,
                                 "--ids", args.ids, "--period", period, *shift, run],
                                capture_output=True, text=True)
        with open(os.path.join(folder, "verdicts.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        must_pass = case in ("ID in a failure line", "the same failures on both")
        reason = [line.strip() for line in result.stdout.splitlines()
                  if line.startswith(("      ", "verdicts: FAIL, the", "verdicts: FAIL, no"))]
        if (result.returncode == 0) != must_pass:
            print(f"FAIL  {case}: the comparison {'failed' if must_pass else 'passed'}, see {folder}/verdicts.log")
            failed += 1
        elif not re.search(pattern, result.stdout):
            print(f"FAIL  {case}: the comparison ended without /{pattern}/, see {folder}/verdicts.log")
            failed += 1
        else:
            for line in reason or [line for line in result.stdout.splitlines() if "mapped" in line]:
                print(f"    {line}")
            print(f"{'passes' if must_pass else 'fails'} as it must: {case}")
            passed += 1

    print(f"spoiled verdicts: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
