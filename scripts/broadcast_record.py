#!/usr/bin/env python3
"""Row broadcast record"""

import argparse
import datetime
import os
import shutil
import subprocess
import sys
import textwrap
import time

BITS = 256
WORST_ROWS = 20
HISTOGRAM_STEP_UM = 250


def fail(message):
    print(f"FAIL broadcast record: {message}")
    sys.exit(1)


def read_walk(lines):
    bits = {}
    pins = {}
    units = None
    done = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "bit":
                bits[int(words[1])] = {"register": words[2].replace("\\", ""), "slack": float(words[3]),
                                       "nets": [], "sinks": 0, "repeaters": 0}
            elif words[0] == "net":
                bits[int(words[1])]["nets"].append(words[2])
                pins.setdefault(words[2], [])
            elif words[0] == "pin":
                pins[words[1]].append((int(words[2]), int(words[3])))
            elif words[0] == "sinks":
                bits[int(words[1])]["sinks"] = int(words[2])
                bits[int(words[1])]["repeaters"] = int(words[3])
            elif words[0] == "units":
                units = int(words[1])
            elif line.strip() == "broadcast walk done":
                done = True
        except (IndexError, KeyError, ValueError):
            fail(f"cannot read line: {line.strip()}")
    return bits, pins, units, done


def routed_lengths(def_file, names):
    lengths = {}
    in_nets = False
    statement = []
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if len(statement) > 1 and statement[1] in names:
                lengths[statement[1]] = wire_length(statement)
            statement = []
    return lengths


def wire_length(words):
    total = 0
    last = None
    routing = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routing = True
            last = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "+":
            routing = False
            last = None
        elif word == "RECT":
            index += 6
        elif word in ("VIRTUAL", "(") and index + 3 < len(words):
            start = index + 2 if word == "VIRTUAL" else index + 1
            x = last[0] if words[start] == "*" else int(words[start])
            y = last[1] if words[start + 1] == "*" else int(words[start + 1])
            if last is not None and word == "(":
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = words.index(")", start) + 1
            continue
        index += 1
    return total


def spanning_length(points):
    if len(points) < 2:
        return 0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        for other in best:
            distance = abs(points[other][0] - points[index][0]) + abs(points[other][1] - points[index][1])
            if distance < best[other]:
                best[other] = distance
    return total


def git_text(*arguments):
    try:
        return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return ""


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="layout; default: the final one, else the placed one")
    parser.add_argument("--spef", help="parasitics; default: final.spef beside a final DEF")
    parser.add_argument("--output", default="build/own/broadcast_record.rst")
    parser.add_argument("--committed", default="doc/broadcast_record.rst",
                        help="record whose figures the new one must repeat; empty to compare with none")
    parser.add_argument("--origin", help="where the layout came from, for the header, when it was not built "
                        "from the checkout at hand")
    parser.add_argument("--repeater", action="store_true",
                        help="the row reaches the lag trees through the correlator's repeater register")
    parser.add_argument("--sdc", action="append", default=[],
                        help="functional constraints in place of constraints/hoist_sync_func.sdc")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--log", default="build/own/broadcast.log")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Pick the layout
    def_file = args.def_file
    if def_file is None:
        def_file = next((path for path in ("build/pnr/final.def", "build/pnr/place.def") if os.path.isfile(path)), None)
        if def_file is None:
            fail("neither build/pnr/final.def nor build/pnr/place.def exists")
    routed = os.path.basename(def_file) == "final.def"
    spef = args.spef
    if spef is None and routed:
        spef = os.path.join(os.path.dirname(def_file), "final.spef")
    for path in [def_file] + ([spef] if spef else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if shutil.which(args.openroad) is None:
        fail(f"{args.openroad} is not on the path")
    print(f"layout {def_file} ({'routed' if routed else 'placed, lengths estimated'})")
    stamps = {path: os.path.getmtime(path) for path in [def_file] + ([spef] if spef else [])}

    # Walk the broadcast in the layout
    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    sdc_files = args.sdc or ["constraints/hoist_sync_func.sdc"]
    for sdc in sdc_files:
        if not os.path.isfile(sdc):
            fail(f"missing constraints {sdc}")
    environment = dict(os.environ, NUM_CORES=str(args.threads), BROADCAST_DEF=def_file, BROADCAST_SPEF=spef or "",
                       BROADCAST_SDC=" ".join(sdc_files),
                       BROADCAST_TREE="1" if routed else "0")
    print(f"timing the read registers, log in {args.log}")
    start = time.time()
    with open(args.log, "w") as handle:
        try:
            status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "scripts/broadcast_record.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the layout session took over {args.timeout} s")
    lines = open(args.log, errors="replace").read().splitlines()
    bits, pins, units, done = read_walk(lines)
    if status != 0 or not done or units is None:
        print("\n".join(lines[-10:]))
        fail(f"the layout session failed (exit {status}), see {args.log}")
    print(f"  {len(bits)} read registers and {len(pins)} nets in {time.time() - start:.0f} s")
    if sorted(bits) != list(range(BITS)):
        fail(f"found {len(bits)} of the {BITS} read registers")

    # Lengths
    problems = []
    if routed:
        print(f"reading the routes of {len(pins)} nets from {def_file}")
        net_lengths = routed_lengths(def_file, set(pins))
        unrouted = sorted(set(pins) - {name for name, length in net_lengths.items() if length > 0})
        if unrouted:
            problems.append(f"{len(unrouted)} nets have no route, such as {unrouted[:3]}")
    else:
        net_lengths = {name: spanning_length(points) for name, points in pins.items()}
    for bit, record in bits.items():
        points = [point for name in record["nets"] for point in pins[name]]
        record["length"] = sum(net_lengths.get(name, 0) for name in record["nets"]) / units
        record["span"] = (max(x for x, y in points) - min(x for x, y in points)
                          + max(y for x, y in points) - min(y for x, y in points)) / units
        if record["sinks"] == 0:
            problems.append(f"bit {bit} reaches no lag tree")

    # The layout session and the route reader must have seen the same files
    if any(os.path.getmtime(path) != stamp for path, stamp in stamps.items()):
        fail("the layout was rewritten during the run; run it again")

    # Summary figures
    records = [bits[bit] for bit in range(BITS)]
    lengths = sorted(record["length"] for record in records)
    worst = min(records, key=lambda record: record["slack"])
    longest = max(records, key=lambda record: record["length"])
    total = sum(lengths)
    median = (lengths[BITS // 2 - 1] + lengths[BITS // 2]) / 2
    repeaters = sum(record["repeaters"] for record in records)
    if worst["slack"] < 0:
        problems.append(f"worst slack {worst['slack']:.3f} ns at {worst['register']}")
    kind = "routed" if routed else "estimated"
    print(f"{kind} length: longest {longest['length']:.0f} um, median {median:.0f} um, total {total:.0f} um; "
          f"{repeaters} buffers and inverters; worst slack {worst['slack']:.3f} ns")

    # Header
    stamp = datetime.datetime.fromtimestamp(stamps[def_file], datetime.timezone.utc)
    command = f"python3 scripts/broadcast_record.py --def {def_file}" + (f" --spef {spef}" if spef else "")
    command += "".join(f" --sdc {sdc}" for sdc in args.sdc) + (" --repeater" if args.repeater else "")
    command += f" --output {args.output}"
    if args.origin:
        command += f" --origin '{args.origin}'"
        source = f"which is {args.origin}."
    else:
        commit = git_text("rev-parse", "--short", "HEAD") or "unknown"
        dirty = bool(git_text("status", "--porcelain", "--untracked-files=no"))
        source = f"with the repository at commit ``{commit}``{' with uncommitted changes' if dirty else ''}."
    title = "Hoist-SYNC broadcast record"
    text = [title, "=" * len(title), ""]
    text += [
        "This page is generated. Do not edit it by hand, but run the command again",
        "from the repository root::",
        "",
        f"    {command}",
        "",
    ]
    text += textwrap.wrap(f"It was produced from ``{def_file}``, written {stamp:%Y-%m-%d %H:%M} UTC, {source}", 86)
    text += [""]
    text += textwrap.wrap("``make ownchecks`` writes a fresh record under ``build/own`` and fails when its "
                          "figures differ from those of the committed one.", 86)
    text += [""]
    body_start = len(text)
    if not routed:
        text += [
            ".. note::",
            "",
            "   Estimate. The layout is placed, not routed. Each net's length is a rectilinear",
            "   spanning tree over its pins, and slack is timed with placement parasitics and",
            "   ideal clocks.",
            "",
        ]
    if args.repeater:
        text += [
            "The sample buffer's 256 read registers (``u_sample_buffer.row_data``) capture the",
            "bank output and drive the row to the correlator's repeater register",
            "(``u_correlator.tree_row``), placed among the lag trees, which takes it in the",
            "next cycle (*Hoist-SYNC specification*, Throughput and latency). Each",
        ]
    else:
        text += [
            "The sample buffer's 256 read registers (``u_sample_buffer.row_data``) capture the",
            "bank output and drive the row to the lag trees of the correlator, which compress",
            "it in the same cycle (*Hoist-SYNC specification*, Throughput and latency). Each",
        ]
    text += [
        "row bit is one broadcast net here, counted together with the buffers and",
        "inverters that synthesis and the layout placed on it. Its length is the sum over",
        "those nets, its span is the half perimeter around all of their pins, and its",
        "slack is the worst setup slack at the read register's output at the slow corner.",
        "",
        "Summary",
        "-------",
        "",
    ]
    summary = [
        ("Layout", "routed" if routed else "placed (estimate)"),
        ("Broadcast nets", str(BITS)),
        (f"Longest {kind} length", f"{longest['length']:.0f} um (bit {bits_index(bits, longest)})"),
        (f"Median {kind} length", f"{median:.0f} um"),
        (f"Total {kind} length", f"{total:.0f} um"),
        ("Largest span", f"{max(record['span'] for record in records):.0f} um"),
        ("Buffers and inverters on the broadcast", str(repeaters)),
        ("Worst slack", f"{worst['slack']:.3f} ns (bit {bits_index(bits, worst)})"),
        ("Nets with negative slack", str(sum(record["slack"] < 0 for record in records))),
    ]
    text += table(("Figure", "Value"), summary) + [""]
    text += ["Worst nets", "----------", "",
             f"The {WORST_ROWS} nets with the least slack, longest first where slack is equal. Sinks are",
             "the gate inputs that a net reaches past its repeaters, scan inputs aside.", ""]
    ranked = sorted(range(BITS), key=lambda bit: (bits[bit]["slack"], -bits[bit]["length"]))[:WORST_ROWS]
    rows = [(str(bit), bits[bit]["register"], f"{bits[bit]['length']:.0f}", f"{bits[bit]['span']:.0f}",
             str(bits[bit]["repeaters"]), str(bits[bit]["sinks"]), f"{bits[bit]['slack']:.3f}") for bit in ranked]
    text += table(("Bit", "Register", "Length um", "Span um", "Repeaters", "Sinks", "Slack ns"), rows) + [""]
    text += ["Lengths", "-------", "",
             f"Broadcast nets by {kind} length, in steps of {HISTOGRAM_STEP_UM} um, one mark for up to four nets::",
             "", "    Length um       Nets"]
    for low in range(0, int(lengths[-1]) // HISTOGRAM_STEP_UM * HISTOGRAM_STEP_UM + 1, HISTOGRAM_STEP_UM):
        count = sum(low <= length < low + HISTOGRAM_STEP_UM for length in lengths)
        text.append(f"    {low:5d} to {low + HISTOGRAM_STEP_UM:5d}  {count:4d}  {'#' * ((count + 3) // 4)}".rstrip())
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"wrote {args.output}")

    # Compare the figures, not the header, with the committed record
    if args.committed and os.path.abspath(args.committed) != os.path.abspath(args.output):
        if not os.path.isfile(args.committed):
            problems.append(f"no committed record {args.committed}")
        else:
            differences = compare_figures(text[body_start:], open(args.committed).read().splitlines())
            if differences:
                print(f"figures differ from {args.committed}:")
                for line in differences[:12]:
                    print(f"  {line}")
                problems.append(f"{len(differences)} lines of figures differ from {args.committed}")
            else:
                print(f"figures equal to those of {args.committed}")

    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        print(f"FAIL broadcast record: {len(problems)} faults; longest {kind} {longest['length']:.0f} um, "
              f"worst slack {worst['slack']:.3f} ns")
        return 1
    print(f"PASS broadcast record: {BITS} nets, longest {kind} {longest['length']:.0f} um, "
          f"worst slack {worst['slack']:.3f} ns")
    return 0


def compare_figures(fresh, committed):
    """Lines that differ from the Summary heading on, with the committed line first."""
    def figures(lines):
        return lines[lines.index("Summary"):] if "Summary" in lines else lines
    fresh, committed = figures(fresh), figures(committed)
    differences = [f"committed: {old!r}, now: {new!r}" for old, new in zip(committed, fresh) if old != new]
    if len(fresh) != len(committed):
        differences.append(f"committed {len(committed)} lines, now {len(fresh)}")
    return differences


def bits_index(bits, record):
    return next(bit for bit, other in bits.items() if other is record)


if __name__ == "__main__":
    sys.exit(main())
