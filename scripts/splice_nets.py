#!/usr/bin/env python3
"""Splice the routed nets of a metal-only patch into the start layout's DEF"""

import argparse
import re
import sys


def sections(path):
    """The text of a DEF cut into head, components, blockages, nets and tail."""
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for name in ("COMPONENTS", "BLOCKAGES", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            sys.exit(f"splice: FAIL, {path} has no {name} section")
        parts[name] = match
    return text, parts


def net_entries(body):
    """Net name to entry text, in order, from the body of a NETS section."""
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def split_routing(entry):
    """An entry's connections and properties, and its routing statements."""
    at = entry.find("+ ROUTED")
    if at < 0:
        return entry[:entry.rindex(";")].rstrip(), ""
    return entry[:at].rstrip(), entry[at:entry.rindex(";")].rstrip()


def read_pairs(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--patch", required=True, help="DEF of the patched connections, with the start wiring")
    parser.add_argument("--routed", required=True, help="DEF of the patch's routing session")
    parser.add_argument("--changed", required=True, help="list of changed nets and how they changed")
    parser.add_argument("--branches", required=True, help="list of branch nets and the nets they join")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text, start = sections(args.start)
    _, patch = sections(args.patch)
    _, routed = sections(args.routed)

    # Check that no cell was added, removed or moved
    if start["COMPONENTS"].group(0) != patch["COMPONENTS"].group(0):
        sys.exit("splice: FAIL, the patch changed the components")

    start_nets = net_entries(start["NETS"].group(2))
    patch_nets = net_entries(patch["NETS"].group(2))
    routed_nets = net_entries(routed["NETS"].group(2))
    changed = {name: how for name, how in read_pairs(args.changed)}
    branches = {}
    for branch, name in read_pairs(args.branches):
        branches.setdefault(name, []).append(branch)

    # Build the nets. A held net keeps the start layout's text, a routed net takes
    # its entry from the routing session, and a tapped net keeps its start wiring
    # and gains its branch's.
    lines = []
    counts = {"held": 0, "routed": 0, "tapped": 0, "new": 0}
    for name, entry in patch_nets.items():
        if name not in changed:
            if name not in start_nets:
                sys.exit(f"splice: FAIL, {name} is new but not listed as changed")
            if split_routing(entry)[0] != split_routing(start_nets[name])[0]:
                sys.exit(f"splice: FAIL, {name} changed its connections but is not listed as changed")
            lines.append(start_nets[name])
            counts["held"] += 1
        elif name in branches:
            head, wiring = split_routing(entry)
            if wiring != split_routing(start_nets[name])[1]:
                sys.exit(f"splice: FAIL, the start wiring of tapped net {name} differs in the patch")
            for branch in branches[name]:
                if branch not in routed_nets:
                    sys.exit(f"splice: FAIL, branch {branch} of {name} is not in the routed DEF")
                branch_wiring = split_routing(routed_nets[branch])[1]
                if not branch_wiring:
                    sys.exit(f"splice: FAIL, branch {branch} of {name} has no wiring")
                wiring += "\n      NEW " + branch_wiring[len("+ ROUTED "):]
            lines.append(f"{head}\n      {wiring}\n      ;\n" if wiring else f"{head} ;\n")
            counts["tapped"] += 1
        else:
            if name not in routed_nets:
                sys.exit(f"splice: FAIL, changed net {name} is not in the routed DEF")
            if split_routing(routed_nets[name])[0] != split_routing(entry)[0]:
                sys.exit(f"splice: FAIL, {name} has other connections in the routed DEF")
            lines.append(routed_nets[name])
            counts["new" if name not in start_nets else "routed"] += 1
    missing = [name for name in changed if name not in patch_nets]
    if missing:
        sys.exit(f"splice: FAIL, changed nets missing from the patch: {' '.join(missing)}")

    # Write the start DEF with the new nets and blockages
    nets = f"NETS {len(lines)} ;\n{''.join(lines)}END NETS\n"
    blockages = patch["BLOCKAGES"].group(0)
    first, second = sorted([start["BLOCKAGES"], start["NETS"]], key=lambda match: match.start())
    pieces = {id(start["BLOCKAGES"]): blockages, id(start["NETS"]): nets}
    text = (start_text[:first.start()] + pieces[id(first)] + start_text[first.end():second.start()]
            + pieces[id(second)] + start_text[second.end():])
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"splice: {counts['held']} nets held, {counts['routed']} routed anew, "
          f"{counts['tapped']} tapped by a branch, {counts['new']} new; {args.out}")


if __name__ == "__main__":
    main()
