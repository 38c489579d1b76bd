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
CLK_PROF_READY = 7
CLK_PROF_VALID = 16
CLK_PROF_BIN = 17
CLK_PROF_DATA = 18
CLK_SYNC_VALID = 19
CLK_SYNC_WORD = 20
RING_SHIFT = 3
RING_UPDATE = 4
RING_SI = 5
RING_SO = 7
DATA_MASK = (1 << 32) - 1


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


# Find the clk lines of the profile transfers or of the sync words
def transfer_lines(lines):
    return [index for index, line in enumerate(lines)
            if line.startswith("C ") and line.split()[CLK_PROF_VALID] == "1" and line.split()[CLK_PROF_READY] == "1"]


def sync_lines(lines):
    return [index for index, line in enumerate(lines)
            if line.startswith("C ") and line.split()[CLK_SYNC_VALID] == "1"]


def next_clk_line(lines, index):
    index += 1
    while not lines[index].startswith("C "):
        index += 1
    return index


# Move an output transaction one clk cycle later, where the next cycle is free for it
def move_later(lines, index, valid, fields):
    following = next_clk_line(lines, index)
    values = lines[index].split()
    lines[index] = set_field(lines[index], valid, "0")
    lines[following] = set_field(lines[following], valid, "1")
    for field in fields:
        lines[following] = set_field(lines[following], field, values[field])


def free_after(lines, index):
    following = lines[next_clk_line(lines, index)].split()
    return following[CLK_PROF_VALID] == "0" and following[CLK_PROF_READY] == "1"


# Find a transfer inside a read-out that prof_ready stalls, with a free cycle after it
# A moved first word would also start a read-out of its own, so the word is a later one.
def stalled_transfer(lines):
    recent_stall = -1
    for index, line in enumerate(lines):
        if not line.startswith("C "):
            continue
        fields = line.split()
        if fields[CLK_PROF_VALID] == "1" and fields[CLK_PROF_READY] == "0":
            recent_stall = index
        elif (fields[CLK_PROF_VALID] == "1" and fields[CLK_PROF_BIN] not in ("00", "ff")
              and 0 <= index - recent_stall < 40 and free_after(lines, index)):
            return index
    raise SystemExit("spoiled traces: no stalled profile transfer with a free cycle after it in the good trace")


# Find the lines of each bit of the first response that differs on a ring_clk edge, bit 40 first
def response_bit_lines(before, after):
    first = next((index for index, line in enumerate(before) if line.startswith("R ")
                  and line.split()[RING_SO] != after[index].split()[RING_SO]), None)
    if first is None:
        raise SystemExit("spoiled traces: no response differs in the good traces")
    edges = [index for index, line in enumerate(before) if line.startswith("R ")]
    position = edges.index(first)
    while position > 0 and before[edges[position - 1]].split()[RING_SHIFT] == "1":
        position -= 1
    if position == 0 or position + 41 > len(edges):
        raise SystemExit("spoiled traces: the differing response is not a whole frame")
    return [range(edges[edge - 1] + 1, edges[edge] + 1) for edge in range(position, position + 41)]


def set_response(lines, bit_lines, value):
    for bit, indexes in enumerate(bit_lines):
        for index in indexes:
            lines[index] = set_field(lines[index], so_field(lines[index]), str(value >> (40 - bit) & 1))


def response_value(lines, bit_lines):
    return int("".join(lines[indexes[-1]].split()[RING_SO] for indexes in bit_lines), 2)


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
    elif case == "changed profile word":
        index = transfer_lines(after)[len(transfer_lines(after)) // 2]
        after[index] = set_field(after[index], CLK_PROF_DATA, flip_hex(after[index].split()[CLK_PROF_DATA]))
    elif case == "changed sync word":
        index = sync_lines(after)[len(sync_lines(after)) // 2]
        after[index] = set_field(after[index], CLK_SYNC_WORD, flip_hex(after[index].split()[CLK_SYNC_WORD]))
    elif case == "sync word one cycle later than the rest":
        move_later(after, sync_lines(after)[len(sync_lines(after)) // 2], CLK_SYNC_VALID, (CLK_SYNC_WORD,))
    elif case == "profile transfer one cycle later than the rest":
        index = next(index for index in transfer_lines(after) if after[index].split()[CLK_PROF_BIN] == "ff")
        if not free_after(after, index):
            raise SystemExit("spoiled traces: the cycle after the last transfer of a read-out is not free")
        move_later(after, index, CLK_PROF_VALID, (CLK_PROF_BIN, CLK_PROF_DATA))
    elif case == "stalled transfer one cycle later":
        move_later(after, stalled_transfer(after), CLK_PROF_VALID, (CLK_PROF_BIN, CLK_PROF_DATA))
    elif case == "count read unchanged":
        bit_lines = response_bit_lines(before, after)
        set_response(after, bit_lines, response_value(before, bit_lines))
    elif case == "count read two higher":
        bit_lines = response_bit_lines(before, after)
        value = response_value(before, bit_lines)
        set_response(after, bit_lines, value & ~DATA_MASK | (value & DATA_MASK) + 0x00020002)


def cases(names, ids, spoiled_id, delay):
    if delay is not None:
        return transaction_cases(names, ids, spoiled_id, delay)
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


# The count cases spoil the first response that differs in the good traces, which must be a count read.
def transaction_cases(names, ids, spoiled_id, delay):
    before, after = (re.escape(name) for name in names)
    count = r"after the read of (UPDATE|SWEEP)_CYCLES \(0x0[cd]\) is not [+-]\d+ in both fields"
    later = rf"{delay + 1} clk cycles? later in {after}, expected {delay}"
    return [
        ("changed profile word", "workload",
         rf"profile transfer \d+: {before} bin \d+ data \w+ at clk cycle \d+, {after} bin \d+ data \w+"),
        ("changed sync word", "workload", rf"sync word \d+: {before} \w+ at clk cycle \d+, {after} \w+"),
        ("sync word one cycle later than the rest", "workload", rf"sync word \d+ at clk cycle \d+ in {before} is {later}"),
        ("profile transfer one cycle later than the rest", "workload",
         rf"profile transfer \d+ \(bin 255\) at clk cycle \d+ in {before} is {later}"),
        ("stalled transfer one cycle later", "periods,change_overrun",
         rf"the {after} profile read-out \d+ from clk cycle \d+ leaves the read-out control"),
        ("input bit", "workload", r"first difference at clk cycle \d+, port smp_i:"),
        ("ring_so outside an ID read", "workload", r"the response shifted from .* differs: "),
        ("command bit outside an ID read", "workload", r"the command shifted from .* is not an ID read that carries"),
        (f"ID read of 0x{spoiled_id:08x}", "ring,change_page", rf"ID read .*{after} 0x{spoiled_id:08x}, expected"),
        ("ID read unchanged", "ring,change_page",
         rf"ID read .*{before} reads 0x{ids[0]:08x}, {after} 0x{ids[0]:08x}, expected"),
        ("count read unchanged", "workload", rf"{count}: {before} (0x\w+), {after} \2, expected"),
        ("count read two higher", "workload", rf"{count}: {before} 0x\w+, {after} 0x\w+, expected"),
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
    parser.add_argument("--output-delay", type=int, help="compare by transaction with this delay in clk cycles")
    parser.add_argument("--read-step", action="append", default=[], metavar="REGISTER=STEP",
                        help="with --output-delay, a count register and its step, passed to the comparison")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))
    spoiled_id = int(args.spoiled_id, 0)

    passed = 0
    failed = 0
    shift = [] if args.output_delay is None else ["--output-delay", str(args.output_delay)]
    for step in args.read_step:
        shift += ["--read-step", step]
    for case, run, pattern in cases(names, ids, spoiled_id, args.output_delay):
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
                                 "--ids", args.ids, *shift, run],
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
