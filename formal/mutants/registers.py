#!/usr/bin/env python3
"""Register pairs of a miter"""

import argparse
import json
import pathlib
import subprocess
import sys

STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}


def state_of(netlist, top):
    """(name, elements) of every register, latch and memory of the unit; elements is 0 for a plain register."""
    module = netlist["modules"][top]
    public = {name: net["bits"] for name, net in module["netnames"].items() if not net["hide_name"]}
    exact = {tuple(bits): name for name, bits in sorted(public.items(), key=lambda item: -len(item[0]))}
    owner = {}
    for name, bits in sorted(public.items(), key=lambda item: (len(item[1]), item[0])):
        for bit in bits:
            owner.setdefault(bit, name)

    # Name each register by the variable that holds exactly its bits, else by the narrowest one
    names = {}
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS:
            bits = cell["connections"]["Q"]
            if tuple(bits) in exact:
                names[exact[tuple(bits)]] = 0
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in owner:
                    names[owner[bit]] = 0
        elif cell["type"] == "$mem_v2" and int(cell["parameters"]["WR_PORTS"], 2) > 0:
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            size = int(cell["parameters"]["SIZE"], 2)
            offset = int(cell["parameters"]["OFFSET"], 2)
            if offset != 0:
                sys.exit(f"memory {memory} starts at {offset}, not 0")
            names[memory] = size
    return sorted(names.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--untied", nargs="*", default=[], help="registers left free at the first step")
    parser.add_argument("--own", nargs="*", default=[], help="registers that the harness treats itself")
    parser.add_argument("--ties-only", action="store_true", help="tie the pairs, but check only the outputs")
    parser.add_argument("--defines", default="", help="read_slang defines, such as -D CLOCK_GATES")
    parser.add_argument("--json", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Elaborate the original unit once and list its state, clock gates folded into enables
    script = (f"read_slang -D SYNTHESIS {args.defines} --top {args.top} {' '.join(args.files)}; proc; "
              f"formalff -declockgate; memory_collect; opt_clean; write_json {args.json}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed:\n{result.stdout}{result.stderr}")
    state = state_of(json.loads(args.json.read_text()), args.top)
    missing = [name for name in args.untied + args.own if name not in dict(state)]
    if missing:
        sys.exit(f"no such register in {args.top}: {' '.join(missing)}")

    # Tie each pair at the first step and require it equal at every later step
    tied = []
    checked = []
    for name, elements in state:
        if name in args.own:
            continue
        indices = [f"[{index}]" for index in range(elements)] if elements else [""]
        pairs = [f"gold.{name}{index} == mutant.{name}{index}" for index in indices]
        if not args.ties_only:
            checked += pairs
        if name not in args.untied:
            tied += pairs
    lines = ["// Register pairs of the unit", "", "always_comb begin", "  if (first_step) begin"]
    lines += [f"    assume ({pair});" for pair in tied]
    lines += ["  end else begin"]
    lines += [f"    assert ({pair});" for pair in checked]
    lines += ["  end", "end", ""]
    args.out.write_text("\n".join(lines))
    print(f"{args.top}: {len(state)} registers and memories, {len(tied)} tied and {len(checked)} checked in {args.out}")


if __name__ == "__main__":
    main()
