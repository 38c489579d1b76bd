#!/usr/bin/env python3
"""Port arcs of the block's timing models against the port budgets."""

import argparse
import bisect
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library group of a Liberty file, with simple and complex attributes as lists of words."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    stack = [Group("root", [])]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
        elif tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[word] = [value.strip('"') for value in tokens[index + 2:end]]
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[word] = args
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    return stack[0].groups[0]


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def interpolate(axis, point):
    """Index and weight of the point between two axis values, clamped to the axis."""
    if len(axis) == 1:
        return 0, 0.0
    position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    weight = (point - axis[position]) / (axis[position + 1] - axis[position])
    return position, min(max(weight, 0.0), 1.0)


def table_value(table, templates, point):
    """Value of a Liberty table at the point, a dict of variable name to value."""
    template = templates.get(table.args[0] if table.args else "scalar", {})
    values = numbers(table.attributes["values"])
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        axis = numbers(table.attributes.get(f"index_{number}", template[f"index_{number}"]))
        axes.append((axis, point[variable]))
    if not axes:
        return values[0]
    first, weight_first = interpolate(*axes[0])
    if len(axes) == 1:
        return values[first] * (1 - weight_first) + values[first + 1] * weight_first
    columns = len(axes[1][0])
    second, weight_second = interpolate(*axes[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(first, second) * (1 - weight_second) + at(first, second + 1) * weight_second
    high = at(first + 1, second) * (1 - weight_second) + at(first + 1, second + 1) * weight_second
    return low * (1 - weight_first) + high * weight_first


def read_model(path, transition, loads):
    """Each pin's arcs as {(related pin, timing type): [values]} and the clock pins' tree latencies."""
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        entry = {key: value[0] for key, value in template.attributes.items() if key.startswith("variable")}
        entry.update({key: value for key, value in template.attributes.items() if key.startswith("index")})
        templates[template.args[0]] = entry
    cell = library.children("cell")[0]
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        point = {
            "related_pin_transition": transition,
            "constrained_pin_transition": transition,
            "input_net_transition": transition,
            "total_output_net_capacitance": loads.get(name, 0.0),
        }
        for timing in pin.children("timing"):
            key = (timing.attributes.get("related_pin", [""])[0], timing.attributes["timing_type"][0])
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    arcs.setdefault(name, {}).setdefault(key, []).append(table_value(table, templates, point))
    return library.args[0], arcs


def read_budgets(path):
    """Clocks, uncertainties, port delays, loads and constant ports of a written SDC."""
    clocks, uncertainty, delays, loads, constants = {}, {}, {}, {}, set()
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line):
                clocks[match.group(1)] = (float(match.group(2)), match.group(3))
            elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line):
                uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            elif match := re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                                   r"\[get_ports \{(\S+)\}\]", line):
                delays.setdefault(match.group(5), {"direction": match.group(1), "clock": match.group(3)})
                delays[match.group(5)][match.group(4)] = float(match.group(2))
            elif match := re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line):
                loads[match.group(2)] = float(match.group(1))
            elif match := re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", line):
                constants.add(match.group(1))
    return clocks, uncertainty, delays, loads, constants


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, help="folder of the views")
parser.add_argument("--mode", default="func")
parser.add_argument("--transition", type=float, default=0.1, help="clock and data transition at the ports, ns")
parser.add_argument("--ports", nargs="*", help="print these port groups only, every group is checked")
args = parser.parse_args()

# Read the budgets
clocks, uncertainty, delays, loads, constants = read_budgets(f"{args.views}/hoist_sync_{args.mode}.sdc")
print(f"liberty: budgets of {len(delays)} ports from hoist_sync_{args.mode}.sdc, "
      f"transitions {args.transition} ns, loads from the constraints")
print(f"{'corner':16} {'port':14} {'check':6} {'arc':>7} {'latency':>7} {'block':>7} {'limit':>7} {'margin':>7}")
# Compare each port's arcs with its budget
# The budgets count from the mean clock arrival at the registers, the arcs from the
# clock port. Each check therefore adds the model's clock tree latency on the side
# that is worse for it (the latest for input setup and output hold, the earliest for
# input hold and output delay). The block column is the time after the registers'
# clock that the block needs, and the limit column what the budget leaves it.
failures = []
output_delays = {}
for corner in CORNERS:
    library, arcs = read_model(f"{args.views}/hoist_sync_{corner}.lib", args.transition, loads)
    if library != f"hoist_sync_{corner}":
        failures.append(f"{corner}: the library is named {library}")
    worst = {}
    for port, budget in sorted(delays.items()):
        clock = budget["clock"]
        period, clock_port = clocks[clock]
        tree = arcs.get(clock_port, {})
        if ("", "min_clock_tree_path") not in tree or ("", "max_clock_tree_path") not in tree:
            failures.append(f"{corner}: {clock_port} has no clock tree latency")
            continue
        latency_min = min(tree[("", "min_clock_tree_path")])
        latency_max = max(tree[("", "max_clock_tree_path")])
        port_arcs = arcs.get(port, {})
        group = re.sub(r"\[\d+\]$", "", port)
        if budget["direction"] == "input":
            setup = port_arcs.get((clock_port, "setup_rising"))
            hold = port_arcs.get((clock_port, "hold_rising"))
            if setup is None or hold is None:
                # Ports held by case analysis have no arcs
                if port not in constants:
                    failures.append(f"{corner}: {port} has no setup or hold arc to {clock_port}")
                continue
            rows = [
                ("setup", max(setup), latency_max, max(setup) + latency_max,
                 period - uncertainty[(clock, "setup")] - budget["max"]),
                ("hold", max(hold), latency_min, max(hold) + uncertainty[(clock, "hold")] - latency_min,
                 budget["min"]),
            ]
        else:
            edge = port_arcs.get((clock_port, "rising_edge"))
            if edge is None:
                failures.append(f"{corner}: {port} has no clock-to-output arc from {clock_port}")
                continue
            output_delays.setdefault(port, []).append(max(edge))
            rows = [
                ("max", max(edge), latency_min, max(edge) - latency_min,
                 period - uncertainty[(clock, "setup")] - budget["max"]),
                ("min", min(edge), latency_max, min(edge) - latency_max,
                 uncertainty[(clock, "hold")] - budget["min"]),
            ]
        for check, arc, latency, block, limit in rows:
            margin = block - limit if check == "min" else limit - block
            if margin < 0:
                failures.append(f"{corner}: {port} {check} misses its budget by {-margin:.3f} ns")
            if (group, check) not in worst or margin < worst[(group, check)][-1]:
                worst[(group, check)] = (arc, latency, block, limit, margin)
    for (group, check), (arc, latency, block, limit, margin) in sorted(worst.items()):
        if not args.ports or group in args.ports:
            print(f"{corner:16} {group:14} {check:6} {arc:7.3f} {latency:7.3f} {block:7.3f} {limit:7.3f} {margin:+7.3f}")

# Check that each corner has its own delays
for port, values in sorted(output_delays.items()):
    if len(values) == len(CORNERS) and not values[0] > values[1] > values[2]:
        shown = ", ".join(f"{value:.3f}" for value in values)
        failures.append(f"{port}: clock-to-output {shown} ns is not slowest at the slow corner and fastest at the fast")

# Report
for failure in failures:
    print(f"liberty: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"liberty: every arc of {len(delays)} ports within its budget at {len(CORNERS)} corners, "
      f"clock-to-output ordered slow > typ > fast")
