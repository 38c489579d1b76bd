#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import glob
import os
import re
import sys

REVISION_BITS = 8
SHOWN = 5
NEEDED = ("spare_kinds", "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_high_pins", "spare_prefix",
          "spare_bound", "spare_register_masters", "revision_pattern")


class InputError(Exception):
    pass


def read_settings(path):
    # Only literal set commands are taken; anything else stops the check, so that no value is guessed.
    settings = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        number = index + 1
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        while text.count("{") > text.count("}") and index < len(lines):
            text += " " + lines[index].strip()
            index += 1
        included = re.fullmatch(r"source\s+([\w./-]+)", text)
        if included:
            if not os.path.isfile(included.group(1)):
                raise InputError(f"{path} line {number}: no file {included.group(1)}")
            settings.update(read_settings(included.group(1)))
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", text)
        if not match:
            raise InputError(f"{path} line {number}: cannot read '{text[:60]}'")
        name, value = match.group(1), match.group(2).strip()
        if value.startswith("{") and value.endswith("}") and not re.search(r"[{}$\[\]\\]", value[1:-1]):
            settings[name] = value[1:-1].split()
        elif re.fullmatch(r"[^\s{}$\[\]\\\";]+", value):
            settings[name] = value
        else:
            raise InputError(f"{path} line {number}: cannot read the value of {name}")
    return settings


def spare_settings(settings, path):
    missing = [name for name in NEEDED if name not in settings]
    if missing:
        raise InputError(f"{path} sets no {', '.join(missing)}")
    try:
        pairs = settings["spare_kinds"]
        if not isinstance(pairs, list) or not pairs or len(pairs) % 2:
            raise ValueError("spare_kinds")
        kinds = {master: int(count) for master, count in zip(pairs[0::2], pairs[1::2])}
        if min(kinds.values()) < 1 or len(kinds) != len(pairs) // 2:
            raise ValueError("spare_kinds")
        fanout = int(settings["spare_tie_fanout"])
        bound = float(settings["spare_bound"])
        for name in ("spare_tie_low", "spare_tie_high", "spare_prefix", "revision_pattern"):
            if isinstance(settings[name], list) and len(settings[name]) == 1:
                settings[name] = settings[name][0]
            if not isinstance(settings[name], str):
                raise ValueError(name)
        for name in ("spare_high_pins", "spare_register_masters"):
            if not isinstance(settings[name], list):
                raise ValueError(name)
    except ValueError as error:
        raise InputError(f"{path}: cannot read {error}") from None
    return {"kinds": kinds, "fanout": fanout, "bound": bound, "tie_low": settings["spare_tie_low"],
            "tie_high": settings["spare_tie_high"], "high_pins": set(settings["spare_high_pins"]),
            "prefix": settings["spare_prefix"], "registers": set(settings["spare_register_masters"]),
            "revision": settings["revision_pattern"], "radius": settings.get("spare_plan_radius")}


def tcl_match(pattern):
    # Only * and ? can occur, as the settings reader refuses brackets and backslashes
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(expression + r"\Z")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    units = None
    site = None
    components = {}
    nets = {}
    declared = {}
    section = None
    words_buffer = []
    collecting = False
    skipping = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW" and "STEP" in words:
                step = int(words[words.index("STEP") + 1])
                site = step if site is None else min(site, step)
            continue
        if words[:2] == ["END", section]:
            section = None
            continue

        # Component statements
        if section == "COMPONENTS":
            words_buffer.extend(words)
            if words_buffer[-1] != ";":
                continue
            statement = words_buffer
            words_buffer = []
            if statement[0] != "-" or len(statement) < 3:
                raise InputError(f"{path} line {number}: cannot read component '{' '.join(statement)[:60]}'")
            location = None
            orient = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    try:
                        location = (int(statement[index + 2]), int(statement[index + 3]))
                        orient = statement[index + 5]
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: cannot read the place of {statement[1]}") from None
            components[statement[1]] = {"master": statement[2], "location": location, "orient": orient}
            continue

        # Net connections, up to the first property
        if skipping:
            skipping = words[-1] != ";"
            continue
        if not collecting:
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path} line {number}: cannot read net statement '{line.strip()[:60]}'")
            net = words[1]
            pins = []
            words = words[2:]
            collecting = True
        for word in words:
            if word in ("+", ";"):
                collecting = False
                skipping = word == "+" and words[-1] != ";"
                break
            pins.append(word)
        if collecting:
            continue
        if len(pins) % 4 or any(pins[offset] != "(" or pins[offset + 3] != ")" for offset in range(0, len(pins), 4)):
            raise InputError(f"{path} line {number}: cannot read the pins of net {net}")
        nets[net] = [(pins[offset + 1], pins[offset + 2]) for offset in range(0, len(pins), 4)]
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if declared[name] != len(found):
            raise InputError(f"{path} declares {declared[name]} {name.lower()} and {len(found)} were read")
    strays = sorted({instance for connections in nets.values() for instance, pin in connections
                     if instance != "PIN" and instance not in components})
    if strays:
        raise InputError(f"{path} connects nets to {len(strays)} unknown instances, such as {strays[0]}")
    if units is None or site is None:
        raise InputError(f"{path} has no {'UNITS' if units is None else 'ROW'} statement")
    return {"units": units, "site": site, "components": components, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


class Faults:
    def __init__(self):
        self.found = {}

    def add(self, category, detail):
        self.found.setdefault(category, []).append(detail)

    def report(self):
        for category, details in self.found.items():
            for detail in details[:SHOWN]:
                print(f"FAIL {category}: {detail}")
            if len(details) > SHOWN:
                print(f"FAIL {category}: and {len(details) - SHOWN} more")

    def count(self):
        return sum(len(details) for details in self.found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="release 1.2 layout settings")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF views; default the standard cells of the platform and the SRAMs of the PDK")
    parser.add_argument("--revision", required=True, type=lambda value: int(value, 0),
                        help="revision byte that the ties must give, such as 0x02")
    parser.add_argument("--used", action="store_true",
                        help="a metal-only revision: spares joined to the design are listed and checked as used, "
                             "and the distance to the complete groups left is reported, not held")
    args = parser.parse_args()
    try:
        return check(args)
    except (InputError, OSError) as error:
        print(f"FAIL input: {error}")
        print("spares: FAIL input")
        return 1


def check(args):

    # Read the inputs
    for path in [args.settings, args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lef_files = args.lef or (
        glob.glob(f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
        + sorted(glob.glob(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef")))
    if not any(os.path.basename(path) == "sg13g2_stdcell.lef" for path in lef_files):
        raise InputError("no standard-cell LEF; set FLOW_HOME or give --lef")
    print(f"reading {args.settings}")
    plan = spare_settings(read_settings(args.settings), args.settings)
    print(f"  {len(plan['kinds'])} kinds, {sum(plan['kinds'].values())} gates a group (ties not counted), "
          f"at most {plan['fanout']} inputs a tie, bound {plan['bound']:.1f} um")
    print(f"reading {len(lef_files)} LEF files")
    masters = read_lef(lef_files)
    for master in list(plan["kinds"]) + [plan["tie_low"], plan["tie_high"]]:
        if master not in masters:
            raise InputError(f"no LEF view of {master}")
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    print(f"  {len(components)} components, {len(nets)} nets, site {design['site'] / units:.2f} um")
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        raise InputError(f"no LEF view of {', '.join(unknown[:5])}")
    faults = Faults()

    # Net of every pin, drivers and loads
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            if connection in pin_net:
                raise InputError(f"{' '.join(connection)} is on nets {pin_net[connection]} and {net}")
            pin_net[connection] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def loads(net, source):
        return [connection for connection in nets.get(net, []) if connection != source
                and direction(*connection) != "OUTPUT"]

    def size(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width * units, height * units

    def centre(name):
        x, y = components[name]["location"]
        width, height = size(name)
        return (x + width / 2) / units, (y + height / 2) / units

    # Sort the spares into groups
    prefix = plan["prefix"]
    name_pattern = re.compile(re.escape(prefix) + r"g(\d+)_(\w+)_(\d+)\Z")
    tie_kinds = {plan["tie_low"].replace("sg13g2_", ""), plan["tie_high"].replace("sg13g2_", "")}
    groups = {}
    for name, component in components.items():
        if not name.startswith(prefix + "g"):
            continue
        match = name_pattern.match(name)
        if not match:
            faults.add("names", f"{name} does not follow {prefix}gNN_KIND_I")
            continue
        if component["location"] is None:
            raise InputError(f"spare {name} is not placed")
        group = int(match.group(1))
        groups.setdefault(group, {"cells": [], "ties": []})
        if match.group(2) in tie_kinds:
            groups[group]["ties"].append(name)
        else:
            groups[group]["cells"].append(name)
        if "sg13g2_" + match.group(2) != component["master"]:
            faults.add("names", f"{name} is a {component['master']}")
    print(f"found {len(groups)} groups, {sum(len(group['cells']) for group in groups.values())} spare gates and "
          f"{sum(len(group['ties']) for group in groups.values())} ties")
    if not groups:
        raise InputError(f"no spare cell named {prefix}gNN_* in {args.def_file}")

    def group_of(instance):
        match = name_pattern.match(instance)
        return int(match.group(1)) if match else None

    # Kinds and counts of each group
    complete = []
    for group, members in sorted(groups.items()):
        held = {}
        for name in members["cells"]:
            held[components[name]["master"]] = held.get(components[name]["master"], 0) + 1
        wrong = [f"{master.replace('sg13g2_', '')} {held.get(master, 0)} of {count}"
                 for master, count in plan["kinds"].items() if held.get(master, 0) != count]
        extra = sorted(set(held) - set(plan["kinds"]))
        if wrong or extra:
            unplanned = [f"{master} not planned" for master in extra]
            faults.add("kinds", f"group {group:02d} holds {', '.join(wrong + unplanned)}")
        if not any(held.get(master, 0) < count for master, count in plan["kinds"].items()):
            complete.append(group)
    print(f"checked the kinds of {len(groups)} groups")

    # Spare inputs on their own group's ties, outputs open
    # In a metal-only revision a spare that drives a load or reads a design net
    # is used: it must then drive something and have no open input.
    tie_masters = {plan["tie_low"], plan["tie_high"]}
    inputs_checked = 0
    used = {}
    for group, members in sorted(groups.items()):
        for name in members["cells"]:
            master = masters[components[name]["master"]]
            problems = []
            driving = False
            open_inputs = []
            for pin, view in sorted(master["pins"].items()):
                if view["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = pin_net.get((name, pin))
                if view["direction"] == "OUTPUT":
                    if net is not None and loads(net, (name, pin)):
                        count = len(loads(net, (name, pin)))
                        problems.append(("outputs", f"{name} {pin} drives net {unescape(net)} with {count} loads"))
                        driving = True
                    continue
                inputs_checked += 1
                wanted = plan["tie_high"] if pin in plan["high_pins"] else plan["tie_low"]
                drivers = [connection for connection in nets.get(net, []) if direction(*connection) == "OUTPUT"]
                ports = [connection for connection in nets.get(net, []) if connection[0] == "PIN"]
                if net is None or not (drivers or ports):
                    open_inputs.append(pin)
                    problems.append(("inputs", f"{name} {pin} has no net" if net is None else
                                     f"{name} {pin} is on net {unescape(net)}, which nothing drives"))
                elif len(drivers) != 1 or drivers[0][0] == "PIN" or group_of(drivers[0][0]) != group \
                        or components[drivers[0][0]]["master"] not in tie_masters:
                    found = drivers or ports
                    source = " ".join(unescape(word) for word in found[0])
                    problems.append(("inputs", f"{name} {pin} is on net {unescape(net)}, driven by {source}, "
                                               f"not a tie of group {group:02d}"))
                elif components[drivers[0][0]]["master"] != wanted:
                    problems.append(("inputs", f"{name} {pin} is on {drivers[0][0]}, not on a {wanted}"))
            if args.used and problems:
                used.setdefault(group, []).append(name)
                for pin in open_inputs:
                    faults.add("used", f"{name} is used and its input {pin} is open")
                if not driving:
                    faults.add("used", f"{name} reads the design and drives nothing")
                continue
            for category, detail in problems:
                faults.add(category, detail)
    complete = [group for group in complete if group not in used]
    print(f"checked {inputs_checked} spare inputs, {sum(len(names) for names in used.values())} spares used "
          f"in {len(used)} groups, {len(complete)} groups complete")
    for group, names in sorted(used.items()):
        print(f"  group {group:02d} gave {', '.join(name[len(prefix):] for name in names)}")

    # Ties drive only their own group, within the fanout
    tie_loads = []
    idle_ties = []
    for group, members in sorted(groups.items()):
        for name in members["ties"]:
            outputs = [pin for pin, view in masters[components[name]["master"]]["pins"].items()
                       if view["direction"] == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if outputs else None
            driven = loads(net, (name, outputs[0])) if net else []
            tie_loads.append(len(driven))
            if not driven:
                idle_ties.append(name)
            if len(driven) > plan["fanout"]:
                faults.add("ties", f"{name} drives {len(driven)} inputs, more than {plan['fanout']}")
            outside = [" ".join(unescape(word) for word in load) for load in driven
                       if load[0] == "PIN" or group_of(load[0]) != group]
            if outside:
                faults.add("ties", f"{name} also drives {', '.join(outside[:3])}, outside group {group:02d}")
    print(f"checked {len(tie_loads)} ties, {min(tie_loads, default=0)} to {max(tie_loads, default=0)} inputs each"
          + (f", {len(idle_ties)} drive nothing (such as {idle_ties[0]})" if idle_ties else ""))

    # Distance from each register to the nearest complete group
    spread = (0.0, None)
    reach = {}
    for group in complete:
        members = groups[group]["cells"] + groups[group]["ties"]
        points = [centre(name) for name in members]
        rotated = [(x + y, x - y) for x, y in points]
        reach[group] = (min(u for u, v in rotated), max(u for u, v in rotated),
                        min(v for u, v in rotated), max(v for u, v in rotated))
        width = max(x for x, y in points) - min(x for x, y in points)
        height = max(y for x, y in points) - min(y for x, y in points)
        if width + height > spread[0]:
            spread = (width + height, group)
    registers = [name for name, component in components.items()
                 if component["master"] in plan["registers"] and not name.startswith(prefix + "g")]
    if not registers:
        raise InputError(f"no register of {', '.join(sorted(plan['registers']))} in {args.def_file}")
    worst = (-1.0, None, None)
    over = 0
    for name in registers:
        if components[name]["location"] is None:
            raise InputError(f"register {unescape(name)} is not placed")
        x, y = centre(name)
        u, v = x + y, x - y
        nearest = (float("inf"), None)
        for group, (u_low, u_high, v_low, v_high) in reach.items():
            distance = max(u - u_low, u_high - u, v - v_low, v_high - v)
            if distance < nearest[0]:
                nearest = (distance, group)
        if nearest[0] > plan["bound"]:
            over += 1
            label = f" {nearest[1]:02d}" if nearest[1] is not None else ""
            detail = (f"register {unescape(name)} is {nearest[0]:.1f} um from the farthest cell "
                      f"of its nearest complete group{label}")
            if args.used:
                if over <= SHOWN:
                    print(f"  over the bound: {detail}")
            else:
                faults.add("distance", detail)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    print(f"measured {len(registers)} registers against {len(complete)} complete groups, {over} over "
          f"{plan['bound']:.1f} um" + (" (reported, not held, once spares are used)" if args.used else ""))

    # Revision ties
    revision = tcl_match(plan["revision"])
    bits = {}
    for name, component in components.items():
        plain = unescape(name)
        if not revision.match(plain):
            continue
        match = re.fullmatch(r"(.*\[(\d+)\])\.u_tie_(hi|lo)", plain)
        if not match:
            print(f"note: {plain} matches {plan['revision']} and is not a revision tie")
            continue
        bits.setdefault(int(match.group(2)), {})[match.group(3)] = name
    side_by_side = 0
    for bit in range(REVISION_BITS):
        ties = bits.get(bit, {})
        if set(ties) != {"hi", "lo"}:
            lacking = [f"tie-{level}" for key, level in (("hi", "high"), ("lo", "low")) if key not in ties]
            faults.add("revision", f"bit {bit} has no {' and no '.join(lacking)} cell")
            continue
        loaded = []
        for level, name in sorted(ties.items()):
            if components[name]["location"] is None:
                raise InputError(f"revision tie {unescape(name)} is not placed")
            outputs = [pin for pin, view in masters[components[name]["master"]]["pins"].items()
                       if view["direction"] == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if outputs else None
            if net and loads(net, (name, outputs[0])):
                loaded.append(level)
        wanted = "hi" if args.revision >> bit & 1 else "lo"
        if len(loaded) != 1:
            faults.add("revision", f"bit {bit} has {len(loaded)} loaded ties, not one")
        elif loaded[0] != wanted:
            faults.add("revision", f"bit {bit} is on its tie-{'high' if loaded[0] == 'hi' else 'low'} cell, "
                                   f"and the revision byte {args.revision:#04x} wants {args.revision >> bit & 1}")
        left, right = sorted((ties["hi"], ties["lo"]), key=lambda name: components[name]["location"][0])
        (left_x, left_y), (right_x, right_y) = components[left]["location"], components[right]["location"]
        gap = right_x - left_x - size(left)[0]
        if left_y != right_y:
            faults.add("revision", f"bit {bit} ties are in different rows, "
                                   f"{left_y / units:.2f} and {right_y / units:.2f} um")
        elif gap < 0 or gap > 2 * design["site"]:
            faults.add("revision", f"bit {bit} ties are {gap / design['site']:.0f} sites apart in the row at "
                                   f"{left_y / units:.2f} um")
        else:
            side_by_side += 1
    extra_bits = sorted(set(bits) - set(range(REVISION_BITS)))
    if extra_bits:
        faults.add("revision", f"bits {extra_bits} beyond the byte")
    print(f"checked {len(bits)} revision bits against {args.revision:#04x}, {side_by_side} with their ties "
          f"side by side")

    # Area of the spares against the standard cells
    spare_area = 0.0
    cell_area = 0.0
    left_out = {"fillers and decaps (CORE SPACER)": 0, "antenna diodes (CORE ANTENNACELL)": 0, "macros": 0}
    for name, component in components.items():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            left_out["macros"] += 1
        elif master["class"] == "CORE SPACER":
            left_out["fillers and decaps (CORE SPACER)"] += 1
        elif master["class"] == "CORE ANTENNACELL":
            left_out["antenna diodes (CORE ANTENNACELL)"] += 1
        else:
            cell_area += area
            if name.startswith(prefix + "g"):
                spare_area += area

    # Figures
    print("figures")
    print(f"  {'groups':<34} {len(groups)} ({len(complete)} complete, {len(used)} gave cells)")
    totals = {}
    for members in groups.values():
        for name in members["cells"] + members["ties"]:
            kind = components[name]["master"].replace("sg13g2_", "")
            totals[kind] = totals.get(kind, 0) + 1
    for kind, count in sorted(totals.items(), key=lambda item: (item[0] in tie_kinds, item[0])):
        planned = plan["kinds"].get("sg13g2_" + kind)
        taken = sum(1 for names in used.values() for name in names if components[name]["master"] == "sg13g2_" + kind)
        print(f"  {kind:<34} {count}" + (f" ({planned} a group)" if planned else "")
              + (f", {taken} used" if taken else ""))
    print(f"  {'spare area (um2)':<34} {spare_area:.1f}")
    print(f"  {'standard-cell area (um2)':<34} {cell_area:.1f}, leaving out "
          + ", ".join(f"{count} {label}" for label, count in left_out.items()))
    print(f"  {'spare share of standard cells':<34} {spare_area / cell_area:.4f}")
    print(f"  {'widest group (um, width + height)':<34} {spread[0]:.1f}, group {spread[1]:02d}"
          if spread[1] is not None else f"  {'widest group':<34} none complete")
    if worst[1] is not None:
        print(f"  {'largest register distance (um)':<34} {worst[0]:.1f}, {unescape(worst[1])} to group "
              f"{worst[2]:02d} (bound {plan['bound']:.1f})" if worst[2] is not None else
              f"  {'largest register distance (um)':<34} no complete group")

    # Verdict
    faults.report()
    if faults.count():
        print(f"spares: FAIL {faults.count()} faults ({', '.join(faults.found)}) in {args.def_file}")
        return 1
    print(f"spares: PASS {len(groups)} groups ({len(complete)} complete), registers within {worst[0]:.1f} um "
          f"of a complete group, revision {args.revision:#04x}, {side_by_side} revision bits side by side "
          f"in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
