#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CORE_CHAINS = 8
RING_CHAIN = 8
CHAINS = 9
MARGIN_CYCLES = 100
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
SPARE_PREFIX = "spare_g"


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_cell_ports(path):
    ports = {}
    module = None
    direction = None
    expect_name = False
    tokens = re.findall(r"[A-Za-z_][\w$]*|\[[^\]]*\]|[;()]", strip_comments(open(path).read()))
    for token in tokens:
        if expect_name:
            module = token
            ports[module] = {}
            expect_name = False
        elif token == "module":
            expect_name = True
        elif token in ("input", "output", "inout"):
            direction = token
        elif token in (";", ")", "endmodule"):
            direction = None
        elif direction and module and token not in ("wire", "reg", "logic", "signed") and not token.startswith("["):
            ports[module][token] = direction
    return ports


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    instances = {}
    assigns = []
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        found = instance_pattern.match(statement)
        if not found:
            if statement.lstrip().startswith("("):
                continue
            fail(f"cannot read netlist statement: {' '.join(words)[:120]}")
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(found.group(3)) if net.strip()}
        instances[net_name(found.group(2))] = (found.group(1), pins)
    return instances, assigns


def trace_chains(instances, assigns, ports):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if ports.get(cell, {}).get(pin, "input") != "output":
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in ports.get(cell, {})}

    def next_stop(net, chain):
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{chain}]":
                stops.append(("port", current, inverted))
            for alias in aliases.get(current, []):
                pending.append((alias, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SCD" and name in scan_flops:
                    stops.append(("flop", name, inverted))
                elif cell.startswith(PASS_CELLS) and pin == "A":
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        pending.append((output, inverted ^ cell.startswith("sg13g2_inv_")))
        return stops

    chains = []
    for chain in range(CHAINS):
        members = []
        inverted = False
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stop(net, chain)
            flops = [stop for stop in stops if stop[0] == "flop"]
            port = [stop for stop in stops if stop[0] == "port"]
            if len(flops) == 1 and not port:
                name = flops[0][1]
                inverted ^= flops[0][2]
                if name in members:
                    fail(f"chain {chain} loops at {name}")
                members.append(name)
                net = instances[name][1].get("Q")
                if net is None:
                    fail(f"chain {chain}: flop {name} has no Q net")
                continue
            if port and not flops:
                inverted ^= port[0][2]
                break
            fail(f"chain {chain} breaks after {len(members)} flops: {len(flops)} scan inputs and "
                 f"{len(port)} outputs follow {net}")
        chains.append((members, inverted))
    return chains, scan_flops


def find_delay(inputs, outputs, limit):
    # Keep every delay at which the output repeats the input, plain or inverted
    found = []
    for delay in range(1, limit):
        if all(outputs[step] == inputs[step - delay] for step in range(delay, len(outputs))):
            found.append((delay, False))
        elif all(outputs[step] != inputs[step - delay] for step in range(delay, len(outputs))):
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate netlist; default: the final one, else the placed one")
    parser.add_argument("--top", default="hoist_sync")
    parser.add_argument("--build", default="build/own/scan")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--clock-gate-model", default="tb/models/sg13g2_slgcp_1.v")
    parser.add_argument("--testbench", default="tests/scan/hoist_sync_scan_tb.sv")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    args = parser.parse_args()

    # Pick the netlist
    netlist = args.netlist
    if netlist is None:
        netlist = next((path for path in ("build/pnr/final.v", "build/pnr/place.v") if os.path.isfile(path)), None)
        if netlist is None:
            fail("neither build/pnr/final.v nor build/pnr/place.v exists")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sram_models = [f"{sram}/RM_IHPSG13_1P_{kind}_c2_bm_bist.v" for kind in ("64x64", "256x16", "256x48")]
    sram_models.append(f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in [netlist, args.liberty, args.clock_gate_model, args.testbench] + sram_models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    os.makedirs(args.build, exist_ok=True)
    print(f"netlist {netlist}")

    # Build cell models from the Liberty functions
    cells = os.path.join(args.build, "cells.v")
    print(f"writing cell models from {args.liberty}")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                             f"write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(cells):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("yosys could not write the cell models")
    ports = read_cell_ports(cells)
    ports.update(read_cell_ports(args.clock_gate_model))

    # Trace the chains in the netlist
    print("tracing the chains in the netlist")
    instances, assigns = read_netlist(netlist, args.top)
    missing = sorted({cell for cell, pins in instances.values() if cell not in ports and not cell.startswith("RM_IHPSG13")})
    if missing:
        fail(f"no model for cells {missing[:5]}")
    chains, scan_flops = trace_chains(instances, assigns, ports)
    lengths = [len(members) for members, inverted in chains]

    # Leave the spare flops out of the coverage
    # Their clock and scan inputs are on tie cells and no chain may take them.
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    if spare_flops:
        print(f"leaving {len(spare_flops)} spare flops ({SPARE_PREFIX}*) out of the coverage, "
              f"as they are outside every chain by design")
    scan_flops -= spare_flops
    chained_spares = [name for members, inverted in chains for name in members if name in spare_flops]
    for index, (members, inverted) in enumerate(chains):
        print(f"chain {index}: {len(members)} flops{' (inverting)' if inverted else ''}")
    covered = sum(lengths)
    print(f"{covered} of {len(scan_flops)} scan flops in a chain, {len(instances)} instances")

    # Build the simulation
    obj = os.path.join(args.build, "obj")
    log = os.path.join(args.build, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "hoist_sync_scan_tb", "-Mdir", obj,
               args.testbench, netlist, cells, args.clock_gate_model] + sram_models
    print(f"building the simulation in {obj} with {args.threads} threads")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the build took over {args.timeout} s")
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]))
        fail(f"the build failed, see {log}")
    print(f"built in {time.time() - start:.0f} s")

    # Shift a random stream through every chain
    core_cycles = 2 * max(lengths[:CORE_CHAINS]) + MARGIN_CYCLES
    ring_cycles = 2 * lengths[RING_CHAIN] + MARGIN_CYCLES
    trace = os.path.join(args.build, "scan_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    print(f"shifting {core_cycles} cycles on clk and {ring_cycles} on ring_clk")
    start = time.time()
    try:
        result = subprocess.run([os.path.join(obj, "Vhoist_sync_scan_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}", f"+seed={args.seed}", f"+trace={trace}",
                                 f"+core_cycles={core_cycles}", f"+ring_cycles={ring_cycles}"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took over {args.timeout} s")
    print(result.stdout.strip())
    if result.returncode != 0 or not os.path.isfile(trace):
        print(result.stderr[-2000:])
        fail("the simulation did not finish")
    print(f"simulated in {time.time() - start:.0f} s")

    # Read the trace
    phases = {"clk": ([], []), "ring_clk": ([], [])}
    for line in open(trace):
        words = line.split()
        if len(words) != 3 or not re.fullmatch(r"[01xz]{9}", words[1]) or not re.fullmatch(r"[01xz]{9}", words[2]):
            fail(f"cannot read trace line: {line.strip()}")
        if words[0] == "end":
            continue
        if words[0] not in phases:
            fail(f"cannot read trace line: {line.strip()}")
        phases[words[0]][0].append(words[1][::-1])
        phases[words[0]][1].append(words[2][::-1])
    if len(phases["clk"][0]) != core_cycles or len(phases["ring_clk"][0]) != ring_cycles:
        fail("the trace is cut short")

    # Judge each chain
    problems = []
    measured = []
    for index, (members, inverted) in enumerate(chains):
        own, other = ("clk", "ring_clk") if index < CORE_CHAINS else ("ring_clk", "clk")
        inputs = [bits[index] for bits in phases[own][0]]
        outputs = [bits[index] for bits in phases[own][1]]
        found = find_delay(inputs, outputs, len(outputs) - MARGIN_CYCLES // 2)
        still = {bits[index] for bits in phases[other][1]}
        delay = found[0][0] if len(found) == 1 else None
        measured.append(delay)
        verdict = "ok"
        if len(found) != 1:
            verdict = f"no single delay fits ({[item[0] for item in found][:3]})"
        elif found[0][0] != len(members):
            verdict = f"arrives after {found[0][0]} cycles, the chain holds {len(members)} flops"
        elif found[0][1] != inverted:
            verdict = "arrives inverted" if found[0][1] else "arrives without the inversion of the chain"
        elif len(still) != 1:
            verdict = f"scan_out[{index}] moved while only {other} ran"
        elif "x" in outputs[len(members):] or "z" in outputs[len(members):]:
            verdict = "unknown bits after the flush"
        print(f"chain {index} on {own}: {len(members)} flops, pattern after "
              f"{delay if delay is not None else '-'} cycles: {verdict}")
        if verdict != "ok":
            problems.append(f"chain {index} {verdict}")

    # Balance and coverage
    core = lengths[:CORE_CHAINS]
    spread = max(core) - min(core)
    print(f"core chains {min(core)} to {max(core)} flops (spread {spread}), ring chain {lengths[RING_CHAIN]}")
    if spread > 1:
        problems.append(f"core chains differ by {spread} flops")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are in a chain, such as {chained_spares[0]}")
    elif covered != len(scan_flops):
        problems.append(f"{len(scan_flops) - covered} scan flops are in no chain")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL scan shift: {len(problems)} faults; lengths {lengths}")
        return 1
    print(f"PASS scan shift: 9 chains, lengths {lengths}, core spread {spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
