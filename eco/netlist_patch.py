#!/usr/bin/env python3
"""Fan-in cones of the changed registers"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL netlist patch: {message}")
    sys.exit(1)


# Read pin directions from the LEF views
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read a flat structural netlist: ports, and instances with their pin nets
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.search(r"\bassign\b", text) or "1'b" in text:
        fail(f"{path} holds assignments or constants, which this reader does not take")
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(rf"({identifier})\s+({identifier})\s*\(\s*(\.[^;]*)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        master = unescape(master)
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({identifier}(?:\[\d+\])?)?\s*\)", body):
            if net.strip():
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        print(f"reading {path}")
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} of {path} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_state(self, name):
        """Registers, clock gates and macros bound the cones."""
        pins = self.directions[self.master(name)]
        return "CLK" in pins or self.master(name).startswith("RM_")

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.directions[master].get(pin) == "INPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.directions[master].get(pin) == "OUTPUT"]


# Clock and reset pins take the nearest leaf of the layout's own tree
TREE_PINS = ("CLK", "RESET_B")


# Write names as the layout database holds them, with bus brackets escaped
def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_ref(ref):
    return "{" + " ".join(tcl_word(part) for part in ref) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="released netlist, as the patch session wrote it")
    parser.add_argument("--patched", required=True, help="released netlist after the functional patch")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    if base.ports != patched.ports or base.ports != new.ports:
        fail("the ports differ")

    # Mark what the patch changed: new gates, and kept gates with an input on another signal
    seeds = set()
    changed = set()
    for name in patched.cells:
        if name not in base.cells:
            (changed if patched.is_state(name) else seeds).add(name)
            continue
        if base.master(name) != patched.master(name):
            fail(f"{name} changes its kind")
        for pin, net in patched.inputs(name):
            if base.driver.get(base.cells[name][1].get(pin)) != patched.driver.get(net):
                (changed if patched.is_state(name) else seeds).add(name)
    removed_registers = [name for name in base.cells if base.is_state(name) and name not in patched.cells]
    if removed_registers:
        fail(f"{len(removed_registers)} registers go, such as {removed_registers[0]}")

    # Follow the changed gates forward to the registers and outputs that they reach
    stack = list(seeds)
    seen = set(seeds)
    while stack:
        name = stack.pop()
        for pin, net in patched.outputs(name):
            if net in patched.ports:
                fail(f"output {net} changes, which the patch does not take")
            for load, load_pin in patched.loads.get(net, []):
                if patched.is_state(load):
                    changed.add(load)
                elif load not in seen:
                    seen.add(load)
                    stack.append(load)
    for name in changed:
        if name not in new.cells:
            fail(f"changed register {name} is not in the new netlist")
        if new.master(name).startswith("RM_") or "GATE" in directions[new.master(name)]:
            fail(f"the inputs of {name} change, which the patch does not take")
    print(f"{len(changed)} registers change, {len(seeds)} gates of the patched netlist differ")

    # Size the fan-in cones of the changed registers in the new netlist, up to
    # registers, clock gates, macros and ports, which bound what the patch may add
    synthesized_cone = set()
    stack = [new.driver.get(net) for name in changed for pin, net in new.inputs(name) if pin not in TREE_PINS]
    while stack:
        ref = stack.pop()
        if ref is None:
            fail("an input of a cone of the new netlist is undriven")
        if ref[0] == "port" or new.is_state(ref[1]) or ref[1] in synthesized_cone:
            continue
        synthesized_cone.add(ref[1])
        stack.extend(new.driver.get(net) for pin, net in new.inputs(ref[1]))

    # Copy the changed part of each cone from the patched netlist. Its inputs
    # are gates that kept their function and their place in the layout, or
    # registers and ports; a gate that layout restructured is copied too.
    def kind(master):
        return re.sub(r"_\d+$", "", master)

    def in_layout(name):
        return name in layout.cells and kind(layout.master(name)) == kind(patched.master(name))

    cone = set(seen)
    stack = [name for name in cone]
    stack += [name for name in changed]
    while stack:
        name = stack.pop()
        for pin, net in patched.inputs(name):
            if patched.is_state(name) and pin in TREE_PINS:
                continue
            ref = patched.driver.get(net)
            if ref is None:
                fail(f"input {name}/{pin} of the patch is undriven")
            if ref[0] == "port" or patched.is_state(ref[1]) or ref[1] in cone:
                continue
            if not in_layout(ref[1]):
                cone.add(ref[1])
                stack.append(ref[1])
    copied = sorted(name for name in cone if name in base.cells and name not in seen)

    def reference(net):
        ref = patched.driver.get(net)
        if ref is None:
            fail(f"net {net} is undriven")
        if ref[0] == "cell" and ref[1] in cone:
            return ("net", args.prefix + net)
        return ref

    added_lines = []
    for name in sorted(cone):
        words = []
        for pin, net in sorted(patched.cells[name][1].items()):
            direction = directions[patched.master(name)].get(pin)
            if direction == "OUTPUT":
                words.append(f"{tcl_word(pin)} {tcl_ref(('out', args.prefix + net))}")
            elif direction == "INPUT":
                words.append(f"{tcl_word(pin)} {tcl_ref(reference(net))}")
        added_lines.append(f"  {{{tcl_word(args.prefix + name)} {patched.master(name)} {{{' '.join(words)}}}}}")

    # Describe the registers: new ones in full, kept ones by the inputs they take.
    # A clock or reset is named by a kept register on the same net, whose
    # tree leads to the nearest leaf.
    def sibling(net, pin):
        for load, load_pin in patched.loads.get(net, []):
            if load_pin == pin and load in base.cells and load not in changed:
                return ("pin", load, pin)
        fail(f"no kept register shares the {pin} net {net}")

    register_lines = []
    for name in sorted(changed):
        words = []
        for pin, net in sorted(patched.cells[name][1].items()):
            direction = directions[patched.master(name)].get(pin)
            if direction == "INPUT":
                ref = sibling(net, pin) if pin in TREE_PINS else reference(net)
                words.append(f"{tcl_word(pin)} {tcl_ref(ref)}")
        fresh = 1 if name not in base.cells else 0
        register_lines.append(f"  {{{tcl_word(name)} {patched.master(name)} {fresh} {{{' '.join(words)}}}}}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/netlist_patch.py from {args.patched} and {args.layout}\n")
        out.write("set patch_cells {\n" + "\n".join(added_lines) + "\n}\n")
        out.write("set patch_registers {\n" + "\n".join(register_lines) + "\n}\n")

    kinds = collections.Counter(patched.master(name) for name in cone)
    with open(args.report, "w") as report:
        report.write(f"registers changed {len(changed)}, of them new {sum(name not in base.cells for name in changed)}\n")
        for name in sorted(changed):
            report.write(f"  {'new' if name not in base.cells else 'changed'} {name}\n")
        report.write(f"cone cells of the new netlist {len(synthesized_cone)}\n")
        report.write(f"cells to add {len(cone)}: {len(seen)} changed, {len(copied)} restructured by layout\n")
        for master, count in kinds.most_common():
            report.write(f"  {master} {count}\n")
        for name in copied:
            report.write(f"  copied {name}\n")
    print(f"patch: {len(changed)} registers, {len(cone)} cells to add "
          f"(the new netlist's cones hold {len(synthesized_cone)})")


if __name__ == "__main__":
    main()
