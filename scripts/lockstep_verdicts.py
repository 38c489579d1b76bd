#!/usr/bin/env python3
"""Testbench verdicts of two releases' lockstep runs"""

import argparse
import os
import re
import sys

SUMMARY_LINE = re.compile(r"(?P<run>\S+) +(?P<verdict>pass|FAIL) +\d+\.\d s(?:  \(exit (?P<status>\d+), .*\))?")
FINISH_LINE = re.compile(r"- \S+: Verilog \$finish")
STOP_LINE = re.compile(r"(\[[^]]*\] )?%Fatal: |%Error: \S+: Verilog \$(stop|fatal)|Aborting\.\.\.")
WATCHDOG = "watchdog: run still going"
LIMIT = re.compile(r"^\[[^]]*\] \S+: stopping after \d+ errors$")
FAILURE_LINE = re.compile(r"BENCH FAIL at (?P<time>\d+\.\d) ns: (?P<message>.*)")
OUTPUT_WORD = re.compile(r"(?P<head>(extra )?(profile|sync) word\b.* at drive cycle )(?P<cycle>\d+)(?P<tail>.*)")
PRINTED_NS = 0.1


class Unfinished(Exception):
    pass


def id_forms(value):
    return (f"0x{value:08x}", f"{value:08x}", f"{value:08X}", f"{value >> 16:04x}_{value & 0xffff:04x}")


def counted(number, one, more):
    return f"{number} {one if number == 1 else more}"


def output_word(line):
    failure = FAILURE_LINE.fullmatch(line)
    return OUTPUT_WORD.fullmatch(failure.group("message")) if failure else None


# A failure that names a profile or sync word comes when the bench takes the word, so with the
# outputs moved by whole clk cycles, its drive cycle and its time move with them. The bench
# prints the time to 0.1 ns, so the time may differ from the moved one by that much.
def moved_line(before, after, delay, period):
    old = FAILURE_LINE.fullmatch(before)
    new = FAILURE_LINE.fullmatch(after)
    word = output_word(before)
    if not old or not new or not word:
        return False
    message = f"{word.group('head')}{int(word.group('cycle')) + delay}{word.group('tail')}"
    late = float(new.group("time")) - float(old.group("time"))
    return new.group("message") == message and abs(late - delay * period) <= PRINTED_NS + 1e-6


def last_line(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        tail = handle.read().decode(errors="replace")
    return tail.rstrip("\n").rsplit("\n", 1)[-1]


class Release:
    def __init__(self, folder, name, period):
        self.folder = folder
        self.name = name
        self.period = period
        self.summaries = {}
        self.built = False

    # Read the build line and the verdict line of each run that tb/run.sh writes
    def read_summary(self):
        path = os.path.join(self.folder, "run.log")
        if not os.path.isfile(path):
            raise Unfinished(f"no {self.name} run.log in {self.folder}")
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("built in "):
                    self.built = True
                match = SUMMARY_LINE.fullmatch(line)
                if match:
                    self.summaries[match.group("run")] = match
        if not self.built:
            raise Unfinished(f"the {self.name} testbench was not built, see {self.folder}/logs/build.log")

    # Read one run's verdict and first failure line, and refuse a run that did not finish
    def read_run(self, run):
        summary = self.summaries.get(run)
        log = os.path.join(self.folder, "logs", run + ".log")
        trace = os.path.join(self.folder, "traces", run + ".trace")
        if summary is None:
            raise Unfinished(f"no verdict line of {run} in the {self.name} run.log")
        if not os.path.isfile(log):
            raise Unfinished(f"no {self.name} log {log}")
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        stop = next((line for line in lines if STOP_LINE.match(line)), None)
        if stop:
            raise Unfinished(f"the simulator stopped the {self.name} run: {stop!r}")
        status = int(summary.group("status") or 0)
        if status != 0:
            raise Unfinished(f"the {self.name} run ended with exit {status}, see {log}")
        if not any(FINISH_LINE.fullmatch(line) for line in lines):
            raise Unfinished(f"the {self.name} run did not reach $finish, see {log}")
        limit = next((line for line in lines if LIMIT.search(line)), None)
        if limit:
            raise Unfinished(f"the {self.name} run stopped at the bench's error limit: {limit!r}")
        watchdog = next((line for line in lines if WATCHDOG in line), None)
        if watchdog:
            raise Unfinished(f"the {self.name} watchdog ended the run: {watchdog!r}")
        if not any(f"clk period {self.period} ns" in line for line in lines):
            raise Unfinished(f"the {self.name} run does not state a clock period of {self.period} ns")
        if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
            raise Unfinished(f"no {self.name} trace {trace}")
        if not last_line(trace).startswith("E "):
            raise Unfinished(f"the {self.name} trace {trace} has no end line")

        # Take the bench's own verdict, and check it against its last line
        closing = [line for line in lines if not line.startswith("- ")][-1:] or [""]
        failures = [line for line in lines if line.startswith("BENCH FAIL at ")]
        verdict = summary.group("verdict")
        if verdict == "pass" and (closing[0] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines)):
            raise Unfinished(f"the {self.name} run passed without ending in BENCH PASS, see {log}")
        if verdict == "FAIL" and (closing[0] != "BENCH FAIL" or not failures):
            raise Unfinished(f"the {self.name} run failed without a failure line and BENCH FAIL at its end, see {log}")
        return verdict, failures[0] if failures else "", len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="run folder of the older release")
    parser.add_argument("--after", required=True, help="run folder of the newer release")
    parser.add_argument("--names", default="1.4,1.5", help="release names, older first")
    parser.add_argument("--ids", default="0x48530104,0x48530105", help="ID register values, older first")
    parser.add_argument("--period", required=True, help="clock period in ns that every run must state")
    parser.add_argument("--output-delay", type=int, help="clk cycles by which the newer release's profile and sync "
                        "words come later, and with them a first failure that names one")
    parser.add_argument("runs", nargs="+", help="run names")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))
    period = f"{float(args.period):.3f}"
    releases = (Release(args.before, names[0], period), Release(args.after, names[1], period))

    print(f"verdicts: {names[0]} runs in {args.before}, {names[1]} runs in {args.after}, clock period {period} ns")
    print(f"verdicts: a failure line may show 0x{ids[0]:08x} in {names[0]} where {names[1]} shows 0x{ids[1]:08x}")
    delay = args.output_delay
    if delay:
        print(f"verdicts: a first failure that names a profile or sync word must name a drive cycle {delay:+d} in "
              f"{names[1]}, at a time {delay * float(period):+.3f} ns within {PRINTED_NS} ns, and any other must be "
              f"the same")
    try:
        for release in releases:
            release.read_summary()
    except Unfinished as error:
        print(f"verdicts: FAIL, {error}")
        print(f"0 passed, {len(args.runs)} failed")
        return 1

    passed = 0
    failed = 0
    both_fail = 0
    both_pass = 0
    mapped = 0
    moved = 0
    for run in args.runs:
        try:
            (before_verdict, before_line, before_count), (after_verdict, after_line, after_count) = \
                (release.read_run(run) for release in releases)
            if before_verdict != after_verdict:
                raise Unfinished(f"the bench verdict differs: {names[0]} {before_verdict}, {names[1]} {after_verdict}")

            # Map the newer release's ID to the older one's in its failure line
            same_line = after_line
            for old, new in zip(id_forms(ids[0]), id_forms(ids[1])):
                same_line = same_line.replace(new, old)
            shifted = bool(delay) and output_word(before_line) is not None
            if shifted:
                same = moved_line(before_line, same_line, delay, float(period))
            else:
                same = same_line == before_line
            if not same:
                raise Unfinished(f"the first failure differs:\n{names[0]} {before_line}\n{names[1]} {after_line}")
            if before_count != after_count:
                raise Unfinished(f"the number of failures differs: {names[0]} {before_count}, {names[1]} {after_count}")
        except Unfinished as error:
            failed += 1
            print(f"FAIL  {run}")
            for line in str(error).splitlines():
                print(f"      {line}")
            continue
        passed += 1
        mapped += same_line != after_line
        moved += shifted
        if before_verdict == "pass":
            both_pass += 1
            print(f"pass  {run:48s} BENCH PASS on both")
        else:
            both_fail += 1
            print(f"pass  {run:48s} BENCH FAIL on both, {before_count:5d} failures, the first at "
                  f"{before_line.removeprefix('BENCH FAIL at ')}")

    # Sum up
    later = f", in {moved} of them {counted(delay, 'clk cycle', 'clk cycles')} later in {names[1]}" if moved else ""
    print(f"verdicts: {counted(both_fail, 'run fails', 'runs fail')} on both releases with the same first failure"
          f"{later}, {counted(both_pass, 'passes', 'pass')} on both")
    print(f"verdicts: {counted(mapped, 'first failure line is', 'first failure lines are')} equal only with the IDs "
          f"mapped")
    if delay:
        print(f"verdicts: {counted(moved, 'first failure line names', 'first failure lines name')} an output word "
              f"{counted(delay, 'clk cycle', 'clk cycles')} later in {names[1]}, with the drive cycle {delay:+d} and "
              f"the time {delay * float(period):+.3f} ns")
    if failed:
        print(f"verdicts: FAIL, {failed} of {len(args.runs)} runs differ in their verdict or did not finish")
    else:
        print(f"verdicts: PASS, every run finished and has the same verdict on {names[0]} and {names[1]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
