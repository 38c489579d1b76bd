#!/usr/bin/env python3
# Test cases at two clock periods

import argparse
import os
import re
import sys

IDLE = 1 << 22
PERFORMED = re.compile(r"^cycle +(\d+) \(performed +(-?\d+)\)")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if count != len(words):
        raise ValueError(f"{path}: header says {count} words, file has {len(words)}")
    return words


def read_performed(path):
    cycles = []
    with open(path) as handle:
        for line in handle:
            match = PERFORMED.match(line)
            if match:
                cycles.append((int(match.group(1)), int(match.group(2))))
    return cycles


def command_key(word):
    write = (word >> 40) & 1
    data = word & 0xFFFFFFFF if write else None
    return (write, (word >> 32) & 0xFF, (word >> 42) & 1, data)


def stream_events(words):
    """Cycles with a sample or a strobe, and their words without prof_ready."""
    return [(cycle, word & (IDLE - 1)) for cycle, word in enumerate(words) if word & 0x300000]


def compare_case(reference, new, name):
    case = {"name": name, "faults": []}
    faults = case["faults"]
    files = {}
    for tag, folder in (("reference", reference), ("new", new)):
        base = os.path.join(folder, name)
        try:
            files[tag] = dict(
                drive=read_hex(os.path.join(base, "drive.hex")),
                ring=read_hex(os.path.join(base, "ring.hex")),
                prof=read_hex(os.path.join(base, "prof.hex")),
                sync=read_hex(os.path.join(base, "sync.hex")),
                performed=read_performed(os.path.join(base, "figures.txt")),
            )
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"cannot read the {tag} case: {error}")
            return case
    old, fresh = files["reference"], files["new"]

    # Sample and strobe stream
    old_events, new_events = stream_events(old["drive"]), stream_events(fresh["drive"])
    if [word for _, word in old_events] != [word for _, word in new_events]:
        faults.append("the sample and strobe words differ")
    shifts = [b[0] - a[0] for a, b in zip(old_events, new_events)]
    case["lead"] = shifts[0] if shifts else 0
    case["gaps"] = sum(1 for a, b in zip(shifts, shifts[1:]) if a != b)
    case["cycles"] = (len(old["drive"]), len(fresh["drive"]))

    # Ring commands
    if [command_key(w) for w in old["ring"]] != [command_key(w) for w in fresh["ring"]]:
        faults.append("the ring commands differ in order, address, write data or check")
    moved = [(b >> 48) - (a >> 48) for a, b in zip(old["ring"], fresh["ring"])]
    case["commands"] = len(fresh["ring"])
    case["moved"] = sum(1 for step in moved if step)
    case["move_range"] = (min(moved), max(moved)) if moved else (0, 0)
    if len(old["performed"]) != len(old["ring"]) or len(fresh["performed"]) != len(fresh["ring"]):
        faults.append("the figures do not list a performed cycle for every command")
    lag = [(p - c) for c, p in fresh["performed"]]
    case["perform_lag"] = (min(lag), max(lag)) if lag else (0, 0)

    # Checked words
    def checked_reads(words):
        return [w for w in words if (w >> 42) & 1 and not (w >> 40) & 1]

    for label, count_old, count_new, changed in (
            ("profile", len(old["prof"]), len(fresh["prof"]),
             sum(a != b for a, b in zip(old["prof"], fresh["prof"]))),
            ("sync", len(old["sync"]), len(fresh["sync"]),
             sum(a != b for a, b in zip(old["sync"], fresh["sync"]))),
            ("reads", len(checked_reads(old["ring"])), len(checked_reads(fresh["ring"])),
             sum((a & 0xFFFFFFFF) != (b & 0xFFFFFFFF)
                 for a, b in zip(checked_reads(old["ring"]), checked_reads(fresh["ring"]))))):
        case[label] = (count_old, count_new, changed)
        if count_new < count_old:
            faults.append(f"fewer checked {label} words ({count_new} against {count_old})")
    return case


def main():
    parser = argparse.ArgumentParser(description="Compare the test cases of two clock periods.")
    parser.add_argument("--reference", required=True, help="case folder at the old period")
    parser.add_argument("--new", required=True, help="case folder at the new period")
    parser.add_argument("runs", nargs="*", help="cases to compare (every folder of --new)")
    arguments = parser.parse_args()
    names = arguments.runs or sorted(entry for entry in os.listdir(arguments.new)
                                     if os.path.isdir(os.path.join(arguments.new, entry)))
    if not names:
        print("case-table: FAIL, no cases to compare")
        return 1

    header = (f"{'case':<16} {'lead':>5} {'gaps':>4} {'commands':>8} {'moved':>5} {'shift':>11} "
              f"{'performed':>9} {'profile':>13} {'sync':>9} {'reads':>9}")
    print(header)
    print("-" * len(header))
    failed = []
    totals = [0, 0, 0]
    for name in names:
        case = compare_case(arguments.reference, arguments.new, name)
        if "reads" in case:
            low, high = case["move_range"]
            plow, phigh = case["perform_lag"]
            words = []
            for index, label in enumerate(("profile", "sync", "reads")):
                count_old, count_new, changed = case[label]
                totals[index] += count_new
                words.append(f"{count_new}/{changed}")
            print(f"{name:<16} {case['lead']:>5} {case['gaps']:>4} {case['commands']:>8} "
                  f"{case['moved']:>5} {f'{low}..{high}':>11} {f'{plow}..{phigh}':>9} "
                  f"{words[0]:>13} {words[1]:>9} {words[2]:>9}", flush=True)
        for fault in case["faults"]:
            print(f"  {name}: {fault}")
        if case["faults"]:
            failed.append(name)
    print("lead: cycles added before the first sample; gaps: idle gaps that changed length; "
          "shift: command cycles moved; performed: cycles from a command to its access; "
          "profile, sync, reads: checked words and how many changed")
    if failed:
        print(f"case-table: FAIL, {len(failed)} of {len(names)} cases: {', '.join(failed)}")
        return 1
    print(f"case-table: PASS, {len(names)} cases with the same streams, commands and checks, "
          f"{totals[0]} profile words, {totals[1]} sync words and {totals[2]} register reads checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
