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


# Find the lines of each data bit of that response, bit 0 first
# The IDs differ in bit 0, which is shifted last, and ring_so holds each bit
# from one ring_clk edge up to the R line of the next.
def id_bit_lines(before, after):
    last = id_response_lines(before, after)[-1]
    if not after[last].startswith("R "):
        raise SystemExit("spoiled traces: the differing ID response does not end at a ring_clk edge")
    edges = [index for index in range(last, -1, -1) if after[index].startswith("R ")][:33]
    if len(edges) < 33:
        raise SystemExit("spoiled traces: the differing ID response starts too early in the trace")
    return [range(edges[bit + 1] + 1, edges[bit] + 1) for bit in range(32)]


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


def spoil(case, before, after, ids, spoiled_id):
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
    elif case == f"ID read of 0x{spoiled_id:08x}":
        for bit, lines in enumerate(id_bit_lines(before, after)):
            if (spoiled_id ^ ids[1]) >> bit & 1:
                for index in lines:
                    field = so_field(after[index])
                    after[index] = set_field(after[index], field, "1" if after[index].split()[field] == "0" else "0")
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


def cases(names, ids, spoiled_id):
    before, after = (re.escape(name) for name in names)
    return [
        ("output bit", "workload", rf"first difference at clk cycle \d+, port prof_data: {before} \w+, {after} \w+"),
        ("input bit", "workload", r"first difference at clk cycle \d+, port smp_i:"),
        ("ring_so outside an ID read", "workload", r"port ring_so: .*\n.*is not the response to an ID read"),
        ("command bit outside an ID read", "workload", r"port ring_si: .*\n.*is not an ID read that carries"),
        (f"ID read of 0x{spoiled_id:08x}", "ring,change_page",
         rf"port ring_so: .*\n.*ID read .*{after} 0x{spoiled_id:08x}, expected"),
        ("ID read unchanged", "ring,change_page",
         rf"ID read .*{before} reads 0x{ids[0]:08x}, {after} 0x{ids[0]:08x}, expected"),
        ("cut short", "workload", rf"the {after} trace ends after clk cycle \d+, the other goes on"),
        ("fewer cycles", "workload", rf"the {after} trace ends after clk cycle \d+, the other goes on"),
        ("unparsed line", "workload", rf"cannot parse a line of the {before} trace"),
        ("no end line", "workload", r"no end line after clk cycle \d+, so the simulation did not finish"),
        ("empty trace", "workload", rf"empty {after} trace"),
        ("missing trace", "workload", rf"no {after} trace"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the older release's good traces")
    parser.add_argument("--after", required=True, help="folder of the newer release's good traces")
    parser.add_argument("--work", required=True, help="folder for the spoiled copies")
    parser.add_argument("--names", default="1.3,1.4", help="release names, older first")
    parser.add_argument("--ids", default="0x48530103,0x48530104", help="ID register values, older first")
    parser.add_argument("--spoiled-id", default="0x48530107", help="ID value that neither release reads")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))
    spoiled_id = int(args.spoiled_id, 0)

    passed = 0
    failed = 0
    for case, run, pattern in cases(names, ids, spoiled_id):
        folder = os.path.join(args.work, re.sub(r"\W+", "_", case))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "before"))
        os.makedirs(os.path.join(folder, "after"))

        # Write the spoiled pair
        print(f"== spoiled traces: {case}, in {run}")
        before = read(os.path.join(args.before, run + ".trace"))
        after = read(os.path.join(args.after, run + ".trace"))
        spoil(case, before, after, ids, spoiled_id)
        write(os.path.join(folder, "before", run + ".trace"), before)
        if case != "missing trace":
            write(os.path.join(folder, "after", run + ".trace"), after)

        # Compare, and require a failure with its reason
        result = subprocess.run([sys.executable, COMPARE, "--before", os.path.join(folder, "before"),
                                 "--after", os.path.join(folder, "after"), "--names", args.names,
                                 "--ids", args.ids, run],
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
