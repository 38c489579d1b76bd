#!/usr/bin/env python3
"""Cell count of a gate netlist"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def kind_of(master, macros):
    """Sort a master the way the size check does: buffers and ties are not logic."""
    if master in macros or master.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "physical"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)", master):
        return "tie"
    return "logic"


def areas(libraries):
    found = {}
    for library in libraries:
        name = None
        with open(library, errors="replace") as text:
            for line in text:
                cell = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if cell:
                    name = cell.group(1)
                    continue
                area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if area and name and name not in found:
                    found[name] = float(area.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--macro", action="append", default=[], help="macro master name")
    parser.add_argument("--summary", help="write 'name value' lines here")
    options = parser.parse_args()

    # Count instances by master
    with open(options.netlist, errors="replace") as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    masters = collections.Counter(master for master, _ in INSTANCE.findall(source) if master not in KEYWORDS)
    if not masters:
        sys.exit(f"cell_count.py: no instances found in {options.netlist}")

    # Sum by kind
    area_of = areas(options.lib)
    counts, area = collections.Counter(), collections.Counter()
    for master, number in masters.items():
        kind = kind_of(master, set(options.macro))
        counts[kind] += number
        area[kind] += number * area_of.get(master, 0.0)
    missing = sorted(master for master in masters if options.lib and master not in area_of)

    # Report
    rows = [("logic_cells", counts["logic"]), ("buffers", counts["buffer"]), ("ties", counts["tie"]),
            ("macros", counts["macro"]), ("physical", counts["physical"]),
            ("all_cells", sum(counts.values()) - counts["macro"])]
    if options.lib:
        rows += [("logic_area_um2", round(area["logic"], 1)),
                 ("standard_cell_area_um2", round(area["logic"] + area["buffer"] + area["tie"], 1)),
                 ("macro_area_um2", round(area["macro"], 1))]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    if missing:
        print(f"no area for: {' '.join(missing)}", file=sys.stderr)
    if options.summary:
        with open(options.summary, "w") as out:
            out.writelines(f"{name} {value}\n" for name, value in rows)


if __name__ == "__main__":
    main()
