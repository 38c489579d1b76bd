#!/usr/bin/env python3
"""Pins and outline of two abstracts"""

import argparse
import re
import sys


def read_abstract(path):
    """Return the macro's header lines, its pins and its OVERLAP shapes."""
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not match:
        print(f"FAIL abstract: no MACRO in {path}")
        sys.exit(1)
    body = match.group(2)
    header = []
    for line in body.splitlines():
        words = line.split()
        if words and words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            header.append(" ".join(words))
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        pins[name] = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
    overlap = []
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif layer == "OVERLAP" and words:
                overlap.append(" ".join(words))
    return match.group(1), header, pins, overlap


def shape_lines(lines):
    """A pin's direction, use and port shapes, without its antenna figures."""
    return [line for line in lines if not line.startswith("ANTENNA")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="abstract of the released layout")
    parser.add_argument("--new", required=True, help="abstract of the changed layout")
    args = parser.parse_args()

    print(f"comparing {args.new} with {args.released}")
    released = read_abstract(args.released)
    new = read_abstract(args.new)
    problems = []
    antenna_changes = []
    if released[0] != new[0]:
        problems.append(f"macro {new[0]} is not {released[0]}")
    if released[1] != new[1]:
        problems.append(f"header differs: {new[1]} against {released[1]}")
    if not released[3] or released[3] != new[3]:
        problems.append("the OVERLAP outline differs or is missing")
    for name in sorted(set(released[2]) | set(new[2])):
        if name not in new[2]:
            problems.append(f"pin {name} is gone")
        elif name not in released[2]:
            problems.append(f"pin {name} is new")
        elif shape_lines(released[2][name]) != shape_lines(new[2][name]):
            problems.append(f"pin {name} differs")
        elif released[2][name] != new[2][name]:
            antenna_changes.append(name)
    print(f"{len(new[2])} pins, outline {' '.join(new[3])}")
    if antenna_changes:
        print(f"note: the antenna figures of {len(antenna_changes)} pins differ, such as {antenna_changes[0]}; "
              "they follow the wires and gates inside the block, so the chip's antenna check must read this abstract")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL abstract: {len(problems)} differences in pins or outline")
        sys.exit(1)
    print("abstract: pins and outline equal to the released abstract")


if __name__ == "__main__":
    main()
