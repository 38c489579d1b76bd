#!/usr/bin/env python3
"""Lockstep comparison of two releases' port traces"""

import argparse
import os
import re
import sys
import time

CLK_INPUTS = ("rst_n", "smp_i", "smp_q", "smp_valid", "period_strobe", "prof_ready", "ring_rst_n", "ring_si",
              "ring_shift", "ring_update", "scan_en", "test_mode", "scan_in")
CLK_OUTPUTS = ("prof_valid", "prof_bin", "prof_data", "sync_valid", "sync_word", "ring_so", "scan_out")
RING_INPUTS = ("ring_rst_n", "ring_shift", "ring_update", "ring_si")
RING_OUTPUTS = ("ring_so",)
WIDTHS = {"rst_n": 1, "smp_i": 10, "smp_q": 10, "smp_valid": 1, "period_strobe": 1, "prof_ready": 1,
          "ring_rst_n": 1, "ring_si": 1, "ring_shift": 1, "ring_update": 1, "scan_en": 1, "test_mode": 1,
          "scan_in": 9, "prof_valid": 1, "prof_bin": 8, "prof_data": 48, "sync_valid": 1, "sync_word": 64,
          "ring_so": 1, "scan_out": 9}

FRAME_BITS = 41
DATA_MASK = (1 << 32) - 1
ADDRESS_ID = 0x00

CLK_HEADER = "H clk cycle " + " ".join(CLK_INPUTS) + " > " + " ".join(CLK_OUTPUTS)
RING_HEADER = "H ring_clk cycle " + " ".join(RING_INPUTS) + " > " + " ".join(RING_OUTPUTS)
CLK_PORTS = CLK_INPUTS + CLK_OUTPUTS
RING_PORTS = RING_INPUTS + RING_OUTPUTS


def line_pattern(kind, inputs, outputs):
    def fields(names):
        return " ".join("([0-9a-fxz]{%d})" % ((WIDTHS[name] + 3) // 4) for name in names)
    return re.compile(rf"{kind} (\d+) {fields(inputs)} > {fields(outputs)}\n?")


CLK_LINE = line_pattern("C", CLK_INPUTS, CLK_OUTPUTS)
RING_LINE = line_pattern("R", RING_INPUTS, RING_OUTPUTS)
END_LINE = re.compile(r"E (\d+) (\d+)\n?")
CLK_FIELD = {name: index for index, name in enumerate(CLK_PORTS)}
RING_FIELD = {name: index for index, name in enumerate(RING_PORTS)}


class Mismatch(Exception):
    pass


class Difference:
    def __init__(self, order, place, port, values):
        self.order = order
        self.place = place
        self.port = port
        self.values = values

    def text(self, names):
        return f"{self.place}, port {self.port}: {names[0]} {self.values[0]}, {names[1]} {self.values[1]}"


def bits_value(bits):
    return int("".join(bits), 2)


def is_binary(bits):
    return set(bits) <= {"0", "1"}


def is_id_read(command):
    return command is not None and not command >> 40 & 1 and command >> 32 & 0xff == ADDRESS_ID


class RunCompare:
    def __init__(self, paths, ids, names):
        self.paths = paths
        self.ids = ids
        self.names = names
        self.lines = 0
        self.clk_cycles = 0
        self.ring_cycles = 0
        self.clk_cycle = -1
        self.ring_cycle = -1
        self.frames = 0
        self.id_reads = 0
        self.id_commands = 0

        # Differences waiting for a frame bit, and placed ones
        self.waiting_so = []
        self.waiting_si = []
        self.placed_so = []
        self.placed_si = []

        # Bits of the open frame in each trace
        self.frame_so = ([], [])
        self.frame_si = ([], [])
        self.frame_start = ""
        self.last_edge = None

        # Commands and their outcome
        self.update_command = None
        self.update_open = False
        self.edges_since_update = 0
        self.last_taken = None

    def place(self, ring=False):
        if ring:
            return f"ring_clk cycle {self.ring_cycle} (after clk cycle {self.clk_cycle})"
        return f"clk cycle {self.clk_cycle}"

    def unresolved(self):
        return self.waiting_so + self.waiting_si + [item for item, _ in self.placed_so + self.placed_si]

    def fail(self, reason, difference=None):
        differences = self.unresolved() + ([difference] if difference else [])
        lines = []
        if differences:
            lines.append("first difference at " + min(differences, key=lambda item: item.order).text(self.names))
        lines.append(reason)
        raise Mismatch("\n".join(lines))

    def parse(self, pattern, line, which):
        match = pattern.fullmatch(line)
        if match is None:
            self.fail(f"cannot parse a line of the {self.names[which]} trace after {self.place()}: {line.rstrip()!r}")
        return match.groups()

    def counted(self, groups, last, name):
        cycle = int(groups[0][0])
        if int(groups[1][0]) != cycle or cycle != last + 1:
            self.fail(f"{name} cycle count out of step after {self.place()}: {groups[0][0]} and {groups[1][0]}")
        return cycle

    # Find the differing ports of a line
    def differences(self, ports, before, after, ring):
        found = {}
        for index, port in enumerate(ports):
            if before[index] != after[index]:
                difference = Difference(self.lines, self.place(ring), port, (before[index], after[index]))
                if port not in ("ring_so", "ring_si"):
                    self.fail("the difference is on neither ring_so nor ring_si, so it cannot be an ID read",
                              difference)
                found[port] = difference
        return found

    def clk_line(self, before_line, after_line):
        before = self.parse(CLK_LINE, before_line, 0)
        after = before if before_line == after_line else self.parse(CLK_LINE, after_line, 1)
        self.clk_cycle = self.counted((before, after), self.clk_cycle, "clk")
        self.clk_cycles += 1
        if before_line == after_line:
            return
        found = self.differences(CLK_PORTS, before[1:], after[1:], False)

        # ring_so holds from one ring_clk edge to the next, so a difference belongs to the next edge's bit.
        if "ring_so" in found:
            self.waiting_so.append(found["ring_so"])

        # ring_si holds from one falling edge of ring_clk to the next, so a difference belongs to the
        # rising edge before or after it, whichever shows the same values.
        if "ring_si" in found:
            edge = self.last_edge
            if edge is not None and edge[1] == found["ring_si"].values:
                self.placed_si.append((found["ring_si"], edge[0]))
            else:
                self.waiting_si.append(found["ring_si"])

    def ring_line(self, before_line, after_line):
        before = self.parse(RING_LINE, before_line, 0)
        after = before if before_line == after_line else self.parse(RING_LINE, after_line, 1)
        self.ring_cycle = self.counted((before, after), self.ring_cycle, "ring_clk")
        self.ring_cycles += 1
        before = before[1:]
        after = after[1:]
        found = self.differences(RING_PORTS, before, after, True)
        reset = before[RING_FIELD["ring_rst_n"]] != "1"
        shift = before[RING_FIELD["ring_shift"]] == "1" and not reset
        update = before[RING_FIELD["ring_update"]] == "1" and not reset
        so = (before[RING_FIELD["ring_so"]], after[RING_FIELD["ring_so"]])
        si = (before[RING_FIELD["ring_si"]], after[RING_FIELD["ring_si"]])

        # Place the waiting differences on this shift edge's frame bit
        if shift:
            position = len(self.frame_so[0])
            if position == 0:
                self.frame_start = self.place(True)
            for difference in self.waiting_so:
                if difference.values != so:
                    self.fail("ring_so differs between ring_clk edges")
                self.placed_so.append((difference, position))
            for difference in self.waiting_si:
                if difference.values != si:
                    self.fail("ring_si differs between ring_clk edges")
                self.placed_si.append((difference, position))
            self.waiting_so = []
            self.waiting_si = []
            if "ring_so" in found:
                self.placed_so.append((found["ring_so"], position))
            if "ring_si" in found:
                self.placed_si.append((found["ring_si"], position))
            for trace in (0, 1):
                self.frame_so[trace].append(so[trace])
                self.frame_si[trace].append(si[trace])
            self.last_edge = (position, si)
            return

        # End the frame at a non-shift edge
        self.last_edge = None
        if self.frame_so[0]:
            self.close_frame(update)
        if "ring_so" in found:
            self.waiting_so.append(found["ring_so"])
        if "ring_si" in found:
            self.waiting_si.append(found["ring_si"])
        if self.waiting_so:
            self.fail("ring_so differs outside a shifted frame, so it cannot be read data")
        if self.waiting_si:
            self.fail("ring_si differs outside a shifted frame, so it cannot be a command")
        if reset:
            self.update_command = None
            self.update_open = False
            self.last_taken = None
        elif update:
            self.update_open = True
            self.edges_since_update = 0
        else:
            self.edges_since_update += 1

    def close_frame(self, update):
        so_before, so_after = self.frame_so
        si_before, si_after = self.frame_si
        self.frame_so = ([], [])
        self.frame_si = ([], [])
        self.frames += 1
        whole = len(so_before) >= FRAME_BITS
        rest = len(so_before) - FRAME_BITS

        # Read the response from the first 41 bits
        response = None
        if whole and is_binary(so_before[:FRAME_BITS]) and is_binary(so_after[:FRAME_BITS]):
            response = (bits_value(so_before[:FRAME_BITS]), bits_value(so_after[:FRAME_BITS]))

            # The taken bit speaks of the last update only once a later edge has loaded the response.
            if self.update_open and self.edges_since_update > 0:
                if response[0] >> 39 & 1:
                    self.last_taken = self.update_command
                self.update_open = False
        self.check_response(response)

        # Read the command from the last 41 bits
        command = None
        if update and whole and is_binary(si_before[rest:]) and is_binary(si_after[rest:]):
            command = (bits_value(si_before[rest:]), bits_value(si_after[rest:]))
        if update:
            self.update_command = command[0] if command else None
        self.check_command(command, rest)

    def check_response(self, response):
        placed = self.placed_so
        self.placed_so = []
        if response is None:
            if placed:
                self.placed_so = placed
                self.fail("ring_so differs in a frame too short to hold a response")
            return
        before, after = response
        done = before >> 40 & 1
        refused = before >> 38 & 1
        if done and not refused and is_id_read(self.last_taken):
            expected = (before & ~DATA_MASK) | self.ids[1]
            if before & DATA_MASK == self.ids[0] and after == expected:
                if any(position >= FRAME_BITS for _, position in placed):
                    self.placed_so = placed
                    self.fail("ring_so differs after the response in an ID read frame")
                self.id_reads += 1
                return
            self.placed_so = placed
            self.fail(f"ID read in the frame shifted from {self.frame_start}: {self.names[0]} reads "
                      f"0x{before & DATA_MASK:08x}, {self.names[1]} 0x{after & DATA_MASK:08x}, expected "
                      f"0x{self.ids[0]:08x} and 0x{self.ids[1]:08x}")
        if placed:
            self.placed_so = placed
            self.fail(f"the frame shifted from {self.frame_start} is not the response to an ID read: "
                      f"{self.names[0]} response 0x{before:011x}, {self.names[1]} 0x{after:011x}")

    # The design ignores the data field of a read command, and the testbench puts the value it
    # expects from a checked read there.
    def check_command(self, command, rest):
        placed = self.placed_si
        self.placed_si = []
        if not placed:
            return
        if command is None or any(position < rest for _, position in placed):
            self.placed_si = placed
            self.fail(f"ring_si differs in the frame shifted from {self.frame_start}, which is not a whole command")
        before, after = command
        expected = (before & ~DATA_MASK) | self.ids[1]
        if is_id_read(before) and before & DATA_MASK == self.ids[0] and after == expected:
            self.id_commands += 1
            return
        self.placed_si = placed
        self.fail(f"the command shifted from {self.frame_start} differs and is not an ID read that carries the "
                  f"release's ID: {self.names[0]} 0x{before:011x}, {self.names[1]} 0x{after:011x}")

    def end_line(self, before_line, after_line):
        counts = END_LINE.fullmatch(before_line)
        for line, name in zip((before_line, after_line), self.names):
            if END_LINE.fullmatch(line) is None:
                self.fail(f"cannot parse the end line of the {name} trace: {line.rstrip()!r}")
        if before_line != after_line:
            self.fail(f"end lines differ: {before_line.rstrip()!r} and {after_line.rstrip()!r}")
        if self.frame_so[0]:
            self.close_frame(False)
        if self.waiting_so or self.waiting_si:
            self.fail("ring ports differ after the last ring_clk edge")
        if (int(counts.group(1)), int(counts.group(2))) != (self.clk_cycles, self.ring_cycles):
            self.fail(f"the end line counts {counts.group(1)} clk and {counts.group(2)} ring_clk cycles, "
                      f"the traces hold {self.clk_cycles} and {self.ring_cycles}")

    def run(self):
        for path, name in zip(self.paths, self.names):
            if not os.path.isfile(path):
                raise Mismatch(f"no {name} trace {path}")
            if os.path.getsize(path) == 0:
                raise Mismatch(f"empty {name} trace {path}")
        with open(self.paths[0]) as before_file, open(self.paths[1]) as after_file:
            for header in (CLK_HEADER, RING_HEADER):
                for handle, name in ((before_file, self.names[0]), (after_file, self.names[1])):
                    line = handle.readline().rstrip("\n")
                    if line != header:
                        raise Mismatch(f"{name} trace header is {line!r}, expected {header!r}")
            ended = False
            while True:
                before_line = before_file.readline()
                after_line = after_file.readline()
                if not before_line or not after_line:
                    break
                self.lines += 1
                if ended:
                    self.fail(f"lines after the end line: {before_line.rstrip()!r}, {after_line.rstrip()!r}")
                kind = before_line[:1]
                if "E" in (kind, after_line[:1]) and after_line[:1] != kind:
                    shorter = self.names[0] if kind == "E" else self.names[1]
                    self.fail(f"the {shorter} trace ends after {self.place()}, the other goes on")
                if after_line[:1] != kind:
                    self.fail(f"the traces go out of step after {self.place()}: "
                              f"{before_line.rstrip()!r} and {after_line.rstrip()!r}")
                if kind == "C":
                    self.clk_line(before_line, after_line)
                elif kind == "R":
                    self.ring_line(before_line, after_line)
                elif kind == "E":
                    self.end_line(before_line, after_line)
                    ended = True
                else:
                    self.parse(CLK_LINE, before_line, 0)
            if before_line or after_line:
                shorter = self.names[1] if before_line else self.names[0]
                self.fail(f"the {shorter} trace ends after {self.place()}, the other goes on")
            if not ended:
                self.fail(f"no end line after {self.place()}, so the simulation did not finish")
        if self.clk_cycles == 0:
            raise Mismatch("no clk cycles in the traces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the older release's traces")
    parser.add_argument("--after", required=True, help="folder of the newer release's traces")
    parser.add_argument("--names", default="1.3,1.4", help="release names, older first")
    parser.add_argument("--ids", default="0x48530103,0x48530104", help="ID register values, older first")
    parser.add_argument("runs", nargs="+", help="run names, one trace file each")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))

    print(f"compare: {names[0]} traces in {args.before}, {names[1]} traces in {args.after}")
    print(f"compare: an ID read must show 0x{ids[0]:08x} in {names[0]} and 0x{ids[1]:08x} in {names[1]}")
    passed = 0
    failed = 0
    totals = {"clk": 0, "ring": 0, "reads": 0, "commands": 0}
    start = time.time()

    # Compare each run
    for run in args.runs:
        paths = (os.path.join(args.before, run + ".trace"), os.path.join(args.after, run + ".trace"))
        compare = RunCompare(paths, ids, names)
        try:
            compare.run()
        except Mismatch as error:
            failed += 1
            print(f"FAIL  {run}")
            for line in str(error).splitlines():
                print(f"      {line}")
            continue
        passed += 1
        totals["clk"] += compare.clk_cycles
        totals["ring"] += compare.ring_cycles
        totals["reads"] += compare.id_reads
        totals["commands"] += compare.id_commands
        print(f"pass  {run:48s} {compare.clk_cycles:7d} clk {compare.ring_cycles:6d} ring_clk "
              f"{compare.frames:5d} frames {compare.id_reads:3d} ID reads {compare.id_commands:3d} ID commands")

    # Sum up
    ports = len(CLK_PORTS)
    print(f"compare: {totals['clk']} clk cycles and {totals['ring']} ring_clk cycles compared in {passed} runs, "
          f"{ports} ports at each clk cycle ({len(CLK_OUTPUTS)} outputs, {len(CLK_INPUTS)} inputs), "
          f"{time.time() - start:.1f} s")
    print(f"compare: accepted {totals['reads']} ID read responses and {totals['commands']} ID read commands "
          f"that carry the release's ID")
    if failed:
        print(f"compare: FAIL, {failed} of {len(args.runs)} runs differ or could not be compared")
    else:
        print(f"compare: PASS, {names[1]} matches {names[0]} in all {passed} runs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
