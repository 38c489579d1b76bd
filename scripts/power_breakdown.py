#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = (
    "power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "leakage_power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "workload_ns",
    "period_clk_ns",
    "period_ring_clk_ns",
)
SPLIT = (
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
)
GROUPED = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REGISTER_CELLS = ("sg13g2_sdfrbpq", "sg13g2_sdfrbp", "sg13g2_dfrbp")
SRAM_CELLS = "RM_IHPSG13_"
FILL_CELLS = ("sg13g2_fill", "sg13g2_decap")
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload|clkdelay|clkinv|clone_\d+_clkbuf)")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
BIT_INDICES = re.compile(r"(\[\d+\])+$")

CLOCK_TREE = "clock tree"
GLUE = "top-level glue"
SPARES = "spare cells"
FILL = "fill cells"
CLASSES = ("clk", "ring_clk", "spare")
TOP_GROUPS = 25


class InputError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        return path.read_text()
    except FileNotFoundError:
        raise InputError(f"{path} is missing")
    except OSError as error:
        raise InputError(f"{path} cannot be read ({error.strerror})")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


def read_figures(folder):
    path = folder / "report.json"
    progress(f"reading {path}")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not valid JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f'{path} has no "figures" object')

    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise InputError(f"{path} lacks the figure(s) {', '.join(missing)}")
    values = {}
    for key in FIGURES:
        value = figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: figure {key} is {value!r}, not a number")
        values[key] = number(value, f"{path}: figure {key}")
    if values["workload_ns"] <= 0:
        raise InputError(f"{path}: workload_ns is {values['workload_ns']}, so no workload was simulated")
    return report.get("name", folder.name), values


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    progress(f"reading {path}")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")

    instances = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS) or not fields[0] or not fields[1]:
            raise InputError(f"{path}:{line_number}: cannot parse {line!r}")
        where = f"{path}:{line_number}"
        total = number(fields[5], where)
        for field in fields[2:5]:
            number(field, where)
        instances.append((fields[0], fields[1], total))
    if not instances:
        raise InputError(f"{path} lists no instances")
    progress(f"  {len(instances)} instances")
    return instances


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    progress(f"reading {path}")
    activity = {}
    complete = False
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue

        # Stop at the loop that applies the table, which closes a whole file
        if text.startswith("foreach "):
            complete = True
            break
        match = ACTIVITY_LINE.fullmatch(text)
        if not match:
            raise InputError(f"{path}:{line_number}: cannot parse {line!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        where = f"{path}:{line_number}"
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not complete:
        raise InputError(f"{path} ends before the loop that applies it, so the file is truncated")
    progress(f"  {len(activity)} pins and ports")
    return activity


def lookup(activity, name, folder):
    if name not in activity:
        raise InputError(f"{folder / 'activity' / 'activity.tcl'} has no activity for {name}")
    return activity[name]


def kind_of(cell):
    return re.sub(r"_\d+$", "", cell)


def group_of(name, cell):
    if "." in name:
        return name.split(".", 1)[0], None
    if cell.startswith(FILL_CELLS):
        return FILL, None
    if name.startswith("spare_"):
        return SPARES, None
    if CLOCK_TREE_NAME.match(name):
        return CLOCK_TREE, kind_of(cell)
    return GLUE, kind_of(cell)


def analyse(folder):
    if not folder.is_dir():
        raise InputError(f"{folder} is not a folder")
    name, figures = read_figures(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    progress(f"analysing {name}")

    # Check the table against the report's total
    table_mw = sum(total for _, _, total in instances) * 1e3
    if abs(table_mw - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        raise InputError(
            f"{folder / 'power' / 'instances.tsv'} sums to {table_mw:.3f} mW but report.json gives "
            f"{figures['power_mw']:.3f} mW, so the two are not from the same run")

    # Check the clock rates against the report's periods
    clocks = {}
    for clock, period_key in (("clk", "period_clk_ns"), ("ring_clk", "period_ring_clk_ns")):
        rate, duty = lookup(activity, clock, folder)
        expected = 2e9 / figures[period_key]
        if abs(rate - expected) > 0.01 * expected:
            raise InputError(
                f"{clock} toggles {rate:.6g} times a second in the workload, but its period of "
                f"{figures[period_key]} ns gives {expected:.6g}")
        clocks[clock] = (rate, duty)
    clk_rate = clocks["clk"][0]
    ring_rate, ring_duty = clocks["ring_clk"]

    # Sum power by unit, and by cell kind outside the units
    groups = defaultdict(lambda: [0.0, 0, 0])
    registers = []
    srams = []
    for instance, cell, total in instances:
        group, kind = group_of(instance, cell)
        is_register = cell.startswith(REGISTER_CELLS)
        keys = [(group, "all")] + ([(group, kind)] if kind else [])
        for key in keys:
            groups[key][0] += total * 1e3
            groups[key][1] += 1
            groups[key][2] += is_register
        if is_register:
            registers.append((instance, total * 1e3))
        elif cell.startswith(SRAM_CELLS):
            srams.append((instance, cell, total * 1e3))

    # Sort registers by their clock
    # A gated clk branch can toggle at the ring clock's rate, so the duty
    # of the ring clock is matched as well before a register is put on it.
    classes = {clock: [0, 0.0, 0.0] for clock in CLASSES}
    register_groups = defaultdict(lambda: {"clocks": set(), "count": 0, "mw": 0.0, "edges": 0.0, "full": 0.0})
    for instance, power in registers:
        rate, duty = lookup(activity, f"{instance}.CLK", folder)
        if instance.startswith("spare_"):
            clock, own_rate = "spare", None
        elif abs(rate - ring_rate) <= 0.01 * ring_rate and abs(duty - ring_duty) <= 0.05:
            clock, own_rate = "ring_clk", ring_rate
        else:
            clock, own_rate = "clk", clk_rate
            if rate > 1.01 * clk_rate:
                raise InputError(f"{instance}.CLK toggles {rate:.6g} times a second, faster than clk")
        classes[clock][0] += 1
        classes[clock][1] += power
        classes[clock][2] += rate
        if clock == "spare":
            continue
        group = register_groups[BIT_INDICES.sub("", instance.split("$", 1)[0])]
        group["clocks"].add(clock)
        group["count"] += 1
        group["mw"] += power
        group["edges"] += rate
        group["full"] += own_rate
    if classes["clk"][0] == 0:
        raise InputError(f"{folder} has no registers on clk")
    gated_share = 1 - classes["clk"][2] / (classes["clk"][0] * clk_rate)

    # Count the workload's cycles and periods
    workload_ns = figures["workload_ns"]
    cycles = workload_ns / figures["period_clk_ns"]
    strobe_rate, strobe_duty = lookup(activity, "period_strobe", folder)
    periods = strobe_rate * workload_ns * 1e-9 / 2
    if periods < 0.5:
        raise InputError(f"the workload of {folder} holds no period strobe")
    strobe_cycles = strobe_duty * cycles / periods
    if abs(strobe_cycles - 1) > 0.05:
        raise InputError(
            f"period_strobe is high for {strobe_cycles:.2f} cycles a strobe, not one, "
            f"so its toggles do not count periods")
    sync_rate, sync_duty = lookup(activity, "sync_valid", folder)
    sync_words = sync_rate * workload_ns * 1e-9 / 2
    sync_cycles = sync_duty * cycles / sync_words if sync_words >= 0.5 else None

    # Count SRAM accesses from the macro pins
    # Reads and writes come from the duty of A_REN and A_WEN alone. The
    # column of enabled cycles with neither shows whether that holds.
    if not srams:
        raise InputError(f"{folder / 'power' / 'instances.tsv'} lists no SRAM macro ({SRAM_CELLS}*)")
    sram_rows = []
    for instance, cell, power in sorted(srams):
        enabled = lookup(activity, f"{instance}.A_MEN", folder)[1] * cycles
        reads = lookup(activity, f"{instance}.A_REN", folder)[1] * cycles
        writes = lookup(activity, f"{instance}.A_WEN", folder)[1] * cycles
        clock_rate = lookup(activity, f"{instance}.A_CLK", folder)[0]
        sram_rows.append({
            "instance": instance, "cell": cell, "mw": power, "enabled": enabled, "reads": reads,
            "writes": writes, "clock": clock_rate / clk_rate,
        })

    return {
        "name": name, "figures": figures, "groups": dict(groups), "classes": classes,
        "register_groups": dict(register_groups), "gated_share": gated_share, "clk_rate": clk_rate,
        "ring_rate": ring_rate, "cycles": cycles, "periods": periods, "strobe_cycles": strobe_cycles,
        "sync_words": sync_words, "sync_cycles": sync_cycles, "srams": sram_rows,
    }


# reStructuredText output

def heading(text, underline="-"):
    print(text)
    print(underline * len(text))
    print()


def table(headers, rows, text_columns=1):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [value.ljust(width) if column < text_columns else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(parts).rstrip()

    print(rule)
    print(line(cells[0]))
    print(rule)
    for row in cells[1:]:
        print(line(row))
    print(rule)
    print()


def mw(value):
    return "none" if value is None else f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f} %"


def change(before, after):
    if before is None or after is None:
        return ["new" if before is None else "gone", ""]
    # Round before formatting to avoid printing -0.000
    difference = round(after - before, 3) + 0.0
    relative = f"{round(100 * (after - before) / before, 1) + 0.0:+.1f} %" if before else ""
    return [f"{difference:+.3f}", relative]


def group_order(runs):
    keys = set()
    for run in runs:
        keys.update(run["groups"])

    def power(key):
        return max(run["groups"].get(key, [0.0])[0] for run in runs)

    units = sorted((key for key in keys if key[0] not in (CLOCK_TREE, GLUE, SPARES, FILL)), key=power, reverse=True)
    ordered = units
    for group in (CLOCK_TREE, GLUE, SPARES, FILL):
        members = [key for key in keys if key[0] == group]
        kinds = sorted((key for key in members if key[1] != "all"), key=power, reverse=True)
        ordered += [key for key in members if key[1] == "all"] + kinds
    return ordered


def split_rows(figures):
    rows = [(label, figures[key]) for label, key in SPLIT]
    rest = figures["power_mw"] - sum(figures[key] for key in GROUPED)
    if abs(rest) > 0.001:
        rows.insert(5, ("in no group", rest))
    return rows


def register_summary(run):
    labels = {"clk": "on clk", "ring_clk": "on ring_clk", "spare": "spare (no clock)"}
    rows = []
    for clock in CLASSES:
        count, power, _ = run["classes"][clock]
        rows.append((labels[clock], count, power))
    rows.append(("all", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    return rows


def top_groups(runs):
    names = set()
    for run in runs:
        ranked = sorted(run["register_groups"].items(), key=lambda item: item[1]["mw"], reverse=True)
        names.update(name for name, _ in ranked[:TOP_GROUPS])

    def power(name):
        return max(run["register_groups"].get(name, {"mw": 0.0})["mw"] for run in runs)

    return sorted(names, key=power, reverse=True)


def clock_name(group):
    return "+".join(sorted(group["clocks"]))


def report_one(run):
    figures = run["figures"]
    total = figures["power_mw"]
    heading(f"Power of {run['name']}", "=")

    heading("Sign-off split")
    table(["Part", "mW", "Share"], [(label, mw(value), percent(value / total)) for label, value in split_rows(figures)])

    heading("Units and top-level cells")
    rows = []
    for key in group_order([run]):
        power, cells, registers = run["groups"][key]
        rows.append((key[0], key[1], mw(power), percent(power / total), cells, registers))
    cells_total = sum(value[1] for key, value in run["groups"].items() if key[1] == "all")
    registers_total = sum(value[2] for key, value in run["groups"].items() if key[1] == "all")
    power_total = sum(value[0] for key, value in run["groups"].items() if key[1] == "all")
    rows.append(("all", "all", mw(power_total), percent(power_total / total), cells_total, registers_total))
    table(["Group", "Cell kind", "mW", "Share", "Cells", "Registers"], rows, text_columns=2)

    heading("Registers")
    rows = []
    for label, count, power in register_summary(run):
        rows.append((label, count, mw(power), percent(power / total)))
    table(["Registers", "Count", "mW", "Share"], rows)
    clk_count, _, clk_edges = run["classes"]["clk"]
    table(["Clock gating on clk", "Value"], [
        ("registers", clk_count),
        ("clock edges received", percent(clk_edges / run["clk_rate"] / clk_count)),
        ("clock edges gated off", percent(run["gated_share"])),
    ])

    heading(f"Largest register groups (top {TOP_GROUPS})")
    rows = []
    for name in top_groups([run])[:TOP_GROUPS]:
        group = run["register_groups"][name]
        rows.append((name, clock_name(group), group["count"], mw(group["mw"]), percent(group["edges"] / group["full"])))
    table(["Register group", "Clock", "Bits", "mW", "Clock edges"], rows, text_columns=2)

    heading("SRAM accesses")
    table(["Workload", "Value"], [
        ("clk cycles", f"{run['cycles']:.0f}"),
        ("periods (period_strobe)", f"{run['periods']:.2f}"),
        ("period_strobe cycles a strobe", f"{run['strobe_cycles']:.2f}"),
        ("sync words (sync_valid)", f"{run['sync_words']:.2f}"),
        ("sync_valid cycles a word", "none" if run["sync_cycles"] is None else f"{run['sync_cycles']:.2f}"),
    ])
    rows = []
    for sram in run["srams"]:
        idle = sram["enabled"] - sram["reads"] - sram["writes"]
        energy = f"{sram['mw'] * figures['workload_ns'] / sram['enabled']:.1f}" if sram["enabled"] >= 0.5 else "no access"
        rows.append((sram["instance"], mw(sram["mw"]), round(sram["enabled"]), round(sram["reads"]),
                     round(sram["writes"]), round(idle), energy))
    table(["Macro", "mW", "Enabled", "Reads", "Writes", "Neither", "pJ a cycle"], rows)
    rows = []
    for sram in run["srams"]:
        rows.append((sram["instance"], f"{sram['enabled'] / run['periods']:.1f}", f"{sram['reads'] / run['periods']:.1f}",
                     f"{sram['writes'] / run['periods']:.1f}", percent(sram["clock"])))
    table(["Macro", "Enabled a period", "Reads a period", "Writes a period", "A_CLK edges"], rows)
    print("Reads and writes are the duty of A_REN and A_WEN times the workload's cycles. "
          "Neither is the enabled cycles (A_MEN) that are not counted as a read or a write. "
          "The energy is the macro's power over its enabled cycles.")
    if abs(run["sync_words"] - run["periods"]) > 0.5:
        print()
        print(f"The workload gives {run['sync_words']:.2f} sync words for {run['periods']:.2f} periods. "
              "A short period gives no sync word.")


def report_change(before, after):
    runs = [before, after]
    heading(f"Power of {after['name']} against {before['name']}", "=")
    headers = ["before mW", "after mW", "change mW", "change"]

    heading("Sign-off split")
    rows = []
    for (label, old), (_, new) in zip(split_rows(before["figures"]), split_rows(after["figures"])):
        rows.append([label, mw(old), mw(new)] + change(old, new))
    table(["Part"] + headers, rows)

    heading("Units and top-level cells")
    rows = []
    for key in group_order(runs):
        old = before["groups"].get(key)
        new = after["groups"].get(key)
        rows.append([key[0], key[1], mw(old and old[0]), mw(new and new[0])]
                    + change(old and old[0], new and new[0])
                    + [old[1] if old else "none", new[1] if new else "none"])
    table(["Group", "Cell kind"] + headers + ["Cells before", "Cells after"], rows, text_columns=2)

    heading("Registers")
    rows = []
    for (label, old_count, old), (_, new_count, new) in zip(register_summary(before), register_summary(after)):
        rows.append([label, old_count, new_count, mw(old), mw(new)] + change(old, new))
    table(["Registers", "Count before", "Count after"] + headers, rows)
    table(["Clock gating on clk", "Before", "After", "Change"], [(
        "clock edges gated off", percent(before["gated_share"]), percent(after["gated_share"]),
        f"{100 * (after['gated_share'] - before['gated_share']):+.1f} points",
    )])

    heading("Largest register groups")
    rows = []
    for name in top_groups(runs):
        old = before["register_groups"].get(name)
        new = after["register_groups"].get(name)
        rows.append([name, mw(old and old["mw"]), mw(new and new["mw"])] + change(old and old["mw"], new and new["mw"])
                    + [percent(old["edges"] / old["full"]) if old else "none",
                       percent(new["edges"] / new["full"]) if new else "none"])
    table(["Register group"] + headers + ["Edges before", "Edges after"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", type=Path, help="sign-off output folder")
    parser.add_argument("--before", type=Path, help="sign-off output folder of the earlier release")
    parser.add_argument("--after", type=Path, help="sign-off output folder of the later release")
    options = parser.parse_args()
    if options.folder and (options.before or options.after):
        parser.error("give one folder, or --before and --after")
    if bool(options.before) != bool(options.after):
        parser.error("--before and --after go together")
    if not options.folder and not options.before:
        parser.error("give one folder, or --before and --after")

    try:
        if options.folder:
            run = analyse(options.folder)
            report_one(run)
        else:
            before = analyse(options.before)
            after = analyse(options.after)
            report_change(before, after)
    except InputError as error:
        sys.exit(f"power_breakdown: error: {error}")


if __name__ == "__main__":
    main()
