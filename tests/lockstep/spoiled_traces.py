#!/usr/bin/env python3
"""Lockstep comparison against spoiled traces"""

import argparse
import os
import re
import shutil
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "lockstep_compare.py")
CLK_RING_SO = 21
CLK_SMP_I = 3
CLK_PROF_DATA = 18
RING_SHIFT = 3
RING_UPDATE = 4
RING_SI = 5
RING_SO = 7


def read(path):
    with open(path) as handle:
        return handle.readlines()


def write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


def set_field(line, index, value):
    fields = line.split()
    fields[index] = value
    return " ".join(fields) + "\n"


def flip_hex(value):
    return value[:-1] + format(int(value[-1], 16) ^ 1, "x")


def middle_clk_line(lines):
    index = len(lines) // 2
    while not lines[index].startswith("C "):
        index += 1
    return index


def so_field(line):
    return CLK_RING_SO if line.startswith("C ") else RING_SO


# Find the lines of the first differing ID response
def id_response_lines(before, after):
    def differs(index):
        line = before[index]
        return line[0] in "CR" and line.split()[so_field(line)] != after[index].split()[so_field(line)]

    first = next((index for index in range(len(before)) if differs(index)), None)
    if first is None:
        raise SystemExit("spoiled traces: no ID read response differs in the good traces")
    last = first
    while differs(last + 1):
        last += 1
    return range(first, last + 1)


# Find the shift edges of a command frame past the first quarter of the trace
def command_frame(lines):
    frame = []
    for index, line in enumerate(lines):
        if not line.startswith("R "):
            continue
        fields = line.split()
        if fields[RING_SHIFT] == "1":
            frame.append(index)
        else:
            if fields[RING_UPDATE] == "1" and len(frame) >= 41 and index > len(lines) // 4:
                return frame[-41:]
            frame = []
    raise SystemExit("spoiled traces: no command frame in the good trace")


def spoil(case, before, after):
    if case == "output bit":
        index = middle_clk_line(after)
        after[index] = set_field(after[index], CLK_PROF_DATA, flip_hex(after[index].split()[CLK_PROF_DATA]))
    elif case == "input bit":
        index = middle_clk_line(after)
        after[index] = set_field(after[index], CLK_SMP_I, flip_hex(after[index].split()[CLK_SMP_I]))
    elif case == "ring_so outside an ID read":
        index = command_frame(after)[20]
        after[index] = set_field(after[index], RING_SO, "1" if after[index].split()[RING_SO] == "0" else "0")
    elif case == "command bit outside an ID read":
        index = command_frame(after)[35]
        after[index] = set_field(after[index], RING_SI, "1" if after[index].split()[RING_SI] == "0" else "0")
    elif case == "ID read of 0x48530107":
        for index in id_response_lines(before, after):
            after[index] = set_field(after[index], so_field(after[index]), "1")
    elif case == "ID read unchanged":
        for index in id_response_lines(before, after):
            after[index] = before[index]
    elif case == "cut short":
        del after[-200:]
    elif case == "fewer cycles":
        kept = after[:len(after) // 2]
        clk = sum(line.startswith("C ") for line in kept)
        ring = sum(line.startswith("R ") for line in kept)
        after[:] = kept + [f"E {clk} {ring}\n"]
    elif case == "unparsed line":
        index = middle_clk_line(after)
        before[index] = after[index] = after[index].replace(" > ", " ")
    elif case == "no end line":
        del before[-1]
        del after[-1]
    elif case == "empty trace":
        after.clear()


CASES = [
    ("output bit", "workload", r"first difference at clk cycle \d+, port prof_data: 1\.3 \w+, 1\.4 \w+"),
    ("input bit", "workload", r"first difference at clk cycle \d+, port smp_i:"),
    ("ring_so outside an ID read", "workload", r"port ring_so: .*\n.*is not the response to an ID read"),
    ("command bit outside an ID read", "workload", r"port ring_si: .*\n.*is not an ID read that carries"),
    ("ID read of 0x48530107", "ring,change_page", r"port ring_so: .*\n.*ID read .*1\.4 0x48530107, expected"),
    ("ID read unchanged", "ring,change_page", r"ID read .*1\.3 reads 0x48530103, 1\.4 0x48530103, expected"),
    ("cut short", "workload", r"the 1\.4 trace ends after clk cycle \d+, the other goes on"),
    ("fewer cycles", "workload", r"the 1\.4 trace ends after clk cycle \d+, the other goes on"),
    ("unparsed line", "workload", r"cannot parse a line of the 1\.3 trace"),
    ("no end line", "workload", r"no end line after clk cycle \d+, so the simulation did not finish"),
    ("empty trace", "workload", r"empty 1\.4 trace"),
    ("missing trace", "workload", r"no 1\.4 trace"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the good 1.3 traces")
    parser.add_argument("--after", required=True, help="folder of the good 1.4 traces")
    parser.add_argument("--work", required=True, help="folder for the spoiled copies")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for case, run, pattern in CASES:
        folder = os.path.join(args.work, re.sub(r"\W+", "_", case))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "before"))
        os.makedirs(os.path.join(folder, "after"))

        # Write the spoiled pair
        print(f"== spoiled traces: {case}, in {run}")
        before = read(os.path.join(args.before, run + ".trace"))
        after = read(os.path.join(args.after, run + ".trace"))
        spoil(case, before, after)
        write(os.path.join(folder, "before", run + ".trace"), before)
        if case != "missing trace":
            write(os.path.join(folder, "after", run + ".trace"), after)

        # Compare, and require a failure with its reason
        result = subprocess.run([sys.executable, COMPARE, "--before", os.path.join(folder, "before"),
                                 "--after", os.path.join(folder, "after"), run],
                                capture_output=True, text=True)
        with open(os.path.join(folder, "compare.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        reason = [line.strip() for line in result.stdout.splitlines() if line.startswith("      ")]
        if result.returncode == 0:
            print(f"FAIL  {case}: the comparison passed")
            failed += 1
        elif not re.search(pattern, result.stdout):
            print(f"FAIL  {case}: the comparison failed without /{pattern}/, see {folder}/compare.log")
            failed += 1
        else:
            for line in reason:
                print(f"    {line}")
            print(f"fails as it must: {case}")
            passed += 1

    print(f"spoiled traces: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
