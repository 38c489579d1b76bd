#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed Hoist-SYNC DEF."""

import argparse
import glob
import math
import os
import re
import sys

SPARE_PREFIX = "spare_g"


def tcl_words(text):
    """Split a Tcl list, keeping braced words as they are written."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def tcl_glob(pattern):
    """A regular expression for a Tcl string match pattern."""
    expression = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            expression += re.escape(pattern[index + 1])
            index += 1
        elif char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "[":
            end = pattern.index("]", index)
            expression += "[" + pattern[index + 1:end] + "]"
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.compile(expression + "$")


def read_settings(path):
    """Literal values of the layout settings; expressions are left out."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if not match or "[" in match.group(2) and not match.group(2).startswith("{"):
                continue
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = tcl_words(value[1:-1])
            else:
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(path):
    """Yield (section, statement words) for each statement of the DEF."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None or (words[0] == "END" and len(words) > 1 and words[1] == section):
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                yield None, words
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer[:-1]
                buffer = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wires": [], "special": [], "units": 1000}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7])
                step = float(words[11])
                design["rows"].append((x, y, count, step))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            pin = {"net": words[words.index("NET") + 1], "layer": None, "location": None, "special": "SPECIAL" in words,
                   "direction": direction}
            boxes = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    boxes.append(tuple(float(words[index + offset]) for offset in (3, 4, 7, 8)))
                if word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
            pin["boxes"] = boxes
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
            design["wires"].extend((words[1], shape) for shape in route_shapes(words, True))
        elif section == "SPECIALNETS" and words[0] == "-":
            design["special"].extend((words[1], shape) for shape in route_shapes(words, False))
    return design


def route_shapes(words, extended):
    """Boxes (layer, x1, y1, x2, y2) of the routed segments and rectangles of a net, in DEF units.

    Regular wires extend half their width past each end point; special wires
    end at their points.
    """
    shapes = []
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            width = 0.0
            index += 2
            if index < len(words) and re.match(r"^\d+$", words[index]):
                width = float(words[index])
                index += 1
            continue
        if word == "RECT" and words[index + 1] == "(" and last is not None:
            offsets = [float(words[index + offset]) for offset in (2, 3, 4, 5)]
            shapes.append((layer, last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]))
            index += 7
            continue
        if word == "RECT" and words[index + 1] != "(":
            coords = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((words[index + 1], *coords))
            index += 10
            continue
        if word == "(" and layer is not None:
            x = words[index + 1]
            y = words[index + 2]
            point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
            half = width / 2
            if last is not None:
                along = half if extended else 0.0
                horizontal = last[1] == point[1]
                grow_x = along if horizontal else half
                grow_y = half if horizontal else along
                shapes.append((layer, min(last[0], point[0]) - grow_x, min(last[1], point[1]) - grow_y,
                               max(last[0], point[0]) + grow_x, max(last[1], point[1]) + grow_y))
            else:
                shapes.append((layer, point[0] - half, point[1] - half, point[0] + half, point[1] + half))
            last = point
            index += 3
            while index < len(words) and words[index - 1] != ")":
                index += 1
            continue
        index += 1
    return shapes


def component_box(component, master):
    x, y = component["location"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def snap(value, step):
    # Round half away from zero, as the layout scripts' Tcl round() does
    return math.floor(value / step + 0.5) * step


class Check:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1
            self.failed.append(name)


def broken_copy(def_file, target):
    """Write a copy of the DEF with one SRAM turned and one cell moved into the notch."""
    with open(def_file) as handle:
        lines = handle.read().split("\n")
    turned = moved = False
    for index, line in enumerate(lines):
        if not turned and "RM_IHPSG13_1P_256x48" in line and " FS " in line:
            lines[index] = line.replace(" FS ", " N ")
            turned = True
        if not moved and re.search(r"sg13g2_\w+ \+ PLACED", line):
            lines[index] = re.sub(r"PLACED \( -?\d+ -?\d+ \)", "PLACED ( 2000000 1200000 )", line)
            moved = True
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True,
                        help="DEF of the floorplan stage, whose netlist is the one placement starts from")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed utilization error of the outline")
    parser.add_argument("--self-test", action="store_true", help="also check a broken copy, which must fail")
    args = parser.parse_args()
    check = run_checks(args.def_file, args.start_def, args.settings, args.lef, args.tolerance)
    if check is None or check.failures:
        print(f"{check.failures if check else 'input'} failed")
        return 1
    print("all floorplan checks passed")
    if args.self_test:
        import tempfile
        with tempfile.TemporaryDirectory() as folder:
            broken = os.path.join(folder, "broken.def")
            broken_copy(args.def_file, broken)
            print(f"self-test on {broken}, a copy with a turned SRAM and a cell in the notch")
            check = run_checks(broken, args.start_def, args.settings, args.lef, args.tolerance)
        if check is None or not {"notch", "macros"} <= set(check.failed):
            print("self-test failed: the check passed a broken DEF")
            return 1
        print("self-test passed: the broken copy fails on notch and macros")
    return 0


def l_core_area(design, notch_x, notch_y, row_height):
    """Core area of the L: the rows' bounding box less the notch."""
    units = design["units"]
    die = [value / units for value in design["die"]]
    row_boxes = [(x / units, y / units, (x + count * step) / units, y / units + row_height)
                 for x, y, count, step in design["rows"]]
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    return (core[2] - core[0]) * (core[3] - core[1]) - (die[2] - notch_x) * (die[3] - notch_y)


def run_checks(def_file, start_def_file, settings_file, lef_args, tolerance):

    for path in (def_file, start_def_file, settings_file):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return None
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lef_files = lef_args or sorted(
        glob.glob(f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
        + glob.glob(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef"))
    if not lef_files:
        print("FAIL input: no LEF views found; set FLOW_HOME and PDK_ROOT or give --lef")
        return None

    print(f"reading {settings_file}")
    settings = read_settings(settings_file)
    print(f"reading {len(lef_files)} LEF files")
    masters = read_lef(lef_files)
    print(f"reading {def_file}")
    design = read_def(def_file)
    units = design["units"]
    check = Check()

    # Outline and utilization of the L
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    notch_x = snap((1.0 - float(settings["notch_width_fraction"])) * width, site_width)
    notch_y = snap((1.0 - float(settings["notch_height_fraction"])) * height, row_height)
    row_boxes = [(x / units, y / units, (x + count * step) / units, y / units + row_height)
                 for x, y, count, step in design["rows"]]
    if not row_boxes:
        check.result("rows", False, "the DEF has no rows")
        return check
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (die[2] - notch_x) * (die[3] - notch_y)
    macro_area = 0.0
    cell_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in master["class"]:
            cell_area += area
    check.result("views", not missing, f"masters without a LEF view: {sorted(missing)[:5]}" if missing else "every master has a LEF view")
    aspect = float(settings["aspect_ratio"])
    check.result("aspect", abs(width / height - aspect) < 0.01 * aspect,
                 f"die {width:.2f} x {height:.2f} um, W:H = {width / height:.3f} (target {aspect})")
    # Starting utilization, from the netlist that placement starts from
    print(f"reading {start_def_file}")
    start = read_def(start_def_file)
    start_die = [value / start["units"] for value in start["die"]]
    check.result("start outline", start_die == die and bool(start["rows"]),
                 f"floorplan DEF die {start_die[2] - start_die[0]:.2f} x {start_die[3] - start_die[1]:.2f} um "
                 f"against {width:.2f} x {height:.2f} um, {len(start['rows'])} rows")
    start_cells = 0.0
    start_macros = 0.0
    for component in start["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
        elif master["class"].startswith("BLOCK"):
            start_macros += master["size"][0] * master["size"][1]
        else:
            start_cells += master["size"][0] * master["size"][1]
    target = float(settings["target_utilization"])
    start_core = l_core_area(start, notch_x, notch_y, row_height) if start["rows"] else 0.0
    start_utilization = (start_cells + start_macros) / start_core if start_core > 0 else 0.0
    check.result("utilization", start_core > 0 and abs(start_utilization - target) <= tolerance,
                 f"starting netlist of {len(start['components'])} instances, cells {start_cells:.0f} um2 and "
                 f"macros {start_macros:.0f} um2 over the L core of {start_core:.0f} um2: "
                 f"{start_utilization:.4f} (target {target} within {tolerance})")
    placed_utilization = (cell_area + macro_area) / core_area
    limit = float(settings["max_placed_utilization"])
    check.result("placed utilization", placed_utilization <= limit,
                 f"placed cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over the L: "
                 f"{placed_utilization:.4f} (at most {limit})")

    # Notch free of every shape
    notch = (notch_x * units, notch_y * units, design["die"][2], design["die"][3])
    intruders = []
    for box in row_boxes:
        if overlaps([value * units for value in box], notch):
            intruders.append("row")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and component["location"] and overlaps(component_box(component, master), notch):
            intruders.append(f"cell {name}")
    for name, pin in design["pins"].items():
        for box in pin["boxes"]:
            x, y = pin["location"]
            if overlaps((x + box[0], y + box[1], x + box[2], y + box[3]), notch):
                intruders.append(f"pin {name}")
    for name, shape in design["special"] + design["wires"]:
        if overlaps(shape[1:], notch):
            intruders.append(f"{shape[0]} wire of {name}")
    check.result("notch", not intruders,
                 f"{len(intruders)} shapes in the notch, such as {intruders[:3]}" if intruders
                 else f"nothing at x > {notch_x:.2f} and y > {notch_y:.2f} um")

    # Pin sides
    def side_of(pin):
        x, y = (value / units for value in pin["location"])
        sides = []
        if abs(x - die[0]) < 3:
            sides.append("west")
        if abs(x - die[2]) < 3:
            sides.append("east")
        if abs(y - die[1]) < 3:
            sides.append("south")
        if abs(y - die[3]) < 3:
            sides.append("north")
        if abs(x - notch_x) < 3 and y > notch_y:
            sides.append("notch")
        return sides, x, y

    expected = [("sample_pins", "notch"), ("south_pins", "south"), ("east_pins", "east"), ("west_pins", "west")]
    wrong = []
    placed = 0
    for setting, side in expected:
        for name, pin in design["pins"].items():
            if pin["special"] or not any(tcl_glob(pattern).match(name) for pattern in settings[setting]):
                continue
            sides, x, y = side_of(pin)
            placed += 1
            if side not in sides or side in ("east", "west") and y > notch_y:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    signal_pins = [name for name, pin in design["pins"].items() if not pin["special"] and pin["net"] not in ("VDD", "VSS")]
    check.result("pin sides", not wrong and placed == len(signal_pins),
                 f"{len(wrong)} pins off their edge, such as {wrong[:3]}; {placed} of {len(signal_pins)} pins in a group")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["net"] in ("VDD", "VSS")}
    check.result("supply pins", supply_layers == {"TopMetal1"}, f"supply pins on {sorted(supply_layers)}")

    # Macro orientation
    orientation = {settings["sample_master"]: {"N", "FS"},
                   settings["code_master"]: {"FS"}, settings["profile_master"]: {"FS"}}
    faults = []
    count = 0
    for name, component in design["components"].items():
        if component["master"] in orientation:
            count += 1
            if component["orient"] not in orientation[component["master"]]:
                faults.append(f"{name} {component['orient']}")
    check.result("macros", not faults and count == 7,
                 f"{count} SRAMs, {len(faults)} misoriented {faults[:3]}")

    # Scan chains
    loads = {}
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def master_of(instance):
        return design["components"].get(instance, {}).get("master", "")

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        inverted = False
        for _ in range(100):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return ("~" if inverted else "") + driver[1]
            kind = master_of(driver[0])
            if "lgcp" in kind:
                net = pin_net.get((driver[0], "CLK"))
            elif kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_inv"):
                inverted ^= kind.startswith("sg13g2_inv")
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in design["components"].items()
                  if "SCD" in masters.get(component["master"], {"pins": {}})["pins"]}

    # Leave the spare flops out of the coverage
    # They are inserted after stitching, with their scan inputs on tie cells, and belong to no chain.
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    if spare_flops:
        print(f"leaving {len(spare_flops)} spare flops ({SPARE_PREFIX}*) out of the scan coverage, "
              f"as they are outside every chain by design")
    scan_flops -= spare_flops

    def next_in_chain(net):
        """Scan inputs and ports that a net reaches through buffers and delay cells."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if pin == "SCD" or instance == "PIN" and pin.startswith("scan_out"):
                    found.append((instance, pin))
                elif pin == "A" and master_of(instance).startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                    pending.append(pin_net.get((instance, "X")) or pin_net.get((instance, "Y")))
        return found

    chains = []
    problems = []
    first_patterns = settings["sync_first_stage_patterns"]
    core_count = int(settings["scan_chains_core"])
    for index in range(core_count + 1):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            step = next_in_chain(net)
            scan_loads = [item for item in step if item[1] == "SCD"]
            if len(scan_loads) == 1 and len(step) == 1:
                members.append(scan_loads[0][0])
                net = pin_net.get((scan_loads[0][0], "Q"))
                if len(members) > len(scan_flops):
                    problems.append(f"chain {index} loops")
                    break
                continue
            if step == [("PIN", f"scan_out[{index}]")]:
                break
            problems.append(f"chain {index} breaks after {len(members)} flops")
            break
        chains.append(members)
    core_lengths = [len(chain) for chain in chains[:core_count]]
    stitched = set().union(*chains) if chains else set()
    check.result("scan chains", not problems and len(chains) == core_count + 1,
                 f"{len(chains)} chains, lengths {[len(chain) for chain in chains]}; {problems[:3]}")
    check.result("scan balance", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"core chains from {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    check.result("scan coverage", stitched == scan_flops,
                 f"{len(stitched)} of {len(scan_flops)} scan flops in a chain"
                 + (f", {len(spare_flops)} spare flops left out" if spare_flops else ""))
    impure = []
    for index, chain in enumerate(chains):
        clock = settings["scan_core_clock"] if index < core_count else settings["scan_ring_clock"]
        roots = {clock_root(flop) for flop in chain}
        if roots - {clock}:
            impure.append(f"chain {index}: {sorted(str(root) for root in roots)}")
    check.result("scan clocks", not impure, f"{impure[:3]}" if impure else "each chain on its own clock")
    first_stages = [tcl_glob(pattern) for pattern in first_patterns]
    unpaired = []
    paired = 0
    for chain in chains:
        for position, flop in enumerate(chain):
            if not any(expression.match(flop) for expression in first_stages):
                continue
            following = chain[position + 1] if position + 1 < len(chain) else None
            if following is None or pin_net.get((following, "D")) != pin_net.get((flop, "Q")):
                unpaired.append(flop)
            else:
                paired += 1
    check.result("scan ends", not unpaired and paired > 0,
                 f"synchronizer first stages not followed by their second stage: {unpaired[:3]}" if unpaired
                 else f"each of {paired} synchronizer first stages is followed by its second stage, so none ends a chain")

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[-1] if isinstance(settings["signal_layers"], str) else ""
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    high_signals = {shape[0] for name, shape in design["wires"] if shape[0] not in allowed}
    high_supply = {shape[0] for name, shape in design["special"] if shape[0] == "TopMetal2"}
    check.result("layers", top_signal == "Metal5" and settings["detail_route_top"] == "Metal5"
                 and not high_signals and not high_supply,
                 f"signals up to {top_signal} (detailed routing {settings['detail_route_top']}), "
                 f"signal wires on {sorted(high_signals) or 'Metal1 to Metal5 only'}, "
                 f"{'supply on TopMetal2' if high_supply else 'no shape on TopMetal2'}")
    return check


if __name__ == "__main__":
    sys.exit(main())
