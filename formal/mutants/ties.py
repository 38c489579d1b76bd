#!/usr/bin/env python3
"""Shared start state of a miter"""

import argparse
import json
import pathlib
import re
import sys

STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}


def registers(netlist, top, prefix):
    """{name: aliases} of the registers of the copy with the prefix, each named by a wire inside the copy."""
    module = netlist["modules"][top]
    aliases = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            aliases.setdefault(tuple(net["bits"]), []).append(name)
    found = {}
    for cell in module["cells"].values():
        if cell["type"] not in STATE_CELLS:
            continue
        bits = tuple(cell["connections"]["Q"])
        if bits not in aliases:
            sys.exit(f"no wire holds exactly the register driven by {cell['type']} with bits {list(bits)}")
        names = sorted(aliases[bits], key=lambda name: ("." not in name, len(name), name))
        if names[0].startswith(prefix):
            found[names[0]] = names
    return found


def write_script(args):
    found = registers(json.loads(args.json.read_text()), args.top, "mutant_")
    own = [name for name, names in found.items() if set(names) & set(args.own)]
    if len(own) != len(args.own):
        sys.exit(f"not every register of {' '.join(args.own)} is in the mutant copy")
    tied = [name for name in sorted(found) if name not in own]

    # Brackets are character classes in a selection, so match them literally
    lines = [f"abstract -value -enable first_step w:{name.replace('[', '[[]')}" for name in tied]
    args.script.write_text("\n".join(lines) + "\n")
    print(f"{len(tied)} mutant registers read the original in the first step, {len(args.own)} left free")

    # Require every other pair equal at every step
    if args.pairs:
        lines = ["// Register pairs of the two copies", "", "always_comb begin"]
        lines += [f"  assert ({name.replace('mutant_', 'gold_', 1)} == {name});" for name in tied]
        lines += ["end", ""]
        args.pairs.write_text("\n".join(lines))


def link(args):
    text = args.tied.read_text()
    count = 0

    # Each mux that the abstraction inserted selects a free value in the first step: feed it the
    # original's register instead
    def relink(match):
        nonlocal count
        body = match.group(0)
        if "connect \\S \\first_step\n" not in body:
            return body
        output = re.search(r"connect \\Y (.+)\n", body).group(1)
        if not output.lstrip("{ ").startswith("\\mutant"):
            sys.exit(f"unexpected first-step mux output {output}")
        original = output.replace("\\mutant_", "\\gold_")
        count += 1
        return re.sub(r"connect \\B .+\n", lambda _: f"connect \\B {original}\n", body, count=1)

    text = re.sub(r"  cell \$mux .*?\n  end\n", relink, text, flags=re.S)
    expected = len(args.script.read_text().splitlines())
    if count < expected:
        sys.exit(f"only {count} first-step muxes for {expected} registers")
    args.out.write_text(text)
    print(f"{count} first-step muxes linked to the original copy")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="track_miter")
    parser.add_argument("--json", type=pathlib.Path)
    parser.add_argument("--own", nargs="*", default=[], help="mutant registers that keep their own start")
    parser.add_argument("--script", type=pathlib.Path)
    parser.add_argument("--pairs", type=pathlib.Path, help="SystemVerilog checks that each pair stays equal")
    parser.add_argument("--tied", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    if args.json and args.script:
        write_script(args)
    elif args.tied and args.script and args.out:
        link(args)
    else:
        sys.exit("give --json and --script, or --tied, --script and --out")


if __name__ == "__main__":
    main()
