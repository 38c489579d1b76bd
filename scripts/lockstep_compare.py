#!/usr/bin/env python3
"""Lockstep comparison of two releases' port traces"""

import argparse
import collections
import os
import re
import sys
import time
from array import array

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
REGISTERS = ("ID", "CTRL", "STATUS", "THRESHOLD", "LOOP", "NCO_FREQ", "DELAY", "KF_Q0", "KF_Q1", "KF_R", "KF_P0",
             "KF_P1", "UPDATE_CYCLES", "SWEEP_CYCLES", "COUNTS", "GEOMETRY", "CODE_PTR", "CODE_DATA")
COUNTS = ("UPDATE_CYCLES", "SWEEP_CYCLES")
STREAM_OUTPUTS = ("prof_valid", "prof_bin", "prof_data", "sync_valid", "sync_word")
LISTED = 8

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


def read_name(command):
    if command is None or command >> 40 & 1 or command >> 32 & 0xff >= len(REGISTERS):
        return None
    return REGISTERS[command >> 32 & 0xff]


def access_text(command):
    if command is None:
        return "with no command taken"
    address = command >> 32 & 0xff
    name = REGISTERS[address] if address < len(REGISTERS) else "an unused address"
    return f"after the {'write' if command >> 40 & 1 else 'read'} of {name} (0x{address:02x})"


def cycles_text(number, clock="clk"):
    return f"{number} {clock} {'cycle' if abs(number) == 1 else 'cycles'}"


def later_text(number):
    if number == 0:
        return "in the same clk cycles"
    return f"{cycles_text(abs(number))} {'later' if number > 0 else 'earlier'}"


def steps_text(steps):
    return " and ".join(f"{name} {signed(step)}" for name, step in steps.items())


def signed(number):
    return f"{number:+d}"


def offsets_text(counts):
    ordered = sorted(counts.items(), key=lambda item: -item[1])
    return ", ".join(f"{signed(offset)} x {number}" for offset, number in ordered)


def count_expected(value, step):
    last = value & 0xffff
    largest = value >> 16 & 0xffff
    if last:
        last += step
    if largest:
        largest += step
    if not 0 <= last <= 0xffff or not 0 <= largest <= 0xffff:
        return None
    return (value & ~DATA_MASK) | largest << 16 | last


# Profile and sync outputs of one trace
class Streams:
    def __init__(self):
        self.reset = bytearray()
        self.ready = bytearray()
        self.valid = bytearray()
        self.bins = array("H")
        self.transfers = []
        self.words = []

    def take(self, cycle, ports):
        valid = ports[CLK_FIELD["prof_valid"]] == "1"
        ready = ports[CLK_FIELD["prof_ready"]] == "1"
        self.reset.append(ports[CLK_FIELD["rst_n"]] != "1")
        self.ready.append(ready)
        self.valid.append(valid)
        shown = int(ports[CLK_FIELD["prof_bin"]], 16)
        self.bins.append(shown)
        if valid and ready:
            self.transfers.append((cycle, shown, ports[CLK_FIELD["prof_data"]]))
        if ports[CLK_FIELD["sync_valid"]] == "1":
            self.words.append((cycle, ports[CLK_FIELD["sync_word"]]))

    # A read-out begins where prof_valid rises with bin 0, since bin 0 is only offered first.
    def readout_starts(self):
        return [cycle for cycle in range(len(self.valid))
                if self.valid[cycle] and self.bins[cycle] == 0 and (cycle == 0 or not self.valid[cycle - 1])]

    def stalled(self, start, end):
        return any(self.valid[cycle] and not self.ready[cycle] for cycle in range(start, end))

    # Replay the read-out control of hs_profile_acc from the bank swap, four cycles before the
    # first word, against this trace's prof_ready, up to the last transfer, which ends the read-out.
    # Return the transfer cycles it gives, or the first cycle where prof_valid or prof_bin leaves it.
    def replay(self, first):
        swap = first - 4
        if swap < 0:
            return [], f"the read-out's first word at clk cycle {first} comes too early for a bank swap"
        issue = 0
        want = 0
        s1_valid = s2_valid = False
        s1_bin = s2_bin = 0
        stall_seen = self.valid[swap] and not self.ready[swap]
        valid = self.valid[swap + 1]
        shown = self.bins[swap + 1]
        transfers = []
        for cycle in range(swap + 1, len(self.valid)):
            if self.reset[cycle]:
                return transfers, None
            if valid != self.valid[cycle] or valid and shown != self.bins[cycle]:
                return transfers, (f"at clk cycle {cycle} prof_valid {self.valid[cycle]:d} with bin "
                                   f"{self.bins[cycle]}, where the read-out control gives prof_valid {valid:d} "
                                   f"with bin {shown}")
            ready = self.ready[cycle]

            # Decide the cycle
            issuing = issue < 256 and not stall_seen
            wanted = s2_valid and want < 256 and s2_bin == want
            accept = wanted and (not valid or ready)
            if valid and ready:
                transfers.append(cycle)
                if shown == 255:
                    return transfers, None

            # Step to the next cycle
            stall_seen = valid and not ready
            s1_bin, s2_bin, shown = issue & 0xff, s1_bin, s2_bin if accept else shown
            if wanted and not accept:
                issue = want
            elif issuing:
                issue += 1
            if accept:
                want += 1
            s1_valid, s2_valid = issuing, s1_valid
            valid = True if accept else valid and not ready
        return transfers, None


class RunCompare:
    def __init__(self, paths, ids, names, delay=None, steps=None):
        self.paths = paths
        self.ids = ids
        self.names = names
        self.delay = delay
        self.steps = steps or {}
        self.streams = (Streams(), Streams()) if delay is not None else None
        self.listed = {"profile": [], "sync": [], "ring": []}
        self.ring_frames = []
        self.frame_note = ""
        self.count_reads = collections.Counter()
        self.count_changed = collections.Counter()
        self.profile = {}
        self.sync = {}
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
        self.frame_cycles = (-1, -1)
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
                if self.streams is not None and port in STREAM_OUTPUTS:
                    continue
                difference = Difference(self.lines, self.place(ring), port, (before[index], after[index]))
                if port not in ("ring_so", "ring_si"):
                    if self.streams is not None:
                        self.fail("the inputs and scan_out must be equal in every clk cycle, and ring_si may differ "
                                  "only in an ID read command", difference)
                    self.fail("the difference is on neither ring_so nor ring_si, so it cannot be an ID read",
                              difference)
                found[port] = difference
        return found

    # Refuse or list a differing frame
    def refuse_frame(self, field, placed, reason):
        if self.streams is None:
            setattr(self, field, placed)
            self.fail(reason)
        self.listed["ring"].append(reason)
        self.frame_note = "differs"

    def clk_line(self, before_line, after_line):
        before = self.parse(CLK_LINE, before_line, 0)
        after = before if before_line == after_line else self.parse(CLK_LINE, after_line, 1)
        self.clk_cycle = self.counted((before, after), self.clk_cycle, "clk")
        self.clk_cycles += 1
        if self.streams is not None:
            for streams, groups, name in zip(self.streams, (before, after), self.names):
                try:
                    streams.take(self.clk_cycle, groups[1:])
                except ValueError:
                    self.fail(f"the {name} profile output is unknown at clk cycle {self.clk_cycle}")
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
                self.frame_cycles = (self.ring_cycle, self.clk_cycle)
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
        self.frame_note = ""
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
        if self.streams is not None:
            self.ring_frames.append((self.frame_cycles, response, command, self.frame_note))

    def check_response(self, response):
        placed = self.placed_so
        self.placed_so = []
        if response is None:
            if placed:
                self.refuse_frame("placed_so", placed, "ring_so differs in a frame too short to hold a response")
            return
        before, after = response
        done = before >> 40 & 1
        refused = before >> 38 & 1
        late = any(position >= FRAME_BITS for _, position in placed)
        if done and not refused and is_id_read(self.last_taken):
            expected = (before & ~DATA_MASK) | self.ids[1]
            if before & DATA_MASK == self.ids[0] and after == expected:
                if late:
                    self.refuse_frame("placed_so", placed, "ring_so differs after the response in an ID read frame")
                    return
                self.id_reads += 1
                self.frame_note = "ID read"
                return
            self.refuse_frame("placed_so", placed,
                              f"ID read in the frame shifted from {self.frame_start}: {self.names[0]} reads "
                              f"0x{before & DATA_MASK:08x}, {self.names[1]} 0x{after & DATA_MASK:08x}, expected "
                              f"0x{self.ids[0]:08x} and 0x{self.ids[1]:08x}")
            return

        # A change to the read pipeline moves the edges that UPDATE_CYCLES and SWEEP_CYCLES count from or
        # to, so a read of a listed count must differ by its step in both fields, last and largest.
        name = read_name(self.last_taken)
        if self.streams is not None and done and not refused and name in self.steps:
            step = self.steps[name]
            self.count_reads[name] += 1
            expected = count_expected(before, step)
            if after == expected and not late:
                if after != before:
                    self.count_changed[name] += 1
                    self.frame_note = f"{name} {signed(step)}"
                return
            shown = "none" if expected is None else f"0x{expected:011x}"
            self.refuse_frame("placed_so", placed,
                              f"the response shifted from {self.frame_start} {access_text(self.last_taken)} is "
                              f"not {signed(step)} in both fields: {self.names[0]} 0x{before:011x}, "
                              f"{self.names[1]} 0x{after:011x}, expected {shown}")
            return
        if placed:
            if self.streams is not None:
                self.refuse_frame("placed_so", placed,
                                  f"the response shifted from {self.frame_start} {access_text(self.last_taken)} "
                                  f"differs: {self.names[0]} 0x{before:011x}, {self.names[1]} 0x{after:011x}")
                return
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
            self.refuse_frame("placed_si", placed, f"ring_si differs in the frame shifted from {self.frame_start}, "
                              f"which is not a whole command")
            return
        before, after = command
        expected = (before & ~DATA_MASK) | self.ids[1]
        if is_id_read(before) and before & DATA_MASK == self.ids[0] and after == expected:
            self.id_commands += 1
            self.frame_note = (self.frame_note + ", " if self.frame_note else "") + "ID read command"
            return
        self.refuse_frame("placed_si", placed,
                          f"the command shifted from {self.frame_start} differs and is not an ID read that carries "
                          f"the release's ID: {self.names[0]} 0x{before:011x}, {self.names[1]} 0x{after:011x}")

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
        if self.streams is not None:
            self.compare_profile()
            self.compare_sync()

    def compare_profile(self):
        before, after = self.streams
        names = self.names
        listed = self.listed["profile"]
        offsets = collections.Counter()
        stalled_offsets = collections.Counter()
        rows = []

        # Compare the words in order
        if len(before.transfers) != len(after.transfers):
            listed.append(f"{len(before.transfers)} profile transfers in {names[0]}, {len(after.transfers)} in "
                          f"{names[1]}")
        for index, (old, new) in enumerate(zip(before.transfers, after.transfers)):
            if old[1:] != new[1:]:
                listed.append(f"profile transfer {index}: {names[0]} bin {old[1]} data {old[2]} at clk cycle "
                              f"{old[0]}, {names[1]} bin {new[1]} data {new[2]} at clk cycle {new[0]}")

        # Follow each read-out from its first word
        starts = (before.readout_starts(), after.readout_starts())
        if len(starts[0]) != len(starts[1]):
            listed.append(f"{len(starts[0])} profile read-outs in {names[0]}, {len(starts[1])} in {names[1]}")
        readout_of = ({}, {})
        stalled = []
        for readout, (old, new) in enumerate(zip(*starts)):
            if new - old != self.delay:
                listed.append(f"profile read-out {readout} begins at clk cycle {old} in {names[0]} and {new} in "
                              f"{names[1]}, {cycles_text(new - old)} later, expected {self.delay}")
            ends = []
            for side, (streams, start, name) in enumerate(zip(self.streams, (old, new), names)):
                following = [cycle for cycle in starts[side] if cycle > start]
                end = following[0] if following else len(streams.valid)
                ends.append(end)
                replayed, reason = streams.replay(start)
                taken = [cycle for cycle, _, _ in streams.transfers if start <= cycle < end]
                if reason:
                    listed.append(f"the {name} profile read-out {readout} from clk cycle {start} leaves the "
                                  f"read-out control: {reason}")
                elif replayed != taken:
                    listed.append(f"the {name} profile read-out {readout} from clk cycle {start} has {len(taken)} "
                                  f"transfers, the read-out control gives {len(replayed)}")
                for cycle in taken:
                    readout_of[side][cycle] = readout
            stalled.append(before.stalled(old, ends[0]) or after.stalled(new, ends[1]))

        # Check each transfer's offset
        for index, (old, new) in enumerate(zip(before.transfers, after.transfers)):
            offset = new[0] - old[0]
            readout = readout_of[0].get(old[0])
            if readout is None or readout_of[1].get(new[0]) != readout:
                listed.append(f"profile transfer {index} at clk cycle {old[0]} in {names[0]} and {new[0]} in "
                              f"{names[1]} is not in the same read-out of both")
            elif stalled[readout]:
                stalled_offsets[offset] += 1
            elif offset != self.delay:
                listed.append(f"profile transfer {index} (bin {old[1]}) at clk cycle {old[0]} in {names[0]} is "
                              f"{cycles_text(offset)} later in {names[1]}, expected {self.delay}")
            offsets[offset] += 1
            rows.append((index, old[1], old[2], old[0], new[0], offset, readout,
                         "stalled" if readout is not None and stalled[readout] else "-"))
        self.profile = {"transfers": len(before.transfers), "readouts": len(starts[0]), "stalled": sum(stalled),
                        "offsets": offsets, "stalled_offsets": stalled_offsets, "rows": rows}

    def compare_sync(self):
        before, after = (streams.words for streams in self.streams)
        names = self.names
        listed = self.listed["sync"]
        offsets = collections.Counter()
        rows = []
        if len(before) != len(after):
            listed.append(f"{len(before)} sync words in {names[0]}, {len(after)} in {names[1]}")
        for index, (old, new) in enumerate(zip(before, after)):
            offset = new[0] - old[0]
            offsets[offset] += 1
            rows.append((index, old[1], old[0], new[0], offset))
            if old[1] != new[1]:
                listed.append(f"sync word {index}: {names[0]} {old[1]} at clk cycle {old[0]}, {names[1]} {new[1]} "
                              f"at clk cycle {new[0]}")
            elif offset != self.delay:
                listed.append(f"sync word {index} at clk cycle {old[0]} in {names[0]} is {cycles_text(offset)} "
                              f"later in {names[1]}, expected {self.delay}")
        self.sync = {"words": len(before), "offsets": offsets, "rows": rows}

    # List every transaction
    def write_listing(self, path):
        names = self.names
        with open(path, "w") as handle:
            handle.write(f"profile transfers: index bin data, {names[0]} and {names[1]} clk cycle, offset, "
                         f"read-out, stalled\n")
            for index, number, data, old, new, offset, readout, stall in self.profile.get("rows", []):
                handle.write(f"P {index} {number:02x} {data} {old} {new} {signed(offset)} {readout} {stall}\n")
            handle.write(f"sync words: index word, {names[0]} and {names[1]} clk cycle, offset\n")
            for index, word, old, new, offset in self.sync.get("rows", []):
                handle.write(f"S {index} {word} {old} {new} {signed(offset)}\n")
            handle.write(f"ring frames: index, first ring_clk cycle, clk cycle before it, offset in ring_clk "
                         f"cycles, {names[0]} and {names[1]} response, {names[0]} and {names[1]} command, "
                         f"difference\n")
            for index, ((ring, clk), response, command, note) in enumerate(self.ring_frames):
                pair = (lambda values: "- -" if values is None else f"0x{values[0]:011x} 0x{values[1]:011x}")
                handle.write(f"R {index} {ring} {clk} +0 {pair(response)} {pair(command)} {note or '-'}\n")

    def listed_lines(self):
        lines = []
        for kind in ("profile", "sync", "ring"):
            items = self.listed[kind]
            lines.extend(items[:LISTED])
            if len(items) > LISTED:
                lines.append(f"and {len(items) - LISTED} more {kind} differences")
        return lines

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
        if self.streams is not None and any(self.listed.values()):
            raise Mismatch("\n".join(self.listed_lines()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the older release's traces")
    parser.add_argument("--after", required=True, help="folder of the newer release's traces")
    parser.add_argument("--names", default="1.3,1.4", help="release names, older first")
    parser.add_argument("--ids", default="0x48530103,0x48530104", help="ID register values, older first")
    parser.add_argument("--output-delay", type=int, help="compare by transaction, with the profile transfers and "
                        "sync words of the newer release this many clk cycles later")
    parser.add_argument("--read-step", action="append", default=[], metavar="REGISTER=STEP",
                        help="with --output-delay, a count register (UPDATE_CYCLES or SWEEP_CYCLES) whose two "
                        "fields read STEP higher in the newer release; may be given for each")
    parser.add_argument("--listing", help="with --output-delay, folder for a list of each run's transactions")
    parser.add_argument("runs", nargs="+", help="run names, one trace file each")
    args = parser.parse_args()
    names = tuple(args.names.split(","))
    ids = tuple(int(value, 0) for value in args.ids.split(","))
    if args.output_delay is None:
        return compare_cycles(args, names, ids)
    steps = {}
    for item in args.read_step:
        name, _, step = item.partition("=")
        if name not in COUNTS or not re.fullmatch(r"[+-]?\d+", step):
            parser.error(f"--read-step {item}: give UPDATE_CYCLES or SWEEP_CYCLES and a step, as SWEEP_CYCLES=+1")
        steps[name] = int(step)
    return compare_transactions(args, names, ids, steps)


def report_failure(run, error):
    print(f"FAIL  {run}")
    for line in str(error).splitlines():
        print(f"      {line}")


def compare_cycles(args, names, ids):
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
            report_failure(run, error)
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


def compare_transactions(args, names, ids, steps):
    delay = args.output_delay
    print(f"compare: {names[0]} traces in {args.before}, {names[1]} traces in {args.after}, by transaction")
    print(f"compare: profile transfers and sync words must match in order, {later_text(delay)} in {names[1]}, "
          f"and a read-out that prof_ready stalls must follow the read-out control from its first word")
    counted = f", and reads of {steps_text(steps)} in both fields" if steps else ", and no count read differs"
    print(f"compare: ring frames must match at the same ring_clk cycles, but an ID read shows 0x{ids[0]:08x} in "
          f"{names[0]} and 0x{ids[1]:08x} in {names[1]}{counted}")
    print("compare: the 13 inputs and scan_out must match in every clk cycle, ring_si but in an ID read command")
    if args.listing:
        os.makedirs(args.listing, exist_ok=True)
    passed = 0
    failed = 0
    totals = collections.Counter()
    count_reads = collections.Counter()
    count_changed = collections.Counter()
    offsets = collections.Counter()
    stalled_offsets = collections.Counter()
    sync_offsets = collections.Counter()
    start = time.time()

    # Compare each run
    for run in args.runs:
        paths = (os.path.join(args.before, run + ".trace"), os.path.join(args.after, run + ".trace"))
        compare = RunCompare(paths, ids, names, delay, steps)
        try:
            compare.run()
        except Mismatch as error:
            failed += 1
            report_failure(run, error)
            continue
        finally:
            if args.listing and compare.profile:
                compare.write_listing(os.path.join(args.listing, run + ".txt"))
        passed += 1
        profile = compare.profile
        totals.update({"clk": compare.clk_cycles, "ring": compare.ring_cycles, "frames": compare.frames,
                       "reads": compare.id_reads, "commands": compare.id_commands, "transfers": profile["transfers"],
                       "readouts": profile["readouts"], "stalled": profile["stalled"],
                       "words": compare.sync["words"]})
        count_reads.update(compare.count_reads)
        count_changed.update(compare.count_changed)
        offsets.update(profile["offsets"])
        stalled_offsets.update(profile["stalled_offsets"])
        sync_offsets.update(compare.sync["offsets"])
        stall_text = f", {profile['stalled']} stalled" if profile["stalled"] else ""
        changed_text = "".join(f", {compare.count_changed[name]} {name}" for name in steps)
        print(f"pass  {run:48s} {compare.clk_cycles:7d} clk {compare.ring_cycles:6d} ring_clk  "
              f"profile {profile['transfers']} in {profile['readouts']} read-outs{stall_text}: "
              f"{offsets_text(profile['offsets']) or 'none'}  sync {compare.sync['words']}: "
              f"{offsets_text(compare.sync['offsets']) or 'none'}  ring {compare.frames} frames: +0, "
              f"{compare.id_reads} ID{changed_text}")

    # Sum up
    plain = offsets - stalled_offsets
    print(f"compare: {totals['clk']} clk cycles and {totals['ring']} ring_clk cycles compared in {passed} runs, "
          f"{len(CLK_INPUTS)} inputs and scan_out at each clk cycle, {time.time() - start:.1f} s")
    print(f"compare: profile transfers: {totals['transfers']} in {totals['readouts']} read-outs, each read-out "
          f"{later_text(delay)}, {sum(plain.values())} transfers outside a stall {offsets_text(plain) or 'none'}")
    print(f"compare: profile transfers: {sum(stalled_offsets.values())} in {totals['stalled']} read-outs that "
          f"prof_ready stalls, each as the read-out control gives it, {offsets_text(stalled_offsets) or 'none'}")
    print(f"compare: sync words: {totals['words']}, {offsets_text(sync_offsets) or 'none'}")
    reads_text = "".join(f", {count_changed[name]} of {count_reads[name]} {name} reads {signed(step)} in both "
                         f"fields" for name, step in steps.items())
    print(f"compare: ring frames: {totals['frames']}, each at the same ring_clk cycles, {totals['reads']} ID read "
          f"responses and {totals['commands']} ID read commands that carry the release's ID{reads_text}")

    # State the shift
    stalled_text = (f", but the {totals['stalled']} read-outs that prof_ready stalls start {later_text(delay)} "
                    f"and then follow the read-out control" if totals["stalled"] and delay else "")
    changed = {name: step for name, step in steps.items() if count_changed[name]}
    counts_text = f"{steps_text(changed)} in both fields and " if changed else ""
    passing = "run that passes" if passed == 1 else "runs that pass"
    heading = "shift" if not failed else f"shift in the {passed} {passing}"
    print(f"compare: {heading}: profile transfers and sync words {later_text(delay)} in {names[1]}"
          f"{stalled_text}, ring responses unchanged but {counts_text}the ID reads 0x{ids[1]:08x}")
    if failed:
        print(f"compare: FAIL, {failed} of {len(args.runs)} runs differ or could not be compared")
    else:
        print(f"compare: PASS, {names[1]} matches {names[0]} by transaction in all {passed} runs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
