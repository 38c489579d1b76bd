#!/usr/bin/env python3
"""Unknown outputs after reset"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

TESTBENCH = "tests/xcheck/hoist_sync_xcheck_tb.sv"
SRAM_KINDS = ("64x64", "256x16", "256x48")


def fail(name, message):
    print(f"FAIL xcheck {name}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True,
                        help="simulator command; {filelist} stands for the file list, {top} for the testbench")
    parser.add_argument("--netlist", help="gate netlist to check instead of the RTL")
    parser.add_argument("--rtl-dir", default="rtl", help="folder that stands for rtl/ in the design's file list")
    parser.add_argument("--name", help="name of the run and of its log; default rtl or netlist")
    parser.add_argument("--build", default="build/own/xcheck")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = args.name or ("netlist" if args.netlist else "rtl")

    # Collect the design, the memories and the cell models
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    files = []
    if args.netlist:
        files.append(args.netlist)
        files += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    else:
        for path in json.load(open("design.json"))["files"]:
            files.append(os.path.join(args.rtl_dir, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path)
        files.append("tb/models/sg13g2_slgcp_1.v")
        files += sorted(glob.glob("tb/models/sg13g2_tie*.v"))
    files += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_{kind}_c2_bm_bist.v" for kind in SRAM_KINDS]
    files.append(f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files.append(TESTBENCH)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(name, f"missing input {missing[0]}")
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    print(f"{name}: {len(files)} files listed in {file_list}")

    # Simulate
    log = os.path.join(args.build, f"{name}.log")
    command = args.sim.format(filelist=file_list, top="hoist_sync_xcheck_tb")
    print(f"simulating, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(name, f"the simulation took over {args.timeout} s")
    print(f"simulated in {time.time() - start:.0f} s, exit {result.returncode}")

    # Judge the testbench's own lines
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if re.match(r"^(reset|code|period|sync word|profile words)", line):
            print(f"  {line}")
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    passes = [line for line in lines if line.startswith("XCHECK PASS")]
    for line in failures[:10]:
        print(f"  {line}")
    if result.returncode != 0 or failures or len(passes) != 1:
        if not failures and not passes:
            print("\n".join(lines[-15:]))
        fail(name, f"exit {result.returncode}, {len(failures)} failure lines, see {log}")
    figures = dict(re.findall(r"(\w+)=(\d+)", passes[0]))
    print(f"PASS xcheck {name}: no unknown control output after reset, "
          f"{figures.get('profile_words')} profile words and {figures.get('sync_words')} sync words known")
    return 0


if __name__ == "__main__":
    sys.exit(main())
